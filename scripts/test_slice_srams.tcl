# Cloquet-MQE test of the slice SRAM arrivals that the top's ECO reads
#
# Runs ::mqe::slice_sram_arrivals (flow/mqe_top/earliest.tcl) on the files of
# tests/cases/slice_srams in place of the slice session's output, with the session's
# commands replaced by stubs: two slices whose clock pins arrive at 250 ps. The good file
# must give each SRAM the pin's arrival plus its own; every other file must be refused.
#   openroad -no_init -no_splash -exit scripts/test_slice_srams.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set cases [file join $root tests cases slice_srams]
set work [file join $root build test_slice_srams]
file mkdir $work

namespace eval ::mqe {}
set ::mqe::root $root
set ::mqe::slice_master mqe_slice
proc ::mqe::instances_of {master} { return {slice_a slice_b} }
proc slice_a {method} { return u_slice0 }
proc slice_b {method} { return u_slice1 }
proc get_pins {name} { return $name }
proc get_property {pin property} { return 250.0 }
set ::env(SLICE_GDS) /unused/6_final.gds
set ::env(SLOW_LIB_FILES) {}
set ::env(SLICE_SRAM_LIBS) {}
set ::env(RESULTS_DIR) $work
set ::env(LOG_DIR) $work
source [file join $root flow mqe_top earliest.tcl]
rename exec {}
proc exec {args} {
    file copy -force $::case [file join $::env(RESULTS_DIR) slice_srams.txt]
}

set expected {
    good.txt          {ok {u_slice0/u_a 460.5 u_slice1/u_a 461.0}}
    bad_number.txt    {error {unparsed line}}
    empty.txt         {error {not one count above zero}}
    short_line.txt    {error {unparsed line}}
    uneven.txt        {error {not one count above zero}}
    unknown_slice.txt {error {unparsed line}}
}
set found [lsort [lmap path [glob -directory $cases *.txt] {file tail $path}]]
if {$found ne [lsort [dict keys $expected]]} {
    puts "FAIL: the cases are [join $found], not [join [lsort [dict keys $expected]]]"
    exit 1
}
set failed 0
dict for {name outcome} $expected {
    set ::case [file join $cases $name]
    lassign $outcome kind want
    set status [catch {::mqe::slice_sram_arrivals} result]
    if {$kind eq "ok"} {
        set ok [expr {$status == 0 && [dict size $result] == [dict size $want]}]
        dict for {key value} $want {
            if {!$ok || ![dict exists $result $key] || abs([dict get $result $key] - $value) > 1e-6} {
                set ok 0
            }
        }
    } else {
        set ok [expr {$status == 1 && [string first $want $result] >= 0}]
    }
    puts [format "%s: %s: %s" [expr {$ok ? "pass" : "FAIL"}] $name $result]
    incr failed [expr {!$ok}]
}
if {$failed} {
    puts "FAIL: $failed of [dict size $expected] cases"
    exit 1
}
puts "pass: all [dict size $expected] cases"
