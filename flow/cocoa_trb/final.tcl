# M8 AND M9 RESISTANCE
# The platform leaves the two power layers without resistance, which stops
# the drop analysis of the final report (PSM-0021). They take the values of
# the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
