# Next sample requested too late for aligned branches

This case must fail the rates run and pass the workload. `request_lead_6.patch` makes the interpolator
request each channel's next resampled sample 6 slots before its branch counter wraps instead of 10, in a
copy of the RTL under the build folder. That is enough while the channels wrap in different slots, as in
the workload, but not when all eight wrap in one slot, which the end of the rates run sets up. `expected`
is the start of the failure message. The case runs in Icarus with the kit's models:
`make -f mk/verify.mk branch-alignment-bad`.
