# Written by scripts/fit_layer_rc.py from build/lc_slice/final/lc_slice.def (14968 nets) and build/lc_top/final/lc_top.def (32873 nets)
# Least squares of each net's relative error against OpenRCX with the platform's rules, kohm/um and fF/um
# M1 keeps the platform's values: 0 nets with 1 um or more on it, 50 needed
set_layer_rc -layer M1 -resistance 7.04175e-02 -capacitance 1.00000e-10
set_layer_rc -layer M2 -resistance 2.98762e-02 -capacitance 1.56025e-01
set_layer_rc -layer M3 -resistance 3.13544e-02 -capacitance 1.42482e-01
set_layer_rc -layer M4 -resistance 1.80218e-02 -capacitance 1.51580e-01
set_layer_rc -layer M5 -resistance 1.89850e-02 -capacitance 1.47638e-01
set_layer_rc -layer M6 -resistance 1.18810e-02 -capacitance 1.43266e-01
set_layer_rc -layer M7 -resistance 1.25097e-02 -capacitance 1.78865e-01
set_layer_rc -via V1 -resistance 1.75111e-02
set_layer_rc -via V2 -resistance 1.76020e-02
set_layer_rc -via V3 -resistance 1.77607e-02
set_layer_rc -via V4 -resistance 1.22939e-02
set_layer_rc -via V5 -resistance 1.21481e-02
set_layer_rc -via V6 -resistance 8.57373e-03
set_wire_rc -signal -resistance 2.07851e-02 -capacitance 1.50233e-01
