Restart run on the RTL and the final netlist
============================================

The restart run (``+test=restart +seed=1``) of the full sign-off run of commit d64b525
(runs/signoff-4.rst), on its final database. The run stops and restarts rx, tx and core six times
each in a shuffled order, with all eight channels enabled at the 32:1 filter ratio and a step of
1.0, compares every output sample with the reference model and fails on any unknown output. The
figures are taken as runs/restart-1.rst describes.

.. list-table::
   :header-rows: 1

   * - Simulation
     - Netlist
     - Largest match, rx / tx / core (channel samples)
     - Core cycles of the run's stops
     - Result
   * - Verilator (sign-off bench)
     - RTL
     - 6.3 / 0.0 / 4.8
     - 15,164
     - pass
   * - Verilator (sign-off gatesim, two start states)
     - synthesized netlist and final netlist
     - 6.3 / 0.0 / 4.8
     - 15,164
     - pass, every output known
   * - Icarus (``make -f mk/verify.mk icarus-restart``)
     - RTL
     - 6.2 / 3.8 / 4.9
     - 19,342
     - pass, every output known
   * - Icarus (``icarus-restart-netlist``)
     - final netlist with the kit's cell models
     - 6.2 / 3.8 / 4.9
     - 19,342
     - pass, every output known, 3,010 s

The limits are eight channel samples and 50,000 core cycles. The two simulators order the events of
the asynchronous clocks differently, so their stops fall at other phases and their figures differ.
Icarus gives the same figures on the RTL and on the final netlist, and so does Verilator. AXI answered
during every stop, the DAC side delivered samples through every rx and core stop, and the input side
took samples through every tx stop. In the short core stops the two reads of ``RX_OFFERED`` came 58 ns
apart, less than one rx period, so they show no new sample there; the long core stops show 15 and 24.

Icarus on the final netlist, one line per stop:

.. list-table::
   :header-rows: 1

   * - Stop
     - Domain
     - Phase
     - Length
     - Largest match (channel samples)
     - Other domains during the stop
   * - 0
     - core
     - core phase 4
     - long, 2,258.0 ns, 310 cycles
     - 0.0
     - RX_OFFERED +15 in 814 ns, 14 dac samples
   * - 1
     - core
     - core phase 7
     - short, 1,508.9 ns, 207 cycles
     - 4.9
     - RX_OFFERED +0 in 58 ns, 5 dac samples
   * - 2
     - rx
     - 10.9 ns after a rx edge, core phase 1
     - reset 1,684.2 ns (28.6 cycles)
     - 6.2
     - 29 dac samples and 232 core cycles
   * - 3
     - rx
     - 43.8 ns after a rx edge, core phase 2
     - reset 1,676.7 ns (28.5 cycles)
     - 4.7
     - 29 dac samples and 230 core cycles
   * - 4
     - rx
     - 1.5 ns after a rx edge, core phase 1
     - reset 1,704.6 ns (29.0 cycles)
     - 6.2
     - 29 dac samples and 234 core cycles
   * - 5
     - rx
     - 18.4 ns after a rx edge, core phase 3
     - reset 1,679.9 ns (28.6 cycles)
     - 4.3
     - 28 dac samples and 231 core cycles
   * - 6
     - core
     - core phase 6
     - long, 2,876.1 ns, 395 cycles
     - 0.0
     - RX_OFFERED +24 in 1454 ns, 15 dac samples
   * - 7
     - core
     - core phase 2
     - short, 1,501.7 ns, 206 cycles
     - 4.9
     - RX_OFFERED +0 in 58 ns, 5 dac samples
   * - 8
     - tx
     - 37.6 ns after a tx edge, core phase 2
     - reset 2,446.5 ns (41.6 cycles)
     - 0.0
     - N_IN +25 in 1454 ns and 336 core cycles
   * - 9
     - rx
     - 58.0 ns after a rx edge, core phase 3
     - reset 1,758.4 ns (29.9 cycles)
     - 0.0
     - 30 dac samples and 242 core cycles
   * - 10
     - tx
     - 55.8 ns after a tx edge, core phase 3
     - reset 2,407.0 ns (40.9 cycles)
     - 0.0
     - N_IN +25 in 1454 ns and 331 core cycles
   * - 11
     - tx
     - 24.3 ns after a tx edge, core phase 6
     - reset 2,396.1 ns (40.7 cycles)
     - 0.0
     - N_IN +24 in 1454 ns and 330 core cycles
   * - 12
     - core
     - core phase 4
     - long, 2,258.0 ns, 310 cycles
     - 0.0
     - RX_OFFERED +15 in 814 ns, 5 dac samples
   * - 13
     - rx
     - 37.9 ns after a rx edge, core phase 1
     - reset 1,699.9 ns (28.9 cycles)
     - 0.0
     - 29 dac samples and 234 core cycles
   * - 14
     - tx
     - 57.9 ns after a tx edge, core phase 1
     - reset 2,434.6 ns (41.4 cycles)
     - 0.0
     - N_IN +25 in 1454 ns and 335 core cycles
   * - 15
     - tx
     - 40.9 ns after a tx edge, core phase 2
     - reset 2,438.3 ns (41.5 cycles)
     - 3.8
     - N_IN +25 in 1454 ns and 336 core cycles
   * - 16
     - core
     - core phase 7
     - short, 1,494.4 ns, 205 cycles
     - 4.9
     - RX_OFFERED +0 in 58 ns, 6 dac samples
   * - 17
     - tx
     - 0.0 ns after a tx edge, core phase 7
     - reset 2,424.1 ns (41.2 cycles)
     - 0.0
     - N_IN +25 in 1454 ns and 333 core cycles

Drift run with the trim on
--------------------------

The drift run of the same sign-off bench (``+test=drift +seed=8``, rx 0.25% faster than tx, channel
steps from -1.0% to +0.5% off their true ratio) passed over 1.895 ms of simulated time (262,648 core
cycles), with no re-alignment after the first segment and every output sample checked.

.. list-table::
   :header-rows: 1

   * - Channel
     - D, U
     - Windows
     - Last trim
     - Trim that the offset needs
     - Windows at the bound
   * - 0
     - 32, 32
     - 63
     - -27,376
     - -25,381
     - 21 (12 in a row, bound phase)
   * - 1
     - 32, 32
     - 62
     - 25,904
     - 12,577 after the last STEP write
     - 6 (far-step phase)
   * - 2
     - 32, 64
     - 31
     - 22,672
     - 20,972
     - 0
   * - 3
     - 64, 32
     - 63
     - -21,648
     - -21,236
     - 0

The longest gap between two reads of a channel's trim was 308 core cycles.
