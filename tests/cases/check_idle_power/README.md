# Idle power above the limit

This case must fail the idle power check. The two files are written by hand in the form of the
sign-off report, with round figures chosen for the case: 32 mW of standard-cell power at full load
and 6.4 mW idle, which is 20%. No run produced them. `expected` lists the checks that must fail.
