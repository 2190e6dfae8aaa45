# Cloquet-MQE top level layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 a resistance
# The platform leaves both at zero, which stops drop analysis of the top's straps. The
# figures are those of the platform's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03

# Estimate clock wires as routed
# The platform's clock wire figures (51.4 ohm and 0.145 fF a micron) fit M2 and M3, while the
# top's long clock nets route on M5 to M7. On the final layouts of commit cd02738 the 127
# clock nets longer than 20 um read a median of 21.0 ohm and 0.143 fF a micron of routed
# wire, and the tree's estimate had put the long net in front of the rep3 port's clock gate
# at 120.8 ps where the route gave 56.5.
set_wire_rc -clock -resistance 2.10e-02 -capacitance 1.43e-01
