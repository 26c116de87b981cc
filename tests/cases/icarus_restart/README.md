# Read data left out of reset

This case must fail the unknown-value check of the Icarus restart run. `rdata_reset_off.patch` takes
`s_axi_rdata` out of the AXI reset of the control block, in a copy of the RTL under the build folder,
so that the read data is unknown from the end of the resets until the first read. `expected` names
the output that the failure must report.
