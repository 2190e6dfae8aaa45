# Cloquet-MQE top level views for the chip

# Time in the modes of sign-off
# The top's flow settings export MQE_SCAN_FREE into every run. A view written with scan_en
# free would match neither signed-off mode, so it is dropped here.
unset -nocomplain ::env(MQE_SCAN_FREE)

# Load the routed top at one corner, or at the flow's corners for one mode
source [file join [file dirname [info script]] .. common views.tcl]
set mode [::mqe::view_session]
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the constraints with the tree built
# The port budgets count from the mean clock arrival, so the wires are read first.
set ::clock_tree_built 1
read_sdc $::env(MQE_VIEWS_SDC)
set_propagated_clock [all_clocks]
file mkdir $::env(MQE_VIEWS)

if {$mode ne ""} {
    # Write the mode's constraints
    # write_sdc resolves every sourced file and helper, so the result stands alone.
    puts "mqe: $mode constraints of the final top at the [join $::env(CORNERS) { and }] corners"
    set constraints $::env(MQE_VIEWS)/$::env(DESIGN_NAME)_$mode.sdc
    ::mqe::write_constraints $constraints
    puts "mqe: wrote $constraints"
} else {
    set view_corner $::env(CORNERS)
    puts "mqe: top views from 6_final at the $view_corner corner"

    # Read the wires again
    # The mean arrival updates timing before the constraints are complete. Without a second
    # read the view comes out about 14 ps slower than one with the SPEF read after them.
    read_spef $::env(RESULTS_DIR)/6_final.spef

    # Leave derates to the chip
    unset_timing_derate

    # Write the views
    set abstract [::mqe::write_views $::env(MQE_VIEWS) $view_corner]

    # Write the earliest clock-to-output at the fast corner
    # The view's arcs carry each output's slowest path, and the chip times hold against
    # them too: on the top built at commit 3fcb446, in_ready left at least 83 ps and
    # ack_valid 54 ps earlier than their fast arcs said (the arcs at their lowest load).
    # The table gives the chip each output's earliest arrival for its hold checks.
    if {$view_corner eq "fast"} {
        source [file join [file dirname [info script]] earliest.tcl]
        ::mqe::write_earliest_outputs $::env(MQE_VIEWS)/$::env(DESIGN_NAME)_fast_earliest.txt
    }
    if {$abstract ne ""} {

        # Clear the notch
        # The outline's obstructions over the notch make every bloated layer cover the whole
        # box, the MAC's notch too. Each obstruction rectangle is cut back to the L.
        set block [ord::get_db_block]
        set scale [expr {double([$block getDbUnitsPerMicron])}]
        set notch {}
        foreach obstruction [$block getObstructions] {
            if {[$obstruction isSystemReserved]} {
                set box [$obstruction getBBox]
                lappend notch [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $scale}}]
            }
        }
        set notch [lsort -unique $notch]
        if {![llength $notch]} {
            error "no outline obstructions found to clear from the abstract"
        }

        # Widen each box past the die edges that it reaches, since the straps' bloat does
        set die [$block getDieArea]
        set die [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / $scale}}]
        set notch [lmap hole $notch {
            lassign $hole hx0 hy0 hx1 hy1
            list [expr {$hx0 <= [lindex $die 0] ? $hx0 - 1.0 : $hx0}] [expr {$hy0 <= [lindex $die 1] ? $hy0 - 1.0 : $hy0}] \
                [expr {$hx1 >= [lindex $die 2] ? $hx1 + 1.0 : $hx1}] [expr {$hy1 >= [lindex $die 3] ? $hy1 + 1.0 : $hy1}]
        }]
        set file [open $abstract]
        set lines [split [read $file] \n]
        close $file
        set cut {}
        set in_obstructions 0
        foreach line $lines {
            if {[regexp {^\s*OBS\s*$} $line]} {
                set in_obstructions 1
            } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
                set in_obstructions 0
            }
            if {!$in_obstructions || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
                lappend cut $line
                continue
            }
            set pieces [list [list $x0 $y0 $x1 $y1]]
            foreach hole $notch {
                lassign $hole hx0 hy0 hx1 hy1
                set kept {}
                foreach piece $pieces {
                    lassign $piece px0 py0 px1 py1
                    if {$px1 <= $hx0 || $px0 >= $hx1 || $py1 <= $hy0 || $py0 >= $hy1} {
                        lappend kept $piece
                        continue
                    }
                    set mx0 [expr {max($px0, $hx0)}]
                    set mx1 [expr {min($px1, $hx1)}]
                    foreach part [list [list $px0 $py0 $hx0 $py1] [list $hx1 $py0 $px1 $py1] \
                                      [list $mx0 $py0 $mx1 $hy0] [list $mx0 $hy1 $mx1 $py1]] {
                        lassign $part ax0 ay0 ax1 ay1
                        if {$ax1 > $ax0 && $ay1 > $ay0} {
                            lappend kept $part
                        }
                    }
                }
                set pieces $kept
            }
            foreach piece $pieces {
                lappend cut "${indent}RECT [join [lmap value $piece {format %.3f $value}] { }] ;"
            }
        }
        set file [open $abstract w]
        puts -nonewline $file [join $cut \n]
        close $file
        puts "mqe: cleared [llength $notch] notch boxes from the abstract's obstructions"
    }
}
