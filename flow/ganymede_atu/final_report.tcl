# Before the final report

# The platform gives M8 and M9 no resistance, and the grid's drop analysis
# stops on that (PSM-0021); these are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
