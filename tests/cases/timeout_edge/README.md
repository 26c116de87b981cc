# Time-out at the edge where the core clock resumes

Three copies of the RTL in which a unit or the `STICKY` clear still acts on a request that the AXI side
withdraws at its time-out edge. `units.patch` lets the decimator and the interpolator start a request in
the cycle before the time-out edge, `mixers.patch` does the same for the down and up mixers, and
`sticky.patch` leaves the clear applied in that cycle. The ports run must fail on the line of each
`.expected` file, which names the first trial whose answer disagrees with the memory or `STICKY`.

The mixers take a request only one core edge after they first see it, so they fail only in trial 8,
in which the clock stops one edge after they have seen the request and resumes at the time-out edge.

`make -f mk/verify.mk timeout-edge-bad` runs the three cases.
