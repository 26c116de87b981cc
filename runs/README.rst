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
