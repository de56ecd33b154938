# Layer RC case: M3 capacitance differs from the fit's report
set_layer_rc -layer M2 -resistance 2.97419e-02 -capacitance 1.57199e-01
set_layer_rc -layer M3 -resistance 3.12826e-02 -capacitance 1.50000e-01
