# Drift run with tracking off

This case must fail the drift run of the testbench. `+track=0` leaves `CTRL.track` at 0, so every channel
runs on its written step while the run moves the tx period through its three ratios (rx faster than tx by
0.25%, then equal, then 0.25% again). Untrimmed, the buffers of channels 0 and 3 empty and reach the lower
limit, and the buffer of channel 1 fills and reaches the upper one. The run must end with a failure on the
buffer limits, and its log must hold every line of `expected`.

The length of the first phase is derived in the run from the untrimmed drift of channels 0, 1 and 3, so
that each of them reaches its limit by the end of the third phase, in which the ratio has returned to
0.25%. Channel 2, at a step of exactly 2, is left out of that rule and may or may not overflow. The run
writes `STEP_1` only with tracking on, so this case keeps the step of channel 1 as configured.

`clock_gate.sv` stands in for the kit's clock gate cell, whose model is built from a UDP latch.
`make -f mk/verify.mk drift-bad` runs the case, and `drift` runs the same build with tracking on.

# Faults in the loop

Two patches each put a fault into a copy of the RTL that leaves every output sample matched, because the
reference model follows the trims that the design sets. The drift run must then fail on the testbench's
own checks of the trims, with a line that matches the patch's `.expected` file.

`integral_wound_up.patch` updates the integral in every window, also while the trim is clamped, which is
the fault of review case T1. The integral winds up while channel 0 is held at its bound, and its trim stays
at the bound after the ratio returns.

`integral_gain_doubled.patch` adds 2 E to the integral in each window, so that an unclamped trim is no
longer the integral plus 528 E.

`make -f mk/verify.mk drift-integral-bad` runs both.
