# Cloquet-MQE top level clock tree setup

source [file join [file dirname [info script]] .. common setup.tcl]

# Estimate clock wires on M5
# The platform takes 51 ohm/um for clock nets. The trunk and the top's tree run on M4 and
# up, and M5 has 19 ohm/um, so the stock figure overstates insertion delay.
set_wire_rc -clock -layer M5
