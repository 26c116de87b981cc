# Bad floorplan

This case must fail the floorplan check. Its settings shrink the core below the outline fixed at RTL freeze, leave 20 um channels, cut rows only 1 um around the macros, let
the back-to-back banks abut,
turn the up table to R0 and let signals route up to TopMetal2. Its DEF components move the second
decimator bank to 20 um from the first, turn the up table to R0 at 100 um from that bank, and turn
the down table by 90 degrees. The coordinates are in database units from the die origin, and hold
for any outline with the flow's margins. Its scan edits hang chain 1 behind chain 0, swap the
hundredth flops of a core chain and an AXI chain, and move the rx reset synchronizer's first stage
to the end of the rx chain, and a flop without reset to the end of the second AXI chain.

`expected` lists the checks that must report a failure.
