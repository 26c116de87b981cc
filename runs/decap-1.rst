Decap cell capacitance
======================

The kit's decap cells (``sg13g2_decap_4`` and ``sg13g2_decap_8``) have no capacitance in the
Liberty files. Each contains an LV NMOS with its gate on VDD and an LV PMOS with its gate on VSS,
both of L 1.0 um, and the ``sg13g2_decap_8`` devices are twice as wide in two fingers. The
capacitance between VDD and VSS was simulated from the cells' lines in the kit's standard-cell CDL
with ``make decap-capacitance`` (``scripts/decap_capacitance.py``), ngspice-45 and the kit's PSP
models, loaded through the PSP OSDI modules shipped with the kit's ngspice models.

Each deck holds the cell's subcircuit, with the CDL's M cards turned into X cards for the kit's
transistor subcircuits, a supply source with an AC magnitude of 1 V, and one AC point for each
frequency. The capacitance is taken from the imaginary part of the supply current. The deck of
``sg13g2_decap_4`` at the typical corner is:

.. code-block:: text

   sg13g2_decap_4 supply capacitance, mos_tt, 1.2 V, 25 C
   .lib $PDK_ROOT/ihp-sg13g2/libs.tech/ngspice/models/cornerMOSlv.lib mos_tt
   .SUBCKT sg13g2_decap_4 VDD VSS
   *.PININFO VDD:B VSS:B
   XMX1 VSS VDD VSS VSS sg13_lv_nmos m=1 w=420.00n l=1.000u ng=1
   XMX0 VDD VSS VDD VDD sg13_lv_pmos m=1 w=1.000u l=1.000u ng=1
   .ENDS
   .temp 25
   vsupply vdd 0 dc 1.2 ac 1
   xcell vdd 0 sg13g2_decap_4
   .control
   pre_osdi $PDK_ROOT/ihp-sg13g2/libs.tech/ngspice/osdi/psp103.osdi $PDK_ROOT/ihp-sg13g2/libs.tech/ngspice/osdi/psp103_nqs.osdi
   foreach point 10e6 137.5e6
     ac lin 1 $point $point
     let capacitance = -imag(i(vsupply)) / (2 * pi * real(frequency))
     echo "capacitance $point $&capacitance"
   end
   .endc
   .end

The slow corner uses the ``mos_ss`` section at 1.08 V and 125 C, the supply and temperature of the
kit's slow Liberty corner. Its oxide is 4% thicker than the typical one. The decks and ngspice
logs are written to ``build/decap/``. The ngspice lines were:

.. code-block:: text

   sg13g2_decap_4 typ: capacitance 10e6 1.79209E-14
   sg13g2_decap_4 typ: capacitance 137.5e6 1.79209E-14
   sg13g2_decap_4 slow: capacitance 10e6 1.70667E-14
   sg13g2_decap_4 slow: capacitance 137.5e6 1.70667E-14
   sg13g2_decap_8 typ: capacitance 10e6 3.54748E-14
   sg13g2_decap_8 typ: capacitance 137.5e6 3.54748E-14
   sg13g2_decap_8 slow: capacitance 10e6 3.37665E-14
   sg13g2_decap_8 slow: capacitance 137.5e6 3.37665E-14

Results
-------

The cell areas are the LEF sizes (1.92 by 3.78 um and 3.36 by 3.78 um). The gate-oxide estimate
is the drawn gate area times the oxide capacitance of the LV models' ``toxo`` and ``epsroxo``
(15.41 fF/um2 for the NMOS, 17.53 fF/um2 for the PMOS) and is printed by the same script.

.. list-table::
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Typical, 1.2 V (fF)
     - Typical (fF/um2)
     - Slow, 1.08 V (fF)
     - Slow (fF/um2)
     - Gate-oxide estimate (fF)
     - Estimate (fF/um2)
   * - ``sg13g2_decap_4``
     - 7.2576
     - 17.92
     - 2.469
     - 17.07
     - 2.352
     - 24.00
     - 3.307
   * - ``sg13g2_decap_8``
     - 12.7008
     - 35.47
     - 2.793
     - 33.77
     - 2.659
     - 48.00
     - 3.779

The simulated figures are the ones to use. The gate-oxide estimate takes the full oxide
capacitance over the drawn gate, which the channel never reaches, because the models include poly
depletion (``npo``) and a quantum-mechanical correction of the inversion charge (``qmc``). At the
typical corner the simulated figure is 74% of the estimate for ``sg13g2_decap_8`` and 75% for
``sg13g2_decap_4``. To check that the bias is not the cause, the typical
``sg13g2_decap_4`` deck was also run by hand at other supplies, and the capacitance levels off in
strong inversion:

.. list-table::
   :header-rows: 1

   * - Supply (V)
     - 0.6
     - 0.9
     - 1.2
     - 1.5
     - 2.0
   * - ``sg13g2_decap_4``, typical (fF)
     - 16.78
     - 17.73
     - 17.92
     - 17.90
     - 17.68

Limits
------

The figures are pre-layout. The CDL has neither the n-well junction to the substrate nor the
coupling between the rails, both of which add to the capacitance between VDD and VSS, and no
extracted cell netlist was read. The two frequencies give the same figure because the transistor
form that the cell netlist selects is quasi-static, so the channel and gate resistance is not in
the result. ``make decap-capacitance-bad`` failed as it should on its three cases: a
``sg13g2_decap_4`` gate moved off its rail, a models folder that does not exist, and PSP modules
that ngspice cannot load.
