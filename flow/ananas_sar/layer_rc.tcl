# the platform gives M8 and M9 no resistance, which stops the drop analysis of the final report
# resistance from the extraction rules' RESOVER tables, capacitance as M7
set_layer_rc -layer M8 -resistance 8.44656e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.89465e-3 -capacitance 1.47030E-01
