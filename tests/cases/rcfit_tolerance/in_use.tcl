# Layer RC in use whose M4 capacitance lies 10% above the layouts' fit
set_layer_rc -layer M1 -resistance 7.04175e-02 -capacitance 1.00000e-10
set_layer_rc -layer M2 -resistance 3.00000e-02 -capacitance 1.70000e-01
set_layer_rc -layer M3 -resistance 3.10000e-02 -capacitance 1.50000e-01
set_layer_rc -layer M4 -resistance 1.80000e-02 -capacitance 1.81500e-01
set_layer_rc -layer M5 -resistance 1.90000e-02 -capacitance 1.75000e-01
set_layer_rc -layer M6 -resistance 1.18620e-02 -capacitance 1.76150e-01
set_layer_rc -layer M7 -resistance 1.25310e-02 -capacitance 1.47030e-01
set_layer_rc -via V1 -resistance 1.77000e-02
