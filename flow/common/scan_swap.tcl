# Cloquet-MQE scan flop swap

source [file join [file dirname [info script]] setup.tcl]

# Find the scan enable
set block [::mqe::block]
set db [ord::get_db]
set enable [$block findNet $::mqe::scan_enable]
if {$enable eq "NULL"} {
    error "no net $::mqe::scan_enable to drive the scan enables"
}

# Swap every flop for its scan twin
# SDFH keeps the size and flavour. Like the plain flop it has only QN, so the function
# holds with scan_en low, and the chains invert at every stage.
set swapped 0
foreach inst [::mqe::flops] {
    set master_name [[$inst getMaster] getName]
    if {[regexp $::mqe::scan_flop_pattern $master_name]} continue
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
        error "[$inst getName] is a $master_name, which has no scan twin"
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "no SDFHx${size}_ASAP7_75t_$flavour for [$inst getName]"
    }

    # Rebuild the flop under its own name
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[::mqe::pin $inst $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [::mqe::pin $scan $pin] connect $net
        }
    }
    [::mqe::pin $scan SE] connect $enable
    incr swapped
}
::mqe::log "$swapped flops swapped for scan flops, enables on $::mqe::scan_enable"
