# Cloquet-MQE placed-stage gate

source [file join [file dirname [info script]] setup.tcl]

# Load the placed stage
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(MQE_CHECK_DB)

set failures 0
proc fail {message} {
    puts "check_placed: FAIL $message"
    incr ::failures
}

# Read the signed-off constraints and look for unconstrained endpoints. The tools print both
# outside the Tcl result, so the make rule reads them from the log between these marks.
unset -nocomplain ::env(MQE_SCAN_FREE)
puts "check_placed: sdc begin"
read_sdc $::env(MQE_SDC)
puts "check_placed: sdc end"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts "check_placed: endpoints begin"
check_setup -verbose -unconstrained_endpoints
puts "check_placed: endpoints end"

# Check the placement, macros included
if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
} else {
    puts "check_placed: every instance, macros included, is legally placed"
}

# Check that every supply pin reaches its net. ORFS connects the cells that repair added
# only at the final stage, so the rules are applied here first, in this session alone.
global_connect
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply $net: $message"
    } else {
        puts "check_placed: supply $net is connected"
    }
}
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose} {
    fail "$loose supply pins on no net"
} else {
    puts "check_placed: every supply pin is on a net"
}

if {$failures} {
    puts "check_placed: $failures failures"
    exit 1
}
puts "check_placed: pass"
