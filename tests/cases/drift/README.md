# Drift run with tracking off

This case must fail the drift run of the testbench. `+track=0` leaves `CTRL.track` at 0, so every channel
runs on its written step while rx is 0.25% faster than tx. The buffers of channels 0 and 3 empty and reach
the lower limit within the run, so the run must end with a failure on the buffer limits, and its log must
hold every line of `expected`.

The buffers of channels 1 and 2 fill, but do not overflow within the run, which is kept short for the
testbench's time budget. With tracking off, channel 1 overflows about 0.9 ms after its start, and channel
2, at a step of exactly 2, had not overflowed after 1.36 ms, because its segment starts close to the lower
limit.

`clock_gate.sv` stands in for the kit's clock gate cell, whose model is built from a UDP latch.
`make -f mk/verify.mk drift-bad` runs the case, and `drift` runs the same build with tracking on.
