# Cloquet-MQE slice clock tree setup

source [file join [file dirname [info script]] .. common setup.tcl]

# Estimate clock wires on M5
# The platform takes 51 ohm/um for clock nets. The tree is routed on M4 and up, and M5
# has 19 ohm/um, so the stock figure overstates insertion delay.
set_wire_rc -clock -layer M5

# Take the SRAMs off the tree
# The tree builder would put the SRAMs on the clock gates' macro tree and balance them
# with the flops. They are hung on the register tree afterwards, earlier than the flops,
# so that their 50 ps input hold needs few buffers.
set ::mqe::sram_clock_pin clk
set ::mqe::sram_clocks {}
foreach inst [[::mqe::block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [::mqe::pin $inst $::mqe::sram_clock_pin]
    lappend ::mqe::sram_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
::mqe::log "[llength $::mqe::sram_clocks] SRAM clock pins taken off the tree"
