# Cloquet-MQE top level floorplan

source [file join [file dirname [info script]] .. common setup.tcl]

set block [::mqe::block]
set geometry [::mqe::top_geometry]
dict with geometry {}

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list [::mqe::microns $x] [::mqe::microns $y]] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    ::mqe::log "[$inst getName] at [::mqe::microns [$box xMin]] [::mqe::microns [$box yMin]] $orientation"
    return $box
}

# Find the slices and macros
set slices [::mqe::instances_of $::mqe::slice_master]
set classes [::mqe::instances_of $::mqe::class_master]
set sessions [::mqe::instances_of $::mqe::session_master]
if {[llength $slices] != $::mqe::slice_count || [llength $classes] != 1 || [llength $sessions] != 2} {
    error "expected $::mqe::slice_count slices, 1 class table and 2 session macros, found [llength $slices], [llength $classes] and [llength $sessions]"
}
lassign $slices slice0 slice1 slice2 slice3
foreach slice $slices index {0 1 2 3} {
    if {[$slice getName] ne "u_slice$index"} {
        error "slice $index is [$slice getName]"
    }
}

# Place the slices
# u_slice1 to u_slice3 form the south row. u_slice0 stands above u_slice1, mirrored so that
# its port edge faces the same channel as theirs. The slice steps keep their pins on the
# top's tracks, so place_macro must leave them where they are.
foreach {slice x y orientation} [list \
        $slice1 0 0 R0 \
        $slice2 $step_x 0 R0 \
        $slice3 [expr {2 * $step_x}] 0 R0 \
        $slice0 0 $step_y MX] {
    set box [put_macro $slice $x $y $orientation]
    if {[$box xMin] != $x || [$box yMin] != $y} {
        error "[$slice getName] was moved off its step to [::mqe::microns [$box xMin]] [::mqe::microns [$box yMin]]"
    }
}

# Place the class table
# It stands beside u_slice0 at the channel, its pins (left edge, M4) turned east to the
# logic. Read data leaves at the macro's south end, next to the boundary registers.
set gap [::mqe::dbu $::mqe::macro_gap]
set class [lindex $classes 0]
put_macro $class [expr {$slice_width + $gap}] $notch_y MY

# Place the session macros
# They stack against the notch at the north end, pins facing west to the logic, and leave
# the notch edge below them free for the ingest pins. The same gap as beside the class table
# parts them: abutted, the upper macro's lowest pin wire broke M4 spacing to the lower
# macro's corner in every detailed route.
set session_width [[[lindex $sessions 0] getMaster] getWidth]
set session_height [[[lindex $sessions 0] getMaster] getHeight]
set session_x [expr {$notch_x - $session_width}]
set session_bottom [expr {$height - [llength $sessions] * $session_height - ([llength $sessions] - 1) * $gap}]
foreach inst $sessions index {0 1} {
    put_macro $inst $session_x [expr {$height - ($index + 1) * $session_height - $index * $gap}] R0
}

# Set halos
set halo [::mqe::dbu $::env(MACRO_ROWS_HALO_X)]
foreach inst [concat $slices $classes $sessions] {
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# Keep the rails off the die edges
# In the vertical channels the lowest rails would lie on the south edge and under its pins,
# and east of the notch's corner the channel's top rail would lie on the notch's edge.
# pdngen drops no via to such a rail, so the rows start two rows up, and the row below the
# notch ends at its corner.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < 2 * $row_height} {
        odb::dbRow_destroy $row
    } elseif {[$box yMax] == $notch_y && [$box xMax] > $notch_x} {
        set site [$row getSite]
        lassign [$row getOrigin] x y
        set sites [expr {($notch_x - $x) / [$site getWidth]}]
        set orient [$row getOrient]
        set name [$row getName]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
    }
}

# Keep logic out of the channels
# The boundary registers stand in the channels before global placement. Everything else
# would crowd the channel below the notch's corner, which carries u_slice3's entry bus, so
# the placer may fill the channels to 20% at most. The channels' ends at the rep pins stay
# open for the logic of the port registers that stand there.
set port_room [::mqe::dbu 60.0]
set channels [list \
    [list $port_room $slice_height $width $step_y] \
    [list $slice_width $port_room $step_x $slice_height] \
    [list [expr {$step_x + $slice_width}] $port_room [expr {2 * $step_x}] $slice_height]]
foreach channel $channels {
    create_blockage -region [lmap value $channel {::mqe::microns $value}] -max_density 20
}

# Count the channel tracks
# Everything that joins u_slice0 and u_slice1 to the rest crosses the channel's west part
# horizontally, since the top routes only M7 over a slice. The shared entry bus reaches
# both slices' boundary registers, so a bit crosses once for the two.
set tech [[ord::get_db] getTech]
set supply {}
foreach layer {M2 M4 M6} {
    set count 0
    foreach track [[$block findTrackGrid [$tech findLayer $layer]] getGridY] {
        if {$track > $slice_height && $track < $step_y} {
            incr count
        }
    }
    lappend supply "$layer $count"
}
::mqe::log "channel y [::mqe::microns $slice_height] to [::mqe::microns $step_y]: [join $supply {, }] tracks"

# Collect the ports by bus, in bit order
set buses [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    regexp {^([^\[]+)(\[(\d+)\])?$} [$bterm getName] -> base - bit
    dict lappend buses $base [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
}
proc bus {base} {
    upvar buses buses
    if {![dict exists $buses $base]} {
        error "mqe_top has no port $base"
    }
    return [lmap entry [lsort -integer -index 0 [dict get $buses $base]] {lindex $entry 1}]
}
proc chains {first last} {
    set names {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $names
}

# Spread pins along an edge, alternating layers, each on the nearest free track
# An edge is west (x 0), south (y 0), notch_west (x notch_x) or notch_south (y notch_y), and
# the pins reach into the die from it.
set placed {}
proc place_edge {edge low high layers names} {
    upvar placed placed tracks tracks geometry geometry
    set depth [::mqe::dbu $::mqe::pin_depth]
    set tech [[ord::get_db] getTech]
    set step [expr {double($high - $low) / [llength $names]}]
    set used {}
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set axis [expr {$edge in {west notch_west} ? "y" : "x"}]
        set grid $tracks($layer,$axis)
        set wanted [expr {$low + round(($index + 0.5) * $step)}]
        set at [lsearch -integer -sorted -bisect $grid $wanted]
        set track [lindex $grid [expr {max($at, 0)}]]
        if {$at + 1 < [llength $grid] && abs([lindex $grid [expr {$at + 1}]] - $wanted) < abs($track - $wanted)} {
            set track [lindex $grid [expr {$at + 1}]]
        }
        if {"$layer $track" in $used} {
            error "$name found its $layer track at [::mqe::microns $track] taken"
        }
        lappend used "$layer $track"
        set width [[$tech findLayer $layer] getWidth]
        switch $edge {
            west { set location [list [expr {$depth / 2}] $track]; set size [list $depth $width] }
            notch_west { set location [list [expr {[dict get $geometry notch_x] - $depth / 2}] $track]; set size [list $depth $width] }
            south { set location [list $track [expr {$depth / 2}]]; set size [list $width $depth] }
            notch_south { set location [list $track [expr {[dict get $geometry notch_y] - $depth / 2}]]; set size [list $width $depth] }
        }
        place_pin -pin_name $name -layer $layer -location [lmap value $location {::mqe::microns $value}] \
            -pin_size [lmap value $size {::mqe::microns $value}]
        lappend placed $name
        incr index
    }
    ::mqe::log [format "%d pins on the %s edge from %.3f to %.3f on %s" [llength $names] $edge \
        [::mqe::microns $low] [::mqe::microns $high] [join $layers " and "]]
}
foreach layer {M3 M4 M5 M6} {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set tracks($layer,x) [$grid getGridX]
    set tracks($layer,y) [$grid getGridY]
}
set pin_margin [::mqe::dbu $::mqe::pin_margin]

# Place the replacement pins of u_slice0 and u_slice1
# They leave west through the channel, u_slice0's in its upper half.
place_edge west [expr {$slice_height + $pin_margin}] [expr {$step_y - $pin_margin}] {M4 M6} \
    [concat [bus rep1_data] [bus rep1_tag] [bus rep1_valid] [bus rep1_ready] \
        [bus rep0_data] [bus rep0_tag] [bus rep0_valid] [bus rep0_ready]]

# Place the south pins
# The channel beside u_slice2 takes its replacements, the ring input, resets and the chains
# of the top, u_slice0, u_slice1 and u_slice2. The channel beside u_slice3 takes the rest.
set channel_a [expr {$slice_width + $pin_margin}]
place_edge south $channel_a [expr {$step_x - $pin_margin}] {M3 M5} \
    [concat [bus ring_clk] [bus ring_rst_n] [bus ring_rx_valid] [bus ring_rx_data] \
        [bus core_rst_n] [bus scan_en] [chains 0 19] \
        [bus rep2_ready] [bus rep2_valid] [bus rep2_tag] [bus rep2_data]]
set channel_b [expr {$step_x + $slice_width + $pin_margin}]
place_edge south $channel_b [expr {2 * $step_x - $pin_margin}] {M3 M5} \
    [concat [chains 20 24] [bus ring_tx_valid] [bus ring_tx_data] \
        [bus rep3_ready] [bus rep3_valid] [bus rep3_tag] [bus rep3_data]]

# Place the acknowledgement and ingest pins
# Both use the notch's west edge below the session macros, the acknowledgement nearest the
# corner. On the notch's south edge the acknowledgement would join u_slice3's entry bus in
# the channel below the corner, about 480 nets against some 420 tracks there.
set ack_names [concat [bus ack_valid] [bus ack_ready] [bus ack_tag] [bus ack_data]]
set ingest_names [concat [bus in_ready] [bus in_valid] [bus in_first] [bus in_last] [bus in_data]]
place_edge notch_west [expr {$notch_y + $pin_margin}] [expr {$session_bottom - $pin_margin}] {M4 M6} \
    [concat $ack_names $ingest_names]

# Place the clock pin
# core_clk enters at the inner corner, on the notch's south edge.
set clock_low [expr {$notch_x + $pin_margin}]
place_edge notch_south $clock_low [expr {$clock_low + [::mqe::dbu 0.46]}] {M5} [bus core_clk]

# Check that every port has exactly one place
foreach base [dict keys $buses] {
    foreach name [bus $base] {
        set count [llength [lsearch -all -exact $placed $name]]
        if {$count != 1} {
            error "port $name was placed $count times"
        }
    }
}
::mqe::log "[llength $placed] pins placed"
