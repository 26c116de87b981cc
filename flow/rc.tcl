# fitted by scripts/fit_rc.py to the slow-corner extraction of release 1.1's routed database (runs/correlation-1.rst)
# metal1 carries no wire in the estimate, so it takes the values of metal2
set_layer_rc -layer Metal1 -resistance 7.64248E-04 -capacitance 1.12133E-04
set_layer_rc -layer Metal2 -resistance 7.64248E-04 -capacitance 1.12133E-04
set_layer_rc -layer Metal3 -resistance 5.40101E-04 -capacitance 1.79733E-04
set_layer_rc -layer Metal4 -resistance 4.48197E-04 -capacitance 1.69198E-04
set_layer_rc -layer Metal5 -resistance 4.64364E-04 -capacitance 1.92453E-04
set_wire_rc -signal -resistance 1.55385E-03 -capacitance 1.93924E-04
set_wire_rc -clock -resistance 2.33921E-03 -capacitance 1.70602E-04

set_layer_rc -via Via1 -resistance 1.33372E-02
set_layer_rc -via Via2 -resistance 1.50722E-02
set_layer_rc -via Via3 -resistance 1.81685E-02
set_layer_rc -via Via4 -resistance 2.03164E-02
