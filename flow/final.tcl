# Before the final report: M8 and M9 values for the supply drop analysis

# The platform gives the two top layers no resistance, and the drop analysis stops
# on them. These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
