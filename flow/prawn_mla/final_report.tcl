# M8 and M9 have no resistance in the platform, which stops the drop
# analysis, so they get the extraction rules' sheet values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
