Port defects: tests before and after the mends
==============================================

Eight defects at the block's ports and two in the reset crossings between the core and AXI domains
were mended in the RTL of commits 9d92e96 (swap), 8e70fe0 (AXI engines), 1b16745 (reset crossings),
fa805f2 (restart) and 3810d73 (resampler), merged for the layout at commit dfbb9e9. Each has a test
that fails on the RTL of e4fd97a, the last commit before the mends, and passes after. The tests at
the ports are two new bench runs, ``+test=ports +seed=9`` (five cases, each from its own bring-up)
and ``+test=stops +seed=10``. The two reset crossings, which a zero-delay simulation does not show,
are covered by a structural check, ``make check-reset-crossings``.

Each failure below was seen with the test in place and the defect's RTL file taken from e4fd97a,
on a Verilator build of the bench with the flags of the drift run in mk/verify.mk.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Defect
     - Test
     - On the RTL of e4fd97a
   * - ``STEP_c`` range check on bits [31:24]
     - ports, ``port_step_range``
     - ``BENCH FAIL: STEP_2 written 0x01400000: write to 0148 answered 10, expected 00``
   * - One access engine for both directions
     - ports, ``port_engines``
     - ``register write answered 42 axi cycles after the slave held it, bound 4``; ``table write
       held with a table read: write answered 10 after 513 axi cycles``, the read after 1,026;
       ``ID read held with a STICKY write: register read answered 514 axi cycles after the slave
       held it``
   * - Two strobes 2 core cycles apart swap twice
     - ports, ``port_close_strobes``
     - ``close strobes 2 cycles apart, first at edge 857 (off an axi edge): BANK 594a, expected
       38f7``
   * - Short stops shift the buffers
     - stops
     - ``stops: channel 0 started a segment at slot 7610, 31.9 channel samples after the restart of
       stop 2 (tx, slot 6590)``; 30 of 30 seeds fail. With the rx and tx restart alone, long core
       stops still fail (29.8 channel samples after stop 9)
   * - Assertion after a legal ``RATIO_c`` write
     - ports, ``port_ratio_write``
     - ``src_resampler.sv:790: Assertion failed`` in round 4; every one of 16 seeds stops within
       20 rounds
   * - A disable that meets a segment start
     - ports, ``port_disable_at_start``
     - ``output slot 2036 differs from the reference model``, first round, seeds 1 to 10
   * - Core reset clears host responses between axi edges
     - ``make check-reset-crossings``
     - 85 failures, for example ``FAIL core reset to axi: u_control.s_axi_bvalid <-
       u_decimator.dec_host_done``
   * - AXI reset clears the host payload and the raw enables
     - ``make check-reset-crossings``
     - 105 failures: 38 core registers fed by ``u_control.ctrl_enable``, 67 by the host address,
       select, write enable, data and mask

After the mends every case passes, and the reset crossing check passes with 0 failures over 46 AXI
and 407 core registers and 99 crossings from registers that their own reset clears at once, each
one listed with its reason in scripts/reset_crossings.toml. Its bad case, a copy of the RTL with the
decimator handshake on the asynchronous reset and the raw enables into the down mixer, fails as it
should. The new resampler assertions have bad cases of their own (``make -f mk/verify.mk
resampler-handshake-bad``), which stop on each of them.

Mends
-----

The slave has a read and a write engine, each with its own 512-cycle time-out from the cycle in
which it holds the request, and a small arbiter where both need one unit. A register access is
answered within 2 axi cycles (the interface document gives 4), the time-outs end at the 512th edge.
The host address, select, write enable, data and mask are off the AXI reset. The core reads one copy
of ``CTRL.enable`` on ``core_clk``, and every core register that the AXI domain reads is cleared on
a core clock edge from a sampled reset. A swap's edge 3 leaves out the ``ARM`` bits whose clear has
not reached the AXI domain. Every running channel starts a new segment when the core sees rx or tx
leave reset and when the rx side accepts again after a drop. The resampler records every segment
start that a take used, and its assertions check what it promises for any request order.

Bench figures
-------------

Bench run of commit dfbb9e9 (``signoff run --only design,bench``), against e4fd97a:

.. list-table::
   :header-rows: 1

   * - Figure
     - e4fd97a
     - dfbb9e9
     - Cause
   * - ``bench_cycles`` (workload)
     - 18,554
     - 19,578
     - every table access takes one more axi cycle (a mixer takes a request one edge after it
       first sees it), 1,024 core cycles over the bring-up's table loads
   * - ``bench_restart_match_rx / tx / core``
     - 6.3 / 0.0 / 4.8
     - 5.2 / 4.9 / 4.5
     - every rx, tx and dropping core restart now starts new segments
   * - ``bench_restart_cycles``
     - 15,164
     - 39,722
     - the same refills, under the run's 50,000
   * - drift trims, channels 0 to 3
     - -27,376, 25,904, 22,672, -21,648
     - -27,504, 26,416, 22,720, -21,680
     - the bring-up's later start

Coverage and mutants of commit dfbb9e9 (``signoff run --only coverage,mutants``): 99.64% of lines
and 99.69% of branches, 27 of 30 mutants over all modules and 18 of 20 in control logic (bars 26 and
14). The survivors 1, 4, 12, 96 and 104 are the same mutants as survivors 1, 3, 11, 96 and 102 of
runs/mutants-1.rst, which gives the reason for each, renumbered by the new draw.

On the synthesized netlist of commit dfbb9e9, sign-off's gate-level check (``signoff run --only
gatesim``) passed all twelve runs from three random starts and from all ones. Its final-netlist part
could not run, because there is no final database yet.

Not run or not covered
----------------------

- No simulation applies an AXI reset during a memory access. Defect 8 is covered by the structural
  check alone, which reads the RTL and not the final netlist, and whose allowed crossings are name
  patterns with written reasons, not proofs.
- The disable timing at the ports (P = 0 from the second output slot after the response) was
  measured with probes inside the design in a scratch bench, not by a committed test.
- The stops run cannot see a buffer's lag at the ports. A shift that would reach a limit only after
  more than 55 to 65 channel samples would go unseen. It runs one ratio, a step of 1.0 and rx at the
  tx rate.
- The disable case aims its writes from measured latencies (an output slot starts 4 core cycles after
  the DAC shows the slot 17 earlier, a ``CTRL`` write changes the enables 6 cycles after an even
  edge). A change of either latency makes the aims miss, which the test does not detect.
- The new resampler assertions no longer check that every take gets a fresh sample. An interpolator
  that stopped requesting is caught only by the model comparison.
- The close-strobe case runs with no channel enabled, so it checks ``BANK`` and ``ARM`` and not the
  datapath's use of the banks.
- A bit that software arms again with a write that lands with the first swap's ``ARM`` clear is not
  taken by a second strobe 2 core cycles after the first, only by one 3 or more after it. The
  swap does not know the AXI phase.
- An overflow of a channel in the cycle of its first take, or the next, would record the overflow's
  index as i_s. It needs an output stall of three or more decimated samples and is not tested.
