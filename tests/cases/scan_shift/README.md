# Scan enable tied low

`make_netlist.py` writes a small flat `src_translator` netlist with the block's clock, reset and scan
ports and 16 chains of five kit scan flops, each ending in a buffer. The `good` variant must pass the
scan shift simulation. The `scan_enable_low` variant ties the scan enable of the third flop of chain 5
low, so that the chain traces correctly but does not shift. It must fail, on the output named in
`expected`.

Every variant also holds two spare flops named `spare_*`, with their clock, data and scan pins on a
tie-low cell and their reset on a tie-high cell, as the flow leaves its spare cells. The trace leaves
them out of the chains. The `tied_clock` variant adds a third flop tied the same way but not named as
a spare (`stray_flop`), and `make -f mk/verify.mk scan-shift-tied-bad` must fail on it as a scan flop
on no chain.
