Testbench run after the slot accounting fixes
=============================================

``signoff run signoff/src_translator.toml --only design,bench`` on the RTL of commit fd4dd66 gave
PASS for the design and the bench: all eight runs end in BENCH PASS, and the check took 49 s,
build included. The same run on e29053b, which only widens the scan ports, also passed (44 s).

Causes
------

Three of the four failures of the first run had one cause, the root gate closing with output slots
in flight. ``N_OUT`` counts a slot at its start, about 17 core cycles before its push. When the
hold-off ran out in that window, the gate froze the slot, and the push came out stale once the gate
reopened (clockgate, one sample more at the DAC than ``N_OUT`` counted) or was lost behind a core
reset (resets, two samples at the DAC against four counted). The gate now has a closing state in
which no input or output slot starts, and it stays open until every slot in progress has pushed.

The rates failure came from the core's view of tx reset. Its synchronizer was reset by the core
reset to "tx running", so a slot could start in the first two cycles after a core reset with tx
still in reset, and its push was refused. The synchronizer now carries the running state, whose
reset value shows tx in reset.

The restart and resets runs then stopped on two testbench faults. A short core stop could still
drop input samples, because the input FIFO refills from the drop level of 8 slowly after a long
stop, and the bench mapped drops only after long stops. It now reads ``RX_RESUME`` after every
stop and maps any drop into the model. The resets run set ``clock_force`` without writing
``CTRL``, so a later strobe met a closed gate as the specification says it should, and the bench
expected a swap.

The output room decision is now a register, which takes the read-pointer synchronizer off the
slot start and the ``N_OUT`` increment, the worst path of the first placement.

.. list-table::
   :header-rows: 1

   * - Run
     - First run (5ef6e5b)
     - This run (fd4dd66)
   * - workload
     - pass
     - pass, 17.007 Msps in and out
   * - restart
     - fail, slot 2125
     - pass, 15,264 core cycles for 18 restarts
   * - resets
     - fail, 2 samples against 4
     - pass
   * - swap
     - pass
     - pass
   * - axi
     - pass
     - pass
   * - ratios
     - pass
     - pass
   * - clockgate
     - fail, 2,012 samples against 2,011
     - pass
   * - rates
     - fail, one sample short in the first tx epoch
     - pass

All three short core stops of the restart run (seed 1) dropped input samples and were mapped by
``RX_RESUME``. The longest run is swap, at about 70,000 core cycles.

Mutants
-------

``signoff run signoff/src_translator.toml --only mutants`` on fd4dd66 took 405 s. It caught 24 of
30 mutants drawn over all modules (80%, against 26 of 30 needed) and 16 of 20 in control logic
(14 needed). The survivors over all modules are a bit of the up table's host read delay, the
up table's host error stuck at 0, the decimator's bank host request stuck at 1, a high bit of a
decimator swap index, and two lost resets (the registered room decision, and the input FIFO's view
of the core reset). They are answered by better tests, not by changes to the design.
