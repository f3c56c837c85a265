# Top final report, before it starts

# Give the upper supply layers a resistance
# The platform leaves M8 and M9 without one, which stops the drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
