# Idle power above the limit

This case must fail the idle power check. The files are written by hand in the form of the sign-off
report, its instance table and the cell groups of scripts/power_groups.tcl, with round figures
chosen for the case: 32 mW of standard-cell power at full load and 6.4 mW idle, which is 20%. The
load run's instance table sums its standard cells to 30 mW, so it disagrees with its report. No run
produced them. `expected` lists the checks that must fail.
