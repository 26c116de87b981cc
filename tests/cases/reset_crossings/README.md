# Handshake on the asynchronous reset, enables taken raw

This case must fail the reset crossing check. `handshake_and_enable.patch` puts the decimator's host
handshake back on the asynchronously asserted core reset and feeds the down mixer the AXI-domain
enables instead of their core copy, in a copy of the RTL under the build folder. `expected` lists the
lines that the failure must print, one crossing of each direction at least.
