# The platform gives M8 and M9 no resistance, which stops the power grid analysis of the final report.
# These are the sheet values of the kit's extraction rules at minimum width, in the units of setRC.tcl.
set_layer_rc -layer M8 -resistance 8.44656e-03
set_layer_rc -layer M9 -resistance 8.89465e-03
