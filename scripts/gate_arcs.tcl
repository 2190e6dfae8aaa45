# Cloquet-MQE clock gate arcs under one mode's constraints
#
# Run in sta from the project root:
#   GATE_NETLIST=build/handoff/mqe_slice.v GATE_TOP=mqe_slice GATE_SDC=constraints/mqe_slice_shift.sdc \
#     sta -no_init -no_splash -exit scripts/gate_arcs.tcl
# It links the netlist at the fast corner without parasitics (an arc's state does not depend
# on them), reads the constraints with the tree taken as built, and prints the CLK to GCLK
# arcs of the first clock gate, the gates' disabled CLK to GCLK arcs, and how many register
# clock pins the rising clock reaches. runs/shift_gates.rst quotes its output.

foreach variable {GATE_NETLIST GATE_TOP GATE_SDC} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "$variable is not set"
    }
}
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212
foreach flavour {LVT RVT SLVT} {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                    SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        set library $platform/lib/NLDM/asap7sc7p5t_[format $family $flavour FF]
        if {![file readable $library]} {
            error "no library $library"
        }
        read_liberty $library
    }
}
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_2048x39} {
    read_liberty $platform/lib/NLDM/$master.lib
}
read_verilog $::env(GATE_NETLIST)
link_design $::env(GATE_TOP)
unset -nocomplain ::env(MQE_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]
puts "gate_arcs: $::env(GATE_TOP) under $::env(GATE_SDC)"

# The first gate's arcs
set gates [lsort [lmap cell [get_cells -filter "ref_name =~ ICG*" *] {get_full_name $cell}]]
if {![llength $gates]} {
    error "no clock gate in $::env(GATE_TOP)"
}
set gate [lindex $gates 0]
puts "gate_arcs: CLK to GCLK arcs of $gate ([get_property [get_cells $gate] ref_name])"
report_edges -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK]

# Every gate's disabled CLK to GCLK arcs
sta::redirect_string_begin
report_disabled_edges
set disabled [sta::redirect_string_end]
set gate_lines [lsearch -all -inline -regexp [split $disabled \n] {^\S+ CLK GCLK }]
puts "gate_arcs: [llength $gate_lines] disabled CLK to GCLK arcs on [llength $gates] gates"
foreach line [lrange $gate_lines 0 3] {
    puts "  $line"
}

# Register clock pins that the rising clock reaches
sta::worst_slack_cmd max
set registers 0
set rising 0
foreach pin [all_registers -clock_pins] {
    incr registers
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge ne "" && [dict size [::clock_arrival::edges $vertex $edge max]]} {
        incr rising
    }
}
puts "gate_arcs: the active clock edge reaches $rising of $registers register clock pins"
