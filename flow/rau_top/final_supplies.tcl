# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report (PSM-0021). Use the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
