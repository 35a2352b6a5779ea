# M8 AND M9 RESISTANCE
# The platform gives the mesh layers no resistance, which stops the grid's drop analysis in the final report.
# Their values per square come from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
