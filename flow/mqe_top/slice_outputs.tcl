# Cloquet-MQE earliest clock-to-output of the routed slice
#
# A slice's Liberty view has one clock-to-output arc for each output, written from the
# slowest path to it, and the top reads hold against that arc too. This script times the
# routed slice alone at one corner, as its views are written (constraints/mqe_slice_views.sdc,
# extracted parasitics, no derate, which the top applies to the delays it is given), and
# writes the earliest arrival at each output (earliest.tcl).
#
# Run by flow/mqe_top/eco.tcl in a session of its own:
#   openroad -no_init -exit slice_outputs.tcl
# with MQE_SLICE_DB, MQE_SLICE_SPEF, MQE_SLICE_LIBS (the corner's Liberty files) and
# MQE_SLICE_OUTPUTS (the file to write). With MQE_SLICE_MEANS it also writes, one line a
# clock, the mean arrival of the slice's registers from its clock pin in ps and their count
# (port_reference.tcl). With MQE_SLICE_SRAMS and MQE_SLICE_CLOCK_SLEWS (a slice instance and
# the slew at its clock pin in ps, pair by pair) it also writes, one line a slice instance and
# SRAM, the SRAM's late clock arrival from the pin with that slew at the pin and the derate
# of the slice's constraints, as flat timing has them (eco.tcl). It fails where an input is
# missing, no output has a clocked path or no SRAM is found.

set here [file dirname [file normalize [info script]]]
set root [file normalize [file join $here .. ..]]
foreach name {MQE_SLICE_DB MQE_SLICE_SPEF MQE_SLICE_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "slice_outputs: $name is not set"
    }
}
if {![info exists ::env(MQE_SLICE_OUTPUTS)] && ![info exists ::env(MQE_SLICE_SRAMS)]} {
    error "slice_outputs: neither MQE_SLICE_OUTPUTS nor MQE_SLICE_SRAMS is set"
}
foreach path [concat $::env(MQE_SLICE_DB) $::env(MQE_SLICE_SPEF) $::env(MQE_SLICE_LIBS)] {
    if {![file readable $path]} {
        error "slice_outputs: cannot read $path"
    }
}

suppress_message STA 1212
foreach library $::env(MQE_SLICE_LIBS) {
    read_liberty $library
}
read_db $::env(MQE_SLICE_DB)
cd $root
set ::clock_tree_built 1
read_sdc constraints/mqe_slice_views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(MQE_SLICE_SPEF)

# Write each SRAM's late clock arrival from the clock pin, for each slice instance's slew
if {[info exists ::env(MQE_SLICE_SRAMS)]} {
    set srams [lsort [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
    if {![llength $srams]} {
        error "slice_outputs: no SRAM found"
    }
    if {![llength $::env(MQE_SLICE_CLOCK_SLEWS)] || [llength $::env(MQE_SLICE_CLOCK_SLEWS)] % 2} {
        error "slice_outputs: MQE_SLICE_CLOCK_SLEWS is '$::env(MQE_SLICE_CLOCK_SLEWS)', not instance and slew pairs"
    }
    set out [open $::env(MQE_SLICE_SRAMS) w]
    foreach {instance slew} $::env(MQE_SLICE_CLOCK_SLEWS) {
        set_input_transition $slew [get_ports core_clk]
        foreach sram $srams {
            puts $out [format "%s %s %.2f" $instance $sram [get_property [get_pins $sram/clk] arrival_max_rise]]
        }
    }
    close $out
    set_input_transition 0 [get_ports core_clk]
}
unset_timing_derate

# Write the earliest arrival at each output
source [file join $here earliest.tcl]
if {[info exists ::env(MQE_SLICE_OUTPUTS)]} {
    ::mqe::write_earliest_outputs $::env(MQE_SLICE_OUTPUTS)
}

# Write the registers' mean arrival from each clock pin
if {[info exists ::env(MQE_SLICE_MEANS)]} {
    set out [open $::env(MQE_SLICE_MEANS) w]
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set count [dict size [lindex [::clock_arrival::measure $clock] 1]]
        if {!$count} {
            error "slice_outputs: $clock reaches no register"
        }
        puts $out [format "%s %.2f %d" $clock [mean_clock_arrival $clock] $count]
    }
    close $out
}
