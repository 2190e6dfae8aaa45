# Cloquet-MQE top level power grid

source [file join [file dirname [info script]] .. common setup.tcl]

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid
# Rails, M5 and M6 follow the slice's grid. M8 and M9 straps cross the whole die and carry
# the top's supply pins. M7 stays free for signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Lay the M8 straps between the top's M6 pairs
# A via stack from M6 to M9 passes M8, so an M8 strap of the other net above an M6 strap
# blocks it. pdngen centres the first strap of a set on its offset, VSS first, so the top's
# M6 pairs take 0.369 to 1.041 um of every 5.4 um and the M8 straps 2.7 to 4.3 um, VDD and
# VSS in turn. They clear u_slice0's mirrored pins (1.119 to 1.791 um) but cover those of
# the R0 slices (2.529 to 3.201 um), which meet a stack only every 10.8 um. With the M8
# straps moved clear of them, pdngen could not repair the channels' M6 (PDN-0179).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 3.5

# Lay the M9 straps with a pair over each vertical channel
# The channels' own M6 straps reach the grid only from above. The pitch is a 24th of the
# slice step, so every channel sees a pair at the same place. Each M6-to-M9 stack keeps only
# two columns of cuts, so the drop at the session SRAMs follows the number of stacks. Straps
# of 0.8 um at a 24th have the M9 cover of 1.6 um straps at a twelfth and twice their stacks,
# and a bump's 16 um pad lands on three straps of its net (runs/top_grid.rst). The straps
# are 0.99 um wide, just under the 1.0 um above which the spacing rule doubles, with their
# centres 1.6 um apart in a pair. pdngen centres the first strap on the offset, so each
# pair's VSS strap is centred 1.2 um west of a channel's centre line and its VDD strap
# 0.4 um east of it, where the bump sites stand (bumps.tcl).
set geometry [::mqe::top_geometry]
set m9_width 0.99
set m9_spacing 0.61
set m9_pitch [::mqe::microns [expr {[dict get $geometry step_x] / 24}]]
set channel_centre [::mqe::microns [expr {[dict get $geometry slice_width] + [dict get $geometry channel_x] / 2}]]
set m9_offset [expr {fmod($channel_centre - 1.2, $m9_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stack the vias above M6 at wider cut pitches
# pdngen sets V6 bar cuts 34 nm apart where the deck wants 45 (V6.S.1-2-3), and its V8 arrays
# break the GDS wires check. A pitch of 0.34 um along the V6 bars and 0.114 um across them,
# and across every V7 and V8 row, meets both. The M7 landing of a full stack under an M9
# strap is 1.31 um wide, against the deck's 0.64 (M7.W.2), so each stack keeps two columns
# of cuts, 0.63 um.
set stack_pitch {0.34 0.114}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $stack_pitch -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the slices
# Their supply pins are M6 straps, which the M9 straps cross and reach through stacked vias.
# The grid's halo stays inside the rows' halo of 1.08 um. At 1.08, the straps stopped short
# of the first rail beside a slice, which then fed the channel rows above the south row from
# their ends, with 95 mV of drop.
set grid_halo {0.8 0.8 0.8 0.8}
define_pdn_grid -name slices -macro -cells $::mqe::slice_master -voltage_domains CORE \
    -orient {R0 MX} -halo $grid_halo
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch $stack_pitch -max_columns 2

# Join the SRAMs
# Their supply pins are M4 bars across the whole macro. M5 straps over each macro drop onto
# every bar and reach the M6 straps of the cell grid. At a 2.7 um pitch the session limits
# SRAM's VSS pin read 4 mV more drop than the cells around it, the worst node of the top;
# at 1.35 um the worst VSS node moved to a slice (runs/top_grid.rst).
define_pdn_grid -name sram -macro -cells [list $::mqe::class_master $::mqe::session_master] \
    -voltage_domains CORE -orient {R0 MY} -halo $grid_halo
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.675
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
