# Cloquet-MQE top level layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 a resistance
# The platform leaves both at zero, which stops drop analysis of the top's straps. The
# figures are those of the platform's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
