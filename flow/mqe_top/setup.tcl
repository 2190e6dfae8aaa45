# Cloquet-MQE top level settings

namespace eval ::mqe {
    # Slices and macros
    variable slice_master mqe_slice
    variable slice_count [::mqe::param SLICES]
    variable class_master fakeram7_2048x39
    variable session_master fakeram_256x64

    # Channels between slices, in um, before rounding down to the placement grid
    variable channel 12.0

    # Width of the top logic region east of u_slice0, in um. It holds the class table and
    # session columns with the logic between them, and sets the notch's west edge.
    variable logic_width 73.0

    # Gap between a macro and its neighbour, in um. It equals the row halo on both sides,
    # so no row is left in it.
    variable macro_gap 2.16

    # Pins
    variable pin_depth 0.2
    variable pin_margin 0.5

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

proc ::mqe::gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}

# Outline of the L and the slice positions, in DBU, from the slice's own size
# A slice's x step is a multiple of the site width and of the M3 and M5 pitches, so every
# copy's pins sit on the top's tracks. Its y step is a whole number of rows.
proc ::mqe::top_geometry {} {
    set db [ord::get_db]
    set tech [$db getTech]
    set master [$db findMaster $::mqe::slice_master]
    if {$master eq "NULL"} {
        error "no LEF view of $::mqe::slice_master"
    }
    set site NULL
    foreach lib [$db getLibs] {
        if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
            set site [$lib findSite $::env(PLACE_SITE)]
        }
    }
    if {$site eq "NULL"} {
        error "no site $::env(PLACE_SITE)"
    }
    set grid [$site getWidth]
    foreach layer {M3 M5} {
        set pitch [[$tech findLayer $layer] getPitch]
        set grid [expr {$grid * $pitch / [::mqe::gcd $grid $pitch]}]
    }
    set row [$site getHeight]

    set width [$master getWidth]
    set height [$master getHeight]
    set channel [::mqe::dbu $::mqe::channel]
    set step_x [expr {(($width + $channel) / $grid) * $grid}]
    set step_y [expr {$height + ($channel / $row) * $row}]
    set site_width [$site getWidth]
    set notch_x [expr {round(double($step_x + [::mqe::dbu $::mqe::logic_width]) / $site_width) * $site_width}]

    return [dict create \
        slice_width $width slice_height $height \
        step_x $step_x step_y $step_y \
        channel_x [expr {$step_x - $width}] channel_y [expr {$step_y - $height}] \
        width [expr {2 * $step_x + $width}] height [expr {$step_y + $height}] \
        notch_x $notch_x notch_y $step_y]
}

# A chain's stages in order
proc ::mqe::chain_stages {name} {
    set prefix ${name}_
    set stages {}
    foreach inst [[::mqe::block] getInsts] {
        set inst_name [$inst getName]
        if {[string equal -length [string length $prefix] $prefix $inst_name]} {
            set index [string range $inst_name [string length $prefix] end]
            if {[string is digit -strict $index]} {
                lappend stages [list $index $inst]
            }
        }
    }
    return [lmap entry [lsort -integer -index 0 $stages] {lindex $entry 1}]
}

# The prefix of a clock leaf's delay and feed chains: its name with no escapes, dots or brackets
proc ::mqe::leaf_base {leaf} {
    return [string map {\\ {} . _ [ _ ] _} $leaf]
}

# A clock leaf and the stages of its chains (delay, feed), in order
proc ::mqe::leaf_cells {leaf chains} {
    set cells [list [[::mqe::block] findInst $leaf]]
    foreach chain $chains {
        lappend cells {*}[::mqe::chain_stages [::mqe::leaf_base $leaf]_$chain]
    }
    return $cells
}
