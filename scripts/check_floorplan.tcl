# Cloquet-MQE slice floorplan and scan check

source [file join [file dirname [info script]] .. flow common setup.tcl]

set misses 0
proc expect {ok message} {
    if {$ok} {
        puts "pass: $message"
    } else {
        puts "MISS: $message"
        incr ::misses
    }
}

# Read the floorplan as it started and the placed database
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(RESULTS_DIR)/2_floorplan.odb
set start [[$start_db getChip] getBlock]
read_db $::env(CHECK_DB)
set block [::mqe::block]
puts "checking $::env(CHECK_DB)"

set core [$block getCoreArea]
set die [$block getDieArea]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]
set grid [[[ord::get_db] getTech] getManufacturingGrid]

# Check the flow settings
expect [expr {$::env(MAX_ROUTING_LAYER) eq "M6"}] "signals route up to $::env(MAX_ROUTING_LAYER) (M6)"
set high_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
                lappend high_layers [$layer getName]
            }
        }
    }
}
expect [expr {![llength $high_layers]}] "no supply wire above M6"
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_layers [[$box getTechLayer] getName]
        }
    }
}
expect [expr {[lsort -unique $supply_layers] eq "M6"}] "supply pins on [lsort -unique $supply_layers] (M6)"

# Measure the starting utilization
set used 0.0
foreach inst [$start getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set start_core [$start getCoreArea]
set utilization [expr {100.0 * $used / (double([$start_core dx]) * [$start_core dy])}]
expect [expr {abs($utilization - 52.0) <= 2.0}] [format "starting utilization %.1f%% (52%% within 2)" $utilization]
puts [format "core %.3f x %.3f um" [::mqe::microns [$core dx]] [::mqe::microns [$core dy]]]

# Count the macros
set quotes [::mqe::instances_of $::mqe::quote_master]
set series [::mqe::instances_of $::mqe::series_master]
expect [expr {[llength $quotes] == $::mqe::quote_count}] "[llength $quotes] quote macros ($::mqe::quote_count)"
expect [expr {[llength $series] == $::mqe::series_count}] "[llength $series] series macros ($::mqe::series_count)"

# Find the side that carries the pins
proc pin_side {inst} {
    set box [$inst getBBox]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
            incr west
        } else {
            incr east
        }
    }
    return [expr {$west > $east ? "west" : "east"}]
}

# Find the strip in front of the pins
proc facing {inst} {
    set box [$inst getBBox]
    set channel [::mqe::dbu $::mqe::channel]
    if {[pin_side $inst] eq "west"} {
        return [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
    }
    return [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
}

# Check each macro's place and orientation
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_column_edge [$core xMin]
set east_column_edge [$core xMax]
foreach inst [concat $quotes $series] {
    set name [$inst getName]
    set box [$inst getBBox]
    set side [pin_side $inst]
    if {$inst in $quotes} {
        set at_west [expr {[$box xMin] == [$core xMin]}]
        set at_east [expr {[$core xMax] - [$box xMax] >= 0 && [$core xMax] - [$box xMax] < $site_width}]
        expect [expr {$at_west || $at_east}] "$name stands at the west or east core edge"
        if {$at_west} {
            expect [expr {$side eq "east" && [$inst getOrient] eq "MY"}] "$name faces east ([$inst getOrient], MY)"
            set west_column_edge [expr {max($west_column_edge, [$box xMax])}]
        } else {
            expect [expr {$side eq "west" && [$inst getOrient] eq "R0"}] "$name faces west ([$inst getOrient], R0)"
            set east_column_edge [expr {min($east_column_edge, [$box xMin])}]
        }
    } else {
        expect [expr {[$box yMin] == [$core yMin]}] "$name stands at the south core edge"
        set inward [expr {[$box xMax] <= $middle ? "west" : "east"}]
        expect [expr {$side eq $inward}] "$name faces $inward, away from its neighbour ([$inst getOrient])"
    }
    expect [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
    set x [$box xMin]
    set y [$box yMin]
    expect [expr {($x - [$core xMin]) % $site_width == 0 && ($y - [$core yMin]) % $row_height == 0}] "$name on the placement grid"
    expect [expr {$x % $grid == 0 && $y % $grid == 0}] "$name on the manufacturing grid"

    # Check the keep-outs
    set halo [$inst getHalo]
    expect [expr {$halo ne "NULL" && [$halo xMin] > 0 && [$halo yMin] > 0 && [$halo xMax] > 0 && [$halo yMax] > 0}] "$name has a halo"
    set covered 0
    lassign [facing $inst] x1 y1 x2 y2
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= $x1 && [$area xMax] >= $x2 && [$area yMin] <= $y1 && [$area yMax] >= $y2} {
            set covered 1
        }
    }
    expect $covered "$name has a channel in front of its pins"
    set crossing 0
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < [$box xMax] + $site_width && [$area xMax] > [$box xMin] - $site_width &&
            [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
            incr crossing
        }
    }
    expect [expr {$crossing == 0}] "no row runs into $name"
}

# Check the pins
set wrong {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend wrong "$name unplaced"
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $::mqe::pin_layers} {
                lappend wrong "$name on $layer"
            }
            if {[$box yMax] != [$die yMax]} {
                lappend wrong "$name off the north edge"
            }
            if {[$box xMin] < $west_column_edge || [$box xMax] > $east_column_edge} {
                lappend wrong "$name outside the quote columns"
            }
        }
    }
}
expect [expr {![llength $wrong]}] "every signal pin on the north edge between the quote columns, on [join $::mqe::pin_layers { and }] [lrange $wrong 0 4]"

# Check scan flops and enables
set clock_of [::mqe::flop_clocks]
set plain {}
set loose {}
foreach flop [::mqe::flops] {
    if {![regexp $::mqe::scan_flop_pattern [[$flop getMaster] getName]]} {
        lappend plain [$flop getName]
        continue
    }
    set source [::mqe::data_source [::mqe::pin $flop SE]]
    if {$source eq "NULL" || ![::mqe::is_bterm $source] || [$source getName] ne $::mqe::scan_enable} {
        lappend loose [$flop getName]
    }
}
expect [expr {![llength $plain]}] "every flop is a scan flop [lrange $plain 0 4]"
expect [expr {![llength $loose]}] "every scan enable comes from $::mqe::scan_enable [lrange $loose 0 4]"

# Follow each chain from its scan_in port to its scan_out port
proc chain_next {loads} {
    set next {}
    foreach load $loads {
        if {[::mqe::is_bterm $load]} {
            if {[string match "scan_out*" [$load getName]]} {
                lappend next $load
            }
        } elseif {[[$load getMTerm] getName] eq "SI"} {
            lappend next $load
        }
    }
    return $next
}

set seen [dict create]
for {set index 0} {$index < [llength $::mqe::scan_clocks]} {incr index} {
    set clock [lindex $::mqe::scan_clocks $index]
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set next [chain_next [::mqe::net_loads [$bterm getNet]]]
    set flops {}
    set fault ""
    while {1} {
        if {[llength $next] != 1} {
            set fault "[llength $next] successors after [llength $flops] flops"
            break
        }
        set load [lindex $next 0]
        if {[::mqe::is_bterm $load]} {
            if {[$load getName] ne "scan_out\[$index\]"} {
                set fault "ends on [$load getName]"
            }
            break
        }
        set flop [$load getInst]
        if {[dict exists $seen [$flop getName]]} {
            set fault "meets [$flop getName] twice"
            break
        }
        dict set seen [$flop getName] $index
        lappend flops $flop
        set next [chain_next [::mqe::data_loads [::mqe::pin $flop QN]]]
    }
    set foreign 0
    foreach flop $flops {
        if {[dict get $clock_of [$flop getName]] ne $clock} {
            incr foreign
        }
    }
    expect [expr {$fault eq "" && [llength $flops] > 0}] "chain $index runs from scan_in\[$index\] to scan_out\[$index\] through [llength $flops] flops $fault"
    expect [expr {$foreign == 0}] "chain $index holds $clock flops only ($foreign others)"

    # Check the synchronizers
    set broken {}
    for {set at 0} {$at < [llength $flops]} {incr at} {
        set second [::mqe::synchronizer_next [lindex $flops $at] $clock_of]
        if {$second ne "NULL" && [lindex $flops [expr {$at + 1}]] ne $second} {
            lappend broken [[lindex $flops $at] getName]
        }
    }
    expect [expr {![llength $broken]}] "chain $index keeps each synchronizer's stages together and ends on none of them [lrange $broken 0 2]"
}
set flop_count [llength [::mqe::flops]]
expect [expr {[dict size $seen] == $flop_count}] "[dict size $seen] of $flop_count flops in a chain"

# Report the verdict
if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: all targets held"
