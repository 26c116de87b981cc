# Lag that reads high

`trigger_bit_stuck.patch` holds bit 6 of channel 2's newest trigger sample at 1 in a copy of the RTL. When
the trigger's own bit 6 is 0, the distance from it to `N_IN` wraps and phi saturates at 63, so channel 2
reads its lag up to one sample high, about 0.17 samples high on average in the drift run. The loop then holds
the buffer lower, but the trims still follow the loop rule and the reference model follows them, so every
output sample matches. The drift run must fail on where channel 2's buffer sits, with a line that matches
`expected`.

`make -f mk/verify.mk lag-settle-bad` runs the case.
