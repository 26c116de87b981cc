# fitted by scripts/fit_rc.py to the slow-corner extraction of release 1.1's routed database (runs/correlation-1.rst)
# metal1 carries no routed wire, so it takes the values of metal2
set_layer_rc -layer Metal1 -resistance 4.39523E-04 -capacitance 1.60832E-04
set_layer_rc -layer Metal2 -resistance 4.39523E-04 -capacitance 1.60832E-04
set_layer_rc -layer Metal3 -resistance 4.41984E-04 -capacitance 1.84009E-04
set_layer_rc -layer Metal4 -resistance 4.33719E-04 -capacitance 1.69953E-04
set_layer_rc -layer Metal5 -resistance 4.39785E-04 -capacitance 1.94032E-04
set_wire_rc -signal -resistance 3.06799E-03 -capacitance 1.77949E-04
set_wire_rc -clock -resistance 3.38539E-03 -capacitance 1.74721E-04

set_layer_rc -via Via1 -resistance 2.00867E-02
set_layer_rc -via Via2 -resistance 2.00452E-02
set_layer_rc -via Via3 -resistance 2.00606E-02
set_layer_rc -via Via4 -resistance 2.01234E-02
