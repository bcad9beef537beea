# Before the top's final report
# The platform gives M8 and M9 no resistance, and the flow's own drop analysis
# then stops (PSM-0021). The values are the extraction rules' sheet
# resistances; the capacitance is M7's, since only the straps use M8 and M9.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
