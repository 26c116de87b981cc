Repair stage, second form: partial sign-off
===========================================

The repair stage as committed together with this record (flow/eco_extract.tcl, flow/eco_spef.tcl,
flow/eco.tcl) ran through ``make final`` on the routed database of runs/signoff-3.rst (the same
detailed route) at 8 threads: repair stage 2,696 s, final 707 s. Against the stage of da7fef0 it
extracts in a session of its own, scales the capacitance for the slow (+12%) and fast (-12%)
corners, splits two-pin wires over 100 um that the design repair leaves over a limit (18 split),
routes only the changed nets again (167 nets; the detailed route took about 20 minutes) and writes
the database before its closing extraction, so that the router's patches stay.

``signoff run --only slack,electrical,clocks,routing,antenna,lvs`` on that final database (the
other checks, DRC among them, were not run):

========== ====== =====================================================================
check      result figure
========== ====== =====================================================================
slack      pass   every timing item passes: setup +0.122 ns at the slow corner (tap_old[1] to old_high_i[6]), hold +0.025 ns at the fast corner (down table data input); the run fails only on the pending row left with nothing under it
electrical open   7 macro input pins over the slow-corner slew limit (worst u_dec_coef_a A_BM[23], 0.6606 ns against 0.5952) and one fanout buffer at 359.1 fF (at most 300)
clocks     pass   28 of 28 items
routing    pass   no router violation; the run fails only on the pending row left with nothing under it
antenna    pass
lvs        pass   11 of 11 items
========== ====== =====================================================================

The own clock-tree check on the same database: core skew 0.634 ns (at most 0.6), again from
u_swap strobe_capture at 2.270 ns; insertion, rx and tx pass.

Tried and left out: removing the chains of setup buffers from global route before the repairs
(remove_buffers on chains of four or more) stopped the global router's incremental update with
GRT-0703 on this database. The repairs reached the same path by resizing six of its cells instead.

DRC on the same database
------------------------

``signoff run signoff/src_translator.toml --only drc -j 4`` on the same final database, from a
checkout of bb9e177 (no flow change against the database): 862 KLayout rules in 5,532 s, and no
marker.

::

   FAIL  drc          3 of 4 items passed, 5532 s
           fail pending/*: nothing fails under the pending row src_translator:drc: remove the row
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)

The minimum-area markers of runs/signoff-3.rst (M2.d 74,921, M3.d 8,867, M4.d 3,098) and the five
Metal2 width and spacing markers are gone, which confirms their cause: the stage of da7fef0 wrote the
database after an extraction that had dropped the router's patches. The pending row for DRC is
removed. Density was not checked by this run (the command's note).

