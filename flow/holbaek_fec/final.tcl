# the platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). resistance from the extraction rules, capacitance as M7's
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
