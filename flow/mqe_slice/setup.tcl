# Cloquet-MQE slice settings

namespace eval ::mqe {
    # Macros
    variable quote_master fakeram_256x128
    variable series_master fakeram_256x64
    variable quote_count [::mqe::param MAKER_SLOTS]
    variable series_count [::mqe::param DEF_MACROS]

    # Channel in front of a pin edge, in um. It holds the SRAM's hold buffers, about five
    # an input, so global placement leaves it empty and only later repair fills it.
    variable channel 5.4

    # Pins
    variable pin_layers {M3 M5}
    variable pin_depth 0.2

    # Scan chains, by clock
    variable scan_clocks {}
    for {set chain 0} {$chain < [::mqe::param CORE_CHAINS_PER_LEVEL]} {incr chain} {
        lappend scan_clocks core_clk
    }
    for {set chain 0} {$chain < [::mqe::param RING_CHAINS_PER_LEVEL]} {incr chain} {
        lappend scan_clocks ring_clk
    }
    variable scan_enable scan_en
}
