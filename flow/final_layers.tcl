# M8 and M9 carry only power, and the platform gives them no resistance, which stops the drop analysis.
# The values are those of the kit's extraction rules, in ohms per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
