# Cloquet-MQE slice floorplan

source [file join [file dirname [info script]] .. common setup.tcl]

# Read the core and its grids
set block [::mqe::block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set halo [::mqe::dbu $::env(MACRO_ROWS_HALO_X)]
set channel [::mqe::dbu $::mqe::channel]

# Find the macros
set quotes [::mqe::instances_of $::mqe::quote_master]
set series [::mqe::instances_of $::mqe::series_master]
if {[llength $quotes] != $::mqe::quote_count || [llength $series] != $::mqe::series_count} {
    error "expected $::mqe::quote_count quote and $::mqe::series_count series macros, found [llength $quotes] and [llength $series]"
}
set quote_width [[[lindex $quotes 0] getMaster] getWidth]
set quote_height [[[lindex $quotes 0] getMaster] getHeight]
set series_width [[[lindex $series 0] getMaster] getWidth]

proc snap {value origin step} {
    return [expr {$origin + (($value - $origin) / $step) * $step}]
}

proc gcd {a b} {
    return [expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}]
}

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list [::mqe::microns $x] [::mqe::microns $y]] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    ::mqe::log "[$inst getName] at [::mqe::microns [$box xMin]] [::mqe::microns [$box yMin]] $orientation"
}

# Find the stacking step
# A step of whole rows and whole M4 tracks keeps every macro on the rows with its pins
# on track.
set m4_pitch [[$tech findLayer M4] getPitch]
set stack_step [expr {$row_height * $m4_pitch / [gcd $row_height $m4_pitch]}]

# Place the quote columns
# The pins sit on the macro's left edge (M4), so the west column is mirrored to face east.
set columns [expr {$::mqe::quote_count / 2}]
set west_x [$core xMin]
set east_x [snap [expr {[$core xMax] - $quote_width}] [$core xMin] $site_width]
set quote_pitch [expr {(($quote_height + $stack_step - 1) / $stack_step) * $stack_step}]
for {set index 0} {$index < $::mqe::quote_count} {incr index} {
    set inst [lindex $quotes $index]
    set y [expr {[$core yMin] + ($index % $columns) * $quote_pitch}]
    if {$index < $columns} {
        put_macro $inst $west_x $y MY
    } else {
        put_macro $inst $east_x $y R0
    }
}

# Place the series macros
# They stand back to back at the middle of the south edge, pins facing outward. The
# macro width is no whole number of sites, so a sliver under one site stays between them.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set series_west [snap [expr {$middle - $series_width}] [$core xMin] $site_width]
set series_right [snap [expr {$series_west + $series_width + $site_width - 1}] [$core xMin] $site_width]
put_macro [lindex $series 0] $series_west [$core yMin] R0
put_macro [lindex $series 1] $series_right [$core yMin] MY

# Set halos
foreach inst [concat $quotes $series] {
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# Keep a channel in front of every pin edge
# The pins are on the left edge in R0, so a mirrored macro has them on its right.
foreach inst [concat $quotes $series] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set region [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
    } else {
        set region [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
    }
    set region [lmap value $region {::mqe::microns $value}]
    create_blockage -region $region -soft
    ::mqe::log "channel $region for [$inst getName]"
}

# Order the ports
# Replacements leave at the west end, toward the channel that takes them off the slice.
# Entries arrive from the top logic at the east, and the ring passes at the east end.
set order {
    rep_data rep_tag rep_valid rep_ready
    sts_code sts_tag sts_valid ent_credit
    scan_out scan_in scan_en
    core_clk core_rst_n
    ent_valid ent_tag ent_slot ent_series ent_class ent_quote
    ent_bid_product ent_ask_product ent_reference ent_band
    ent_max_quantity ent_max_notional
    ring_rst_n ring_clk ring_rx_valid ring_rx_data ring_tx_valid ring_tx_data
}
set groups [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base - bit
    if {$base ni $order} {
        error "port $name has no place in the pin order"
    }
    dict lappend groups $base [list [expr {$bit eq "" ? 0 : $bit}] $name]
}
set pins {}
foreach base $order {
    if {![dict exists $groups $base]} {
        error "the pin order names $base, which the slice does not have"
    }
    foreach entry [lsort -integer -index 0 [dict get $groups $base]] {
        lappend pins [lindex $entry 1]
    }
}

# Place the pins
# Every port goes on the north edge between the channels of the quote columns, evenly
# spread and alternating M3 and M5, each on a track of its layer.
set low [expr {$west_x + $quote_width + $channel}]
set high [expr {$east_x - $channel}]
set spacing [expr {double($high - $low) / [llength $pins]}]
set depth [::mqe::dbu $::mqe::pin_depth]
foreach layer $::mqe::pin_layers {
    set tracks($layer) [[$block findTrackGrid [$tech findLayer $layer]] getGridX]
    set width($layer) [[$tech findLayer $layer] getWidth]
}
set index 0
foreach name $pins {
    set layer [lindex $::mqe::pin_layers [expr {$index % [llength $::mqe::pin_layers]}]]
    set wanted [expr {$low + round(($index + 0.5) * $spacing)}]
    set x [lindex $tracks($layer) 0]
    foreach track $tracks($layer) {
        if {abs($track - $wanted) < abs($x - $wanted)} {
            set x $track
        }
    }
    place_pin -pin_name $name -layer $layer \
        -location [list [::mqe::microns $x] [::mqe::microns [expr {[$die yMax] - $depth / 2}]]] \
        -pin_size [list [::mqe::microns $width($layer)] $::mqe::pin_depth] -force_to_die_boundary
    incr index
}
::mqe::log [format "%d pins from x %.3f to %.3f, %.3f um apart" [llength $pins] [::mqe::microns $low] [::mqe::microns $high] [::mqe::microns $spacing]]
