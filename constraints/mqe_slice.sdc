# Cloquet-MQE slice constraints

# Define the clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# The top's trunk reaches every slice clock pin 250 ps after the core_clk port. With it as
# source latency, the slice's registers are clocked where the top's are.
set_clock_latency -source 250 [get_clocks core_clk]

source constraints/mqe_common.sdc

# Load the outputs
# An output drives a top register placed at the slice pins (SDFH D, 0.6 fF) over about
# 15 um of wire (2.4 fF).
set_load 3 [all_outputs]

# Split the boundary budgets
# Every port meets one register of the other level, or of the next slice on the ring. The
# register's side of the path, outside the slice pins, gets a share of the period from the
# slice's mean clock, and the slice keeps the rest:
#   core inputs (entries, rep_ready, reset)  45%   411.4 ps outside   502.9 ps inside
#   core outputs (credit, statuses, reps)    55%   502.9 ps           411.4 ps
#   ring inputs                              45%   4500 ps            5500 ps
#   ring outputs                             60%   6000 ps            4000 ps
#   core scan inputs and outputs             60%   548.6 ps           365.7 ps
# The shares follow flat timing of both levels at 685506b (functional mode, SS): on the way
# out the top's side took up to 472.4 ps from u_slice2's rep_valid pin to the rep port's
# clock gate, and the slices' side 357.9 ps; u_slice3's ring_tx pins feed the engine's own
# ring_tx ports, whose budget alone is 5 ns; the scan ports meet the top's scan ports, which
# give the tester 30% and took 200 to 272 ps of wire to and from the slice pins. The ring
# inputs, 10 ns apart, keep the core inputs' share.
#
# A register of the other level is clocked from 40 ps before to 60 ps after the slice's
# mean clock. The late side is set by FF, where the top's flops of release 1.1 were clocked
# up to 55 ps after u_slice0's earliest flop. A top register's fastest clock-to-output at
# FF is 23 ps (SDFHx1, SLVT, 5 ps slew, 0.72 fF), so inputs may change 23 - 40 = -17 ps
# after the mean clock. Its largest hold at FF is 11 ps (SDFH, slews up to 40 ps), so
# outputs hold for 11 + 60 = 71 ps.
set core_in_share 0.45
set core_out_share 0.55
set ring_in_share 0.45
set ring_out_share 0.60
set scan_share 0.60
set window_early 40
set window_late 60
set input_min -17
set output_min -71

# Keep a hold margin on the core outputs in the flow
# Flat timing at FF read the slices' outputs 20 to 25 ps earlier against the slice's mean
# clock than the slice's own timing does: the top buffers them at the pins (1.1 fF, against
# the 3 fF set here), and the early derate runs over the top's trunk too. On the layouts of
# 685506b the slice side of the status outputs then held 3.5 to 6.2 ps short of 71 ps at
# FF. A flow run (MQE_SCAN_FREE) asks 20 ps more of them; sign-off times the budget.
set output_flow_margin [expr {[info exists ::env(MQE_SCAN_FREE)] ? 20 : 0}]

# Time entries, statuses and replacements
# The replacement ports meet the top's port register at its rep pins.
set core_inputs [get_ports -filter "direction == input" {core_rst_n ent_* rep_ready}]
set core_outputs [get_ports {ent_credit sts_* rep_data* rep_tag* rep_valid}]
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {$core_in_share * $core_period}] $core_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min $input_min $core_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max [expr {$core_out_share * $core_period}] $core_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min [expr {$output_min - $output_flow_margin}] $core_outputs

# Time the configuration ring
set ring_inputs [get_ports {ring_rst_n ring_rx_*}]
set ring_outputs [get_ports {ring_tx_*}]
set_input_delay {*}[at_mean_arrival ring_clk] -max [expr {$ring_in_share * $ring_period}] $ring_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min $input_min $ring_inputs
set_output_delay {*}[at_mean_arrival ring_clk] -max [expr {$ring_out_share * $ring_period}] $ring_outputs
set_output_delay {*}[at_mean_arrival ring_clk] -min $output_min $ring_outputs

# Time the scan chains
# Chains 0 to 3 hold core_clk registers and chain 4 the ring_clk registers. The top wires
# them straight to its own scan ports, whose budget and wire make the other side. A top
# port holds for 0 ps against the top's mean clock, so -40 ps against the slice's.
set core_scan_budget [expr {$scan_share * $core_period}]
set ring_scan_budget [expr {$scan_share * $ring_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}[at_mean_arrival core_clk] -max $core_scan_budget $core_scan_in
set_input_delay {*}[at_mean_arrival core_clk] -min -40 $core_scan_in
set_output_delay {*}[at_mean_arrival core_clk] -max $core_scan_budget $core_scan_out
set_output_delay {*}[at_mean_arrival core_clk] -min -40 $core_scan_out
set_input_delay {*}[at_mean_arrival ring_clk] -max $ring_scan_budget [get_ports {scan_in[4]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min -40 [get_ports {scan_in[4]}]
set_output_delay {*}[at_mean_arrival ring_clk] -max $ring_scan_budget [get_ports {scan_out[4]}]
set_output_delay {*}[at_mean_arrival ring_clk] -min -40 [get_ports {scan_out[4]}]

# Time the scan enable in shift mode
# Shift mode holds the scan flops' select pins and leaves scan_en free at the clock gates'
# test pins (common constraints), so it is timed there, with the core inputs' budget.
if {$scan_mode && ![info exists ::env(MQE_SCAN_FREE)]} {
    set_input_delay {*}[at_mean_arrival core_clk] -max [expr {$core_in_share * $core_period}] [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival core_clk] -min $input_min [get_ports scan_en]
}
