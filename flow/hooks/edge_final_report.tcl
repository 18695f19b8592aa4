# Top final report setup

# Give M8 and M9 the extraction rules' resistance
#
# The platform gives the two mesh layers none, which stops the flow's drop
# analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
