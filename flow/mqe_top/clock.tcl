# Cloquet-MQE top level clock tree setup

source [file join [file dirname [info script]] .. common setup.tcl]

# Estimate clock wires on M5
# The platform takes 51 ohm/um for clock nets. The trunk and the top's tree run on M4 and
# up, and M5 has 19 ohm/um, so the stock figure overstates insertion delay.
set_wire_rc -clock -layer M5

# Take the slices and SRAMs off core_clk
# The tree builder would put them on one macro tree of its own delay. The slices get the
# trunk and the SRAMs early branches once the register tree stands, so their clock pins
# are kept by name until then.
set ::mqe::detached_clocks {}
set clock_net [[[::mqe::block] findBTerm core_clk] getNet]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    lappend ::mqe::detached_clocks [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
}
::mqe::log "[llength $::mqe::detached_clocks] macro clock pins taken off core_clk"
