# Cloquet-MQE top level constraints

# Define the clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

source constraints/mqe_common.sdc

# Load the outputs
# Every output feeds the first buffer of a neighbouring block (MAC, book shard, next engine
# or tester) over a short wire.
set_load 5 [all_outputs]

# Time ingest and acknowledgement
set mac_inputs [get_ports {in_data* in_first in_last in_valid ack_ready}]
set mac_outputs [get_ports {in_ready ack_data* ack_tag* ack_valid}]
set_input_delay {*}[at_mean_arrival core_clk] -max 320 $mac_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $mac_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 320 $mac_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $mac_outputs

# Time the replacement streams
set shard_inputs [get_ports {rep0_ready rep1_ready rep2_ready rep3_ready}]
set shard_outputs [get_ports {rep*_data* rep*_tag* rep*_valid}]
set_input_delay {*}[at_mean_arrival core_clk] -max 500 $shard_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $shard_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 500 $shard_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $shard_outputs

# Time the configuration ring
set_input_delay {*}[at_mean_arrival ring_clk] -max 5000 [get_ports {ring_rx_*}]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {ring_rx_*}]
set_output_delay {*}[at_mean_arrival ring_clk] -max 5000 [get_ports {ring_tx_*}]
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {ring_tx_*}]

# Time the resets
# core_rst_n comes from the port's reset logic beside the MAC, so it gets the MAC's 320 ps.
# ring_rst_n travels with the ring and gets the ring's 5 ns.
set_input_delay {*}[at_mean_arrival core_clk] -max 320 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] -max 5000 [get_ports ring_rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports ring_rst_n]

# Time the scan chains
# Chain 5L+k belongs to level L, on ring_clk for k = 4 and on core_clk otherwise (SCAN_CHAINS
# and CHAINS_PER_LEVEL in the parameter catalogue). The tester's side of each scan port gets
# 30% of the period (3 ns in shift), which leaves the slices' chains 15% for the top's wire
# between port and slice pin.
set scan_chains 25
set chains_per_level 5
set scan_share 0.30
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain % $chains_per_level == $chains_per_level - 1} {
        lappend ring_scan_in "scan_in\[$chain\]"
        lappend ring_scan_out "scan_out\[$chain\]"
    } else {
        lappend core_scan_in "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}
set core_scan_budget [expr {$scan_share * $core_period}]
set ring_scan_budget [expr {$scan_share * $ring_period}]

# Keep a margin on the core chains' ports in the flow
# The slices give the top's side of their core scan ports 60% of the period: the tester's
# 30% and the top's wire between port and slice pin. On the layouts of 685506b that wire
# took up to 272 ps, which left 2.4 ps of the 60% at SS in flat timing, since the top's
# repair saw only the whole path to the slice's register. A flow run (MQE_SCAN_FREE) gives
# the tester's side 10% more, so that repair shortens the wire; sign-off times the budget.
set core_scan_ports_budget [expr {([info exists ::env(MQE_SCAN_FREE)] ? $scan_share + 0.10 : $scan_share) * $core_period}]
set_input_delay {*}[at_mean_arrival core_clk] -max $core_scan_ports_budget [get_ports $core_scan_in]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports $core_scan_in]
set_output_delay {*}[at_mean_arrival core_clk] -max $core_scan_ports_budget [get_ports $core_scan_out]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports $core_scan_out]
set_input_delay {*}[at_mean_arrival ring_clk] -max $ring_scan_budget [get_ports $ring_scan_in]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports $ring_scan_in]
set_output_delay {*}[at_mean_arrival ring_clk] -max $ring_scan_budget [get_ports $ring_scan_out]
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports $ring_scan_out]

# Time the scan enable in shift mode
# Shift mode holds the scan flops' select pins and leaves scan_en free at the clock gates'
# test pins (common constraints), so it is timed there. The tester sets it ahead of the
# first shift edge and holds it through the shift, within the scan ports' share.
if {$scan_mode && ![info exists ::env(MQE_SCAN_FREE)]} {
    set_input_delay {*}[at_mean_arrival core_clk] -max $core_scan_budget [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
}

# Time the scan enable in the flow
# A flow run leaves scan_en free (MQE_SCAN_FREE in the common constraints). Without a delay
# every SE pin is an unconstrained endpoint and its buffer tree goes untimed. The tester
# moves scan_en once a pattern, far from any clock edge, so it gets one fixed arrival, the
# scan ports' share, and no hold buffers.
if {[info exists ::env(MQE_SCAN_FREE)]} {
    set_input_delay {*}[at_mean_arrival core_clk] -max $core_scan_budget [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival core_clk] -min $core_scan_budget [get_ports scan_en]

    # The slices time scan_en from their own pins, and the ring_clk flops take it across
    # the crossing bound. Every mode of sign-off holds scan_en by case analysis, so these
    # paths are left out of the flow.
    set_false_path -to [get_pins u_slice*/scan_en]
    set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]

    # A clock gate's SE opens it for shift. scan_en reaches it late in this timing, which
    # would otherwise spend repair on twenty gating checks that sign-off never sees.
    set clock_gates [get_cells -filter "ref_name =~ ICG*" *]
    set_false_path -from [get_ports scan_en] -to [get_pins -filter "name == SE" -of_objects $clock_gates]
}
