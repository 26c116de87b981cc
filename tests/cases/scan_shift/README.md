# Scan enable tied low

`make_netlist.py` writes a small flat `src_translator` netlist with the block's clock, reset and scan
ports and 16 chains of five kit scan flops, each ending in a buffer. The `good` variant must pass the
scan shift simulation. The `scan_enable_low` variant ties the scan enable of the third flop of chain 5
low, so that the chain traces correctly but does not shift. It must fail, on the output named in
`expected`.
