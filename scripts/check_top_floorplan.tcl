# Cloquet-MQE top level floorplan check

source [file join [file dirname [info script]] .. flow common setup.tcl]

read_db $::env(CHECK_DB)
set block [::mqe::block]
puts "check: [file tail $::env(CHECK_DB)]"

set misses 0
proc expect {condition message} {
    upvar #0 misses misses
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok:   $message"
    } else {
        puts "MISS: $message"
        incr misses
    }
}
proc um {dbu} {
    return [format %.3f [::mqe::microns $dbu]]
}
proc box_of {object} {
    set box [$object getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc inside {box area} {
    lassign $box x1 y1 x2 y2
    lassign $area ax1 ay1 ax2 ay2
    return [expr {$x1 >= $ax1 && $y1 >= $ay1 && $x2 <= $ax2 && $y2 <= $ay2}]
}

# Check the outline
# The die is the box less a rectangle at its northeast corner, and the notch about a quarter
# of the box. The box follows from the slice (doc/plan.rst, Floorplan): three slices and two
# 12 um channels wide, two slices and one channel tall, held within 1%.
set polygon [$block getDieAreaPolygon]
set points [$polygon getPoints]
set corners {}
for {set index 0} {$index < [odb::Points_size $points]} {incr index} {
    set point [odb::Points_get $points $index]
    lappend corners [list [$point getX] [$point getY]]
}
set corners [lsort -unique $corners]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set notch_x [lindex [lsort -integer [lmap corner $corners {expr {[lindex $corner 1] == $height && [lindex $corner 0] > 0 ? [lindex $corner 0] : [continue]}}]] 0]
set notch_y [lindex [lsort -integer [lmap corner $corners {expr {[lindex $corner 0] == $width && [lindex $corner 1] > 0 ? [lindex $corner 1] : [continue]}}]] 0]
set expected [lsort [list {0 0} [list $width 0] [list $width $notch_y] [list $notch_x $notch_y] [list $notch_x $height] [list 0 $height]]]
expect {[llength $corners] == 6 && $notch_x ne "" && $notch_y ne "" && $corners eq $expected} \
    "outline is an L with its notch at the northeast corner ([llength $corners] corners)"
set slice_master [[::ord::get_db] findMaster mqe_slice]
if {$slice_master eq "NULL"} {
    puts "check: no mqe_slice master, stopping"
    exit 1
}
set channel [::mqe::dbu 12.0]
set box_width [expr {3 * [$slice_master getWidth] + 2 * $channel}]
set box_height [expr {2 * [$slice_master getHeight] + $channel}]
expect {abs($width - $box_width) <= 0.01 * $box_width && abs($height - $box_height) <= 0.01 * $box_height} \
    "box [um $width] x [um $height] um within 1% of [um $box_width] x [um $box_height] (three slices and two 12 um channels by two slices and one)"
if {$notch_x eq "" || $notch_y eq ""} {
    puts "check: no notch found, stopping"
    exit 1
}
set share [expr {100.0 * ($width - $notch_x) * ($height - $notch_y) / (double($width) * $height)}]
expect {$share >= 20.0 && $share <= 30.0} [format "notch %s x %s um is %.1f%% of the box" [um [expr {$width - $notch_x}]] [um [expr {$height - $notch_y}]] $share]

# Check the slices
foreach index {0 1 2 3} {
    set inst [$block findInst u_slice$index]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "mqe_slice"} {
        puts "MISS: u_slice$index is not an mqe_slice"
        exit 1
    }
    set slice($index) [box_of $inst]
    set orientation($index) [$inst getOrient]
    expect {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} "u_slice$index is fixed ([$inst getPlacementStatus])"
}
foreach index {1 2 3} {
    expect {$orientation($index) eq "R0" && [lindex $slice($index) 1] == 0} "u_slice$index in the south row, R0 ($orientation($index))"
}
expect {$orientation(0) eq "MX" && [lindex $slice(0) 0] == [lindex $slice(1) 0] && [lindex $slice(0) 3] == $height} \
    "u_slice0 above u_slice1 at the north edge, MX ($orientation(0))"
expect {[lindex $slice(1) 0] == 0 && [lindex $slice(3) 2] == $width} "south row spans the die from x 0 to [um $width]"
foreach {name low high} [list \
        "u_slice1 to u_slice2" [lindex $slice(1) 2] [lindex $slice(2) 0] \
        "u_slice2 to u_slice3" [lindex $slice(2) 2] [lindex $slice(3) 0] \
        "u_slice1 to u_slice0" [lindex $slice(1) 3] [lindex $slice(0) 1]] {
    set channel [expr {$high - $low}]
    expect {$channel > 0 && $channel <= [::mqe::dbu 12.0]} "channel $name is [um $channel] um wide, at most 12"
}
set channel_low [lindex $slice(1) 3]
set channel_high [lindex $slice(0) 1]
expect {$channel_high == $notch_y} "channel meets the notch at y [um $notch_y]"

# Check that every slice's port edge faces the channel, its pins on the top's tracks
set tolerance [::mqe::dbu 0.5]
set tech [[ord::get_db] getTech]
foreach index {0 1 2 3} {
    set outside 0
    set off_track 0
    set count 0
    foreach iterm [[$block findInst u_slice$index] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        incr count
        lassign [box_of $iterm] x1 y1 x2 y2
        if {$y1 < $channel_low - $tolerance || $y2 > $channel_high + $tolerance} {
            incr outside
        }
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        if {![info exists track_x([$layer getName])]} {
            set track_x([$layer getName]) [[$block findTrackGrid $layer] getGridX]
        }
        if {[lsearch -sorted -integer -exact $track_x([$layer getName]) [expr {($x1 + $x2) / 2}]] < 0} {
            incr off_track
        }
    }
    expect {$count > 0 && $outside == 0 && $off_track == 0} \
        "u_slice$index: $count pins on the channel, $outside elsewhere, $off_track off the top's tracks"
}

# Check the top logic region and its macros
# The region lies between u_slice0 and the notch. Each SRAM's pins face the region's middle.
set region [list [lindex $slice(0) 2] $notch_y $notch_x $height]
set region_middle [expr {([lindex $region 0] + [lindex $region 2]) / 2}]
foreach master {fakeram7_2048x39 fakeram_256x64} {
    foreach inst [::mqe::instances_of $master] {
        set box [box_of $inst]
        expect {[inside $box $region]} "[$inst getName] in the top logic region"
        set sum 0
        set count 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            lassign [box_of $iterm] x1 - x2 -
            set sum [expr {$sum + ($x1 + $x2) / 2}]
            incr count
        }
        set middle [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
        set pins [expr {$count ? $sum / $count : $middle}]
        expect {($pins - $middle) * ($region_middle - $middle) > 0} "[$inst getName] ([$inst getOrient]) has its pins toward the logic"
    }
}

# Check the pin sides
proc side_of {bterm} {
    upvar #0 width width height height notch_x notch_x notch_y notch_y channel_low channel_low channel_high channel_high slice slice
    lassign [box_of $bterm] x1 y1 x2 y2
    if {$x1 == 0 && $y1 >= $channel_low && $y2 <= $channel_high} {
        return west_channel
    }
    if {$y1 == 0} {
        if {$x1 >= [lindex $slice(1) 2] && $x2 <= [lindex $slice(2) 0]} {
            return south_channel_2
        }
        if {$x1 >= [lindex $slice(2) 2] && $x2 <= [lindex $slice(3) 0]} {
            return south_channel_3
        }
        return south_over_slice
    }
    if {$x2 == $notch_x && $y1 >= $notch_y && $y2 <= $height} {
        return notch_west
    }
    if {$y2 == $notch_y && $x1 >= $notch_x && $x2 <= $width} {
        return notch_south
    }
    return elsewhere
}
set rules {
    in_*        {notch_west}
    ack_*       {notch_west}
    core_clk    {notch_south notch_west}
    rep0_*      {west_channel}
    rep1_*      {west_channel}
    rep2_*      {south_channel_2}
    rep3_*      {south_channel_3}
    ring_*      {south_channel_2 south_channel_3}
    *_rst_n     {south_channel_2 south_channel_3}
    scan_*      {south_channel_2 south_channel_3}
}
set top_level [[$tech findLayer M7] getRoutingLevel]
array set wrong {}
array set pin_count {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set rule ""
    foreach {pattern sides} $rules {
        if {[string match $pattern $name]} {
            set rule $pattern
            break
        }
    }
    if {$rule eq ""} {
        expect 0 "port $name has a side"
        continue
    }
    incr pin_count($rule)
    set side [side_of $bterm]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {$side ni $sides || [$layer getRoutingLevel] > $top_level} {
        lappend wrong($rule) "$name ($side, [$layer getName])"
    }
}
foreach {pattern sides} $rules {
    set bad [expr {[info exists wrong($pattern)] ? $wrong($pattern) : {}}]
    set total [expr {[info exists pin_count($pattern)] ? $pin_count($pattern) : 0}]
    expect {$total > 0 && ![llength $bad]} "$total $pattern pins on [join $sides { or }] at M7 or below[expr {[llength $bad] ? ", not [lrange $bad 0 3]" : ""}]"
}
lassign [box_of [$block findBTerm core_clk]] x1 y1 x2 y2
set corner_distance [expr {abs(($x1 + $x2) / 2 - $notch_x) + abs(($y1 + $y2) / 2 - $notch_y)}]
expect {$corner_distance <= [::mqe::dbu 2.0]} "core_clk [um $corner_distance] um from the inner corner"

# Check the routing layers
expect {$::env(MAX_ROUTING_LAYER) eq "M7"} "signals route up to $::env(MAX_ROUTING_LAYER)"

# Check the supply layers
# Straps reach M8 and M9 and no higher, the top's supply pins reach M9, and each slice's M6
# pins are reached by vias from above.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        expect 0 "supply net $net_name exists"
        continue
    }
    set layers {}
    array unset stacked
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set bottom [[$via getBottomLayer] getName]
                if {$bottom eq "M6"} {
                    foreach index {0 1 2 3} {
                        if {[inside [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $slice($index)]} {
                            set stacked($index) 1
                        }
                    }
                }
            } else {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    set layers [lsort -unique $layers]
    expect {"M8" in $layers && "M9" in $layers && "Pad" ni $layers} "$net_name straps on [join $layers { }]"
    set pin_levels {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_levels [[$box getTechLayer] getRoutingLevel]
            }
        }
    }
    set highest [expr {[llength $pin_levels] ? [tcl::mathfunc::max {*}$pin_levels] : 0}]
    expect {$highest == [[$tech findLayer M9] getRoutingLevel]} "$net_name supply pins reach up to [expr {$highest ? [[$tech findRoutingLayer $highest] getName] : "nothing"}]"
    foreach index {0 1 2 3} {
        expect {[info exists stacked($index)]} "$net_name reaches u_slice$index's M6 pins through vias"
    }
}

# Check the keep-outs
# No cell stands in the halo of a slice or SRAM.
set halo [::mqe::dbu $::env(MACRO_ROWS_HALO_X)]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [box_of $inst] x1 y1 x2 y2
        lappend keepouts [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
    }
}
set intruders 0
set region_area 0.0
set region_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [box_of $inst]
    lassign $box x1 y1 x2 y2
    foreach keepout $keepouts {
        lassign $keepout kx1 ky1 kx2 ky2
        if {$x2 > $kx1 && $x1 < $kx2 && $y2 > $ky1 && $y1 < $ky2} {
            incr intruders
        }
    }
    if {[inside $box $region]} {
        set region_area [expr {$region_area + [::mqe::microns [$master getWidth]] * [::mqe::microns [$master getHeight]]}]
        incr region_cells
    }
}
expect {$intruders == 0} "$intruders cells in the halos of [llength $keepouts] macros"

# Check the boundary registers
# A register that loads a slice input, or captures a slice output, stands in the channel
# within 10 um of the pin.
set reach [::mqe::dbu 10.0]
foreach index {0 1 2 3} {
    set slice_inst [$block findInst u_slice$index]
    set served {}
    foreach iterm [::mqe::signal_iterms $slice_inst input] {
        if {![string match ent_* [[$iterm getMTerm] getName]]} continue
        set source [::mqe::data_source $iterm]
        if {$source ne "NULL" && ![::mqe::is_bterm $source] && [::mqe::is_flop $source]} {
            lappend served [list $source $iterm]
        }
    }
    foreach iterm [::mqe::signal_iterms $slice_inst output] {
        if {![regexp {^(ent_credit|sts_)} [[$iterm getMTerm] getName]]} continue
        foreach load [::mqe::data_loads $iterm] {
            if {![::mqe::is_bterm $load] && [::mqe::is_flop [$load getInst]]} {
                lappend served [list [$load getInst] $iterm]
            }
        }
    }
    set astray {}
    set farthest 0
    foreach pair $served {
        lassign $pair flop iterm
        lassign [::mqe::center $flop] x y
        lassign [box_of $iterm] x1 - x2 -
        set distance [expr {abs($x - ($x1 + $x2) / 2)}]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $reach || $y < $channel_low || $y > $channel_high} {
            lappend astray [$flop getName]
        }
    }
    expect {[llength $served] > 0 && ![llength $astray]} \
        "u_slice$index: [llength $served] boundary registers in the channel, at most [um $farthest] um from their pins[expr {[llength $astray] ? ", not [lrange $astray 0 2]" : ""}]"
}

# Report the top logic region and the channel crossing
# Every net between the channel's west part and the rest crosses x at u_slice0's east edge,
# on the horizontal layers of the channel.
set macro_area 0.0
foreach master {fakeram7_2048x39 fakeram_256x64} {
    foreach inst [::mqe::instances_of $master] {
        set macro_area [expr {$macro_area + [::mqe::microns [[$inst getMaster] getWidth]] * [::mqe::microns [[$inst getMaster] getHeight]]}]
    }
}
set region_total [expr {[::mqe::microns [expr {[lindex $region 2] - [lindex $region 0]}]] * [::mqe::microns [expr {[lindex $region 3] - [lindex $region 1]}]]}]
puts [format "report: top logic region %s x %s um, %d cells of %.1f um2, %.1f%% of the %.1f um2 left by the SRAMs" \
    [um [expr {[lindex $region 2] - [lindex $region 0]}]] [um [expr {[lindex $region 3] - [lindex $region 1]}]] \
    $region_cells $region_area [expr {100.0 * $region_area / ($region_total - $macro_area)}] [expr {$region_total - $macro_area}]]
set cut [lindex $slice(0) 2]
set crossing 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set west 0
    set east 0
    foreach iterm [$net getITerms] {
        lassign [box_of $iterm] x1 - x2 -
        if {$x2 <= $cut} { set west 1 } elseif {$x1 >= $cut} { set east 1 }
    }
    foreach bterm [$net getBTerms] {
        lassign [box_of $bterm] x1 - x2 -
        if {$x2 <= $cut} { set west 1 } elseif {$x1 >= $cut} { set east 1 }
    }
    if {$west && $east} {
        incr crossing
    }
}
set tracks {}
set supply 0
foreach layer {M2 M4 M6} {
    set number [llength [lmap track [[$block findTrackGrid [$tech findLayer $layer]] getGridY] {
        expr {$track > $channel_low && $track < $channel_high ? $track : [continue]}
    }]]
    lappend tracks "$layer $number"
    incr supply $number
}
puts "report: $crossing nets cross the channel at x [um $cut], which has [join $tracks {, }] tracks"
expect {$crossing <= $supply} "channel crossing fits the horizontal tracks ($crossing of $supply)"

if {$misses} {
    puts "check_top_floorplan: $misses misses"
    exit 1
}
puts "check_top_floorplan: all targets met"
