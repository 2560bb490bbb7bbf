# Before the final report: M8 and M9 resistance for the drop analysis

# The platform leaves both at zero; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
