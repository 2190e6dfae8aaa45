# Cloquet-MQE netlist and estimated parasitics of a stage

source [file join [file dirname [info script]] check_common.tcl]

# Runs on a stage before the final report, which writes 6_final.v and 6_final.spef itself.
# The parasitics here are placement estimates, so figures that rest on them are estimates.
set db_path [::check::input EXPORT_DB]
set netlist $::env(EXPORT_NETLIST)
set spef $::env(EXPORT_SPEF)
set platform $::env(FLOW_HOME)/platforms/asap7

# Load the slow corner
suppress_message STA 1212
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*] {
    read_liberty $library
}
foreach library [glob $platform/lib/NLDM/fakeram*.lib] {
    read_liberty $library
}
read_db $db_path
set block [ord::get_db_block]
puts "exporting [$block getName] from $db_path"

# Write the netlist without taps, fillers and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock] && ![::check::is_logic_cell $master]} {
            lappend physical [$master getName]
        }
    }
}
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "wrote $netlist"

# Estimate the wires as the flow does
# The flow estimates clock wires on M5 (see its clock tree setup), the rest with the
# platform's figures.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
file mkdir [file dirname $spef]
estimate_parasitics -placement -spef_file $spef
puts "wrote $spef"
