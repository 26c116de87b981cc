Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Core WNS (ns)
     - Core TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - `First synthesis <synthesis-1.rst>`_
     - floorplan
     - 
     - 
     - 
     - 
     - 
     - 1.262
   * - `First placement <placement-1.rst>`_
     - detailed placement
     - -0.269
     - -0.729
     - -0.269 (ideal clocks)
     - not routed
     - not run
     - 1.329
   * - `First testbench run <bench-1.rst>`_
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Testbench run after the slot accounting fixes <bench-2.rst>`_
     - RTL simulation, mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Mutant survivors and testbench weaknesses <mutants-1.rst>`_
     - RTL simulation, mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - `First routed pass <route-1.rst>`_
     - final database, GDS
     - +0.461
     - 0
     - +0.002 (fast, core)
     - 0
     - 0 (router)
     - 1.463
   * - `Frozen RTL to GDS and the first full sign-off run <signoff-1.rst>`_
     - final database, GDS, sign-off
     - +0.190
     - 0
     - -0.061 (fast, sign-off)
     - 0
     - no verdict; 1,711 markers in the finished parts
     - 1.458
   * - `First recorded full run <signoff-2.rst>`_
     - make signoff on a clean clone of 8a64a18
     - +0.190
     - 0
     - -0.061 (fast, sign-off)
     - 0
     - NW.b1 172, NBL.d 86, NBL.c 25
     - 1.458
   * - `The new floorplan with the repair stage <signoff-3.rst>`_
     - make signoff on a clean clone of da7fef0
     - -0.058 (sign-off)
     - -0.058
     - +0.038 (sign-off)
     - 0
     - M2.d 74,921, M3.d 8,867, M4.d 3,098, M2.a 2, M2.b 3
     - 1.460
   * - `Repair stage, second form <repair-1.rst>`_
     - make final after the detailed route of signoff-3; partial sign-off and DRC
     - +0.122 (sign-off)
     - 0
     - +0.025 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 1.460
   * - `Synthesis with the rate-tracking trim <synthesis-2.rst>`_
     - floorplan, floorplan check
     - 
     - 
     - 
     - 
     - 
     - 1.352
   * - `Restart run with a line per stop <restart-1.rst>`_
     - RTL simulation (Verilator), Icarus restart run on a rewritten copy
     - 
     - 
     - 
     - 
     - 
     -
   * - `Testbench speed-up <bench-3.rst>`_
     - RTL simulation, coverage, mutants
     - 
     - 
     - 
     -
     -
     -
   * - `Final report with parasitics for each corner <report-1.rst>`_
     - final stage report only, on the final database of repair-1
     - +0.122 (report)
     - 0
     - +0.025 (report)
     - 
     - 
     - 
   * - `Placement density and macro interface regions <placement-2.rst>`_
     - detailed placement
     - -0.669
     - -6.617
     - -0.236 (ideal clocks)
     - not routed
     - not run
     - 1.340
   * - `Clock tree: ungated leaves padded once <cts-1.rst>`_
     - clock trees; own clock-tree check
     - -0.042
     - 
     - +0.050 (repair)
     - not routed
     - not run
     - 
   * - `Global route: setup repair without the buffering move <route-2.rst>`_
     - global route
     - -0.442
     - -22.435
     - +0.050 (fast, core)
     - 0
     - not run
     - 1.472
   * - `Flow run of the RTL with the rate-tracking trim <trim-flow-1.rst>`_
     - make final on 296046c's RTL; partial sign-off
     - -0.354 (sign-off)
     - -2.301
     - +0.052 (fast, sign-off)
     - 0
     - not run; router 0
     - 1.566
   * - `Rate-tracking trim tests <trim-tests-1.rst>`_
     - RTL simulation, coverage, mutants
     -
     -
     -
     -
     -
     -
   * - `Sign-off 4: the RTL with the rate-tracking trim <signoff-4.rst>`_
     - full sign-off, recorded, commit d64b525
     - -0.169 (sign-off)
     - -0.204
     - +0.054 (sign-off)
     - 0
     - no marker
     - 1.568
   * - `Restart run on the RTL and the final netlist <restart-2.rst>`_
     - RTL and final netlist simulation, same database
     -
     -
     -
     -
     -
     -
   * - `Repair stage: slow stages, later capture and rounds <repair-2.rst>`_
     - repair stage
     - -0.169 (one round)
     -
     -
     -
     -
     -
   * - `Release 1.0 <release-1.rst>`_
     - release run on the database of signoff-4
     - -0.169 (sign-off)
     - -0.204
     - +0.054 (sign-off)
     - 0
     - no marker
     - 1.568
   * - `Lag settle check <trim-tests-2.rst>`_
     - RTL simulation, coverage, mutants
     -
     -
     -
     -
     -
     -
   * - `Sign-off 5: the database of the repair stage's rounds <signoff-5.rst>`_
     - full sign-off, recorded, commits 491e29d and ff22ab2, SIGNOFF PASS
     - +0.001 (sign-off)
     - 0
     - +0.053 (sign-off)
     - 0
     - no marker
     - 1.568
   * - `Release 1.1 <release-2.rst>`_
     - release runs on the database of signoff-5; SIGNOFF PASS on ac2d8f1
     - +0.001 (sign-off)
     - 0
     - +0.053 (sign-off)
     - 0
     - no marker
     - 1.568
   * - `Decap cell capacitance <decap-1.rst>`_
     - ngspice AC analysis of the decap cells, typical and slow corners
     -
     -
     -
     -
     -
     -
   * - `Wire estimates against sign-off's extraction <correlation-1.rst>`_
     - global route and routed database of release 1.1, estimate against extraction
     - -0.555 estimated, -0.488 extracted (slow)
     -
     -
     -
     -
     -
   * - `Soft reset and the core reset release <async-1.rst>`_
     - timing reading of the release 1.1 database, no constraint changed
     -
     -
     -
     -
     -
     -
   * - `AXI root chain: balanced for the routed tree <axi-tree-1.rst>`_
     - clock trees on the placement of release 1.1; own clock-tree check
     - -0.059
     - 
     - +0.050 (repair)
     - not routed
     - not run
     - 
   * - `Spare cells <spares-1.rst>`_
     - clock trees, on release 1.1's global placement
     - -0.223 (tree stage)
     - -0.2
     - +0.051 (tree stage)
     - not routed
     - not run
     - 1.456 (placed)
   * - `Metal5 straps over the rows <grid-1.rst>`_
     - floorplan, with global route and IR estimate on release 1.1's databases
     -
     -
     -
     - 0 (global route)
     - not run
     - 1.354
   * - `Release 1.2 flow: clock tree and global route <route-3.rst>`_
     - global route, commit ceb5534
     - -0.655
     - -11.741
     - +0.051 (fast, core)
     - 0
     - not run
     - 1.595
   * - `Release 1.2 flow: detailed route with decap, repair stage's first round <repair-3.rst>`_
     - detailed route, repair stage round 1 of commit 49931fa, stopped
     - -0.798 (repair stage)
     -
     - +0.044 (repair stage)
     - 0
     - 0 (router)
     - 1.595
   * - `Release 1.2 flow: the round-and-saturate stage drawn towards its products <place-3.rst>`_
     - global route, commit 126c3eb
     - -0.297
     - -4.737
     - -0.041 (fast, core)
     - 0
     - not run
     - 1.597
   * - `Port defects: tests before and after the mends <ports-1.rst>`_
     - RTL simulation, coverage, mutants, reset crossing check, commit dfbb9e9
     -
     -
     -
     -
     -
     -
   * - `Repair stage on the routed release 1.2 database <repair-4.rst>`_
     - detailed route and repair round 1 of commit e4fd97a, stopped
     - -0.900 (repair stage, from -0.143)
     -
     - +0.050 (repair stage)
     - 0
     - 0 (router)
     -
   * - `Release 1.3 flow: repair stage, first round <repair-4.rst>`_
     - detailed route and repair round 1 of commit dc8ef19, stopped
     - -0.204 (repair stage, from -0.143)
     -
     - +0.050 (repair stage)
     - 0
     - 0 (router)
     -
   * - `Release 1.3 flow: repair stage without small buffers and delay cells <repair-4.rst>`_
     - repair rounds 1 and 2 of commit 2684385
     - -0.437 (round 2, from -0.143)
     -
     - +0.050 (repair stage)
     - 0
     - 0 (router)
     -
   * - `Setup limits of the release 1.3 detailed route <timing-1.rst>`_
     - detailed route of commit dc8ef19, read again with what-if changes in memory
     - -0.143 (x 1.12), +0.075 (extracted)
     - -1.438
     -
     - 0
     - 0 (router)
     -
   * - `Repair stage with clock delay and undone far moves <repair-5.rst>`_
     - repair rounds 1 and 2 of commit 85e3a0d, round 3 stopped, trim round 4 of commit b053d3b
     - +0.061 (round 4, from -0.143)
     - 0
     - +0.054 (repair stage)
     - 0
     - 0 (router)
     -
   * - `Recorded full sign-off of release 1.3 <signoff-6.rst>`_
     - final, full sign-off PASS, own checks pass, commit e21f38d
     - +0.0606
     - 0
     - +0.0536 (fast)
     - 0
     - no marker
     - 1.625
   * - `Release 1.3 <release-3.rst>`_
     - release run on commit dbf395a
     - +0.0606
     - 0
     - +0.0536 (fast)
     - 0
     - no marker
     - 1.625
   * - `Time-out mend, first layout <timeout-1.rst>`_
     - repair round 1 of RTL 1fbf868, stopped in round 2
     - -0.698 (from -0.718 extracted)
     - -56.3
     -
     - 0
     - 0 (router)
     -
   * - `Time-out mend, carry selects kept <timeout-1.rst>`_
     - repair rounds 1 and 2 of RTL 9bda174
     - -0.210 (round 2; -0.167 after round 1, -0.173 extracted)
     -
     - +0.052 (repair stage)
     - 0
     - 0 (router)
     -
   * - `Time-out mend, repair with one clock buffer a round <timeout-1.rst>`_
     - repair rounds 1 and 2 of RTL 9bda174, stopped in round 3
     - -0.108 (round 2; -0.154 after round 1)
     -
     - +0.051 (repair stage)
     - 0
     - 0 (router)
     -
   * - `Time-out mend, clock delay sized to the need <timeout-1.rst>`_
     - repair rounds 1 to 3, trim, orientation stage and final of commit 6f11f68; recorded sign-off
       fails the clock slew at one register and the own check of the core skew (0.666 ns)
     - +0.064 (repair stage, trim round)
     -
     - +0.051 (repair stage)
     - 0
     - 0 (router)
     -
   * - `Clock leaf stage <leaf-1.rst>`_
     - every stage of commit 5fc4d5b, clock leaf stage and final; recorded sign-off gives SIGNOFF
       PASS, the own check of the core skew fails (0.666 ns)
     - +0.0652 (sign-off, slow corner)
     -
     - +0.0461 (sign-off, fast corner)
     - 0
     - 0
     - 1.6235
   * - `Clock delay within the tree's skew limit <skew-1.rst>`_
     - repair rounds 1 to 3, trim, orientation, clock leaf stage and final of commit 3a807b9;
       recorded sign-off gives SIGNOFF PASS with every own check passing (core skew 0.526 ns)
     - +0.0508 (sign-off, slow corner)
     -
     - +0.0461 (sign-off, fast corner)
     - 0
     - 0
     - 1.6233
