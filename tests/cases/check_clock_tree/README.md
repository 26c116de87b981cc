# Far clock sink

This case must fail the clock tree check. `far_sink.tcl` moves the flop that drives `dac_valid`,
a `tx_clk` sink placed beside the east edge, to the north-west corner of the core in memory, so that
its clock wire crosses the block and the tx skew exceeds its limit. The database on disk is not changed.

`expected` lists the checks that must report a failure.
