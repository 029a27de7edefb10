# M8 AND M9
# The platform gives the top straps no resistance, which stops the drop
# analysis (PSM-0021). These are the extraction rules' figures per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
