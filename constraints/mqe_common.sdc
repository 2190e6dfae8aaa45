# Cloquet-MQE margins, modes and crossings

# Load the port budget helper
source /opt/signoff/sdc.tcl

# Set clock uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Hold the scan enable
# Functional mode holds scan_en at 0 at its port. Shift mode holds it at 1 at the select
# pin (SE) of every scan flop of the level and of the slices below it, so that each takes
# SI, and leaves the clock gates' test pins free. The platform's gate (ICGx*) passes the
# rising clock only in a CLK to GCLK arc without a condition. A constant that makes its
# falling-only arc's condition (ENA + !ENA*SE) true disables that default arc too, so that
# scan_en held at the port left every gated register unclocked. Free, the gate passes
# both edges, as it does with SE at 1. A flow run that sets MQE_SCAN_FREE leaves scan_en
# free in both modes, so that the shift paths get hold repair too.
if {![info exists ::env(MQE_SCAN_FREE)]} {
    if {$scan_mode} {
        # A synthesized netlist has no scan flop yet: the flow swaps them in after the
        # floorplan, and scan_en reaches only the clock gates before that.
        set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *]
        if {[llength $scan_flops]} {
            # Shift: every scan flop's SE pin held at 1, scan_en left free for the gates.
            set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
        }
    } else {
        # Functional: scan_en held at 0 at its port.
        set_case_analysis 0 [get_ports scan_en]
    }
}

# Drive the inputs
# A block's timing view is written without drivers, because write_timing_model would
# count the clock driver into every arc and the top's own cells drive the pins.
if {![info exists block_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}

# Bound the crossings
# ring_clk and core_clk are asynchronous. Each path between them ends in a two-flop
# synchronizer or in a held register that a synchronized handshake loads, so the bound
# only keeps the data one core period ahead of the synchronizer, whatever the skew.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period

# The two clocks have no phase relation, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
