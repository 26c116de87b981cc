# Reset left off

This case must fail the four-state simulation. `dac_valid_reset_off.patch` takes `dac_valid` out of
the tx reset of the output FIFO, in a copy of the RTL under the build folder, so that the output is
unknown while tx is in reset. `expected` names the output that the failure must report.
