# Exceptions on the accumulator

This case must fail the accumulator path check. `exceptions.sdc` reads the functional constraints
and then gives the fraction registers (`mu`) a two-cycle setup and takes every path through the
step registers (`job_step`) out of timing. Both touch the accumulator update.

`expected` lists the checks that must report a failure.
