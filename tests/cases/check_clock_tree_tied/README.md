# Register clock tied like a spare's

This case must fail the clock tree check. The check leaves out spare flops (named `spare_*`) whose
clock pin is on a tie cell, and it must not leave out any other register tied the same way.
`tied_clock.tcl` gives the flop that drives `dac_valid` a new tie-low cell on its clock pin, in
memory, so that the flop has no clock arrival. The database on disk is not changed.

`expected` lists the checks that must report a failure.
