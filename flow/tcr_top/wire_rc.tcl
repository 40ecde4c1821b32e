# Top wire parasitics

source $::env(COMMON_DIR)/wire_rc.tcl

# Raise M4, M6 and M7 capacitance
# The band's long wires and the raw-trace slices run beside parallel
# neighbours, and extraction of run 023 gave them 15 to 67% more
# capacitance per micron than the platform's values. The values are the
# upper quartile of that extraction over nets longer than 50 um. Every line
# repeats the resistance, because set_layer_rc without it falls back to
# the LEF's, about a fifteenth of the platform's.
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.17E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.37E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 2.45E-01
