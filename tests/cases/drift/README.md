# Drift run with tracking off

This case must fail the drift run of the testbench. `+track=0` leaves `CTRL.track` at 0, so every channel
runs on its written step while the run moves the tx period through its three ratios (rx faster than tx by
0.25%, then equal, then 0.25% again). Untrimmed, the buffers of channels 0 and 3 empty and reach the lower
limit, and the buffer of channel 1 fills and reaches the upper one. The run must end with a failure on the
buffer limits, and its log must hold every line of `expected`.

The length of the first phase is derived in the run from the untrimmed drift of channels 0, 1 and 3, so
that each of them reaches its limit before the last phase. Channel 2, at a step of exactly 2, is left out
of that rule and may or may not overflow. The run writes `STEP_1` only with tracking on, so this case keeps
the step of channel 1 as configured.

`clock_gate.sv` stands in for the kit's clock gate cell, whose model is built from a UDP latch.
`make -f mk/verify.mk drift-bad` runs the case, and `drift` runs the same build with tracking on.
