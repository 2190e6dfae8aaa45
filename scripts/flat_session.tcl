# Cloquet-MQE flat session of both levels

# Sourced by the flat checks in sta, from the project root, after check_common.tcl. It
# leaves the corner, the mode, the slice instances and their clock ports behind.
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} {
    error "CHECK_CORNER is '$corner', not slow or fast"
}
if {$mode ni {func shift}} {
    error "CHECK_MODE is '$mode', not func or shift"
}
set slice_netlist [::check::input CHECK_SLICE_NETLIST]
set top_netlist [::check::input CHECK_TOP_NETLIST]
set slice_spef [::check::input CHECK_SLICE_SPEF]
set top_spef [::check::input CHECK_TOP_SPEF]
set sdc [::check::input CHECK_SDC]
::check::say "mode $mode, corner $corner"

# Load one corner
# The SRAMs have a typical view only, which stands in at both corners as in the flow.
# The files are those of the platform's corner lists, in the three flavours that the flow
# uses. A later SIMPLE file of the platform stays out, as it does in the flow.
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get $corner_tags $corner]
set libraries {}
foreach flavour {LVT RVT SLVT} {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                    SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        set library $platform/lib/NLDM/asap7sc7p5t_[format $family $flavour $tag]
        if {![file readable $library]} {
            error "no library $library"
        }
        lappend libraries $library
    }
}
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_2048x39} {
    lappend libraries $platform/lib/NLDM/$master.lib
}
puts "reading [llength $libraries] libraries"
suppress_msg 1212
foreach library $libraries {
    read_liberty $library
}

# Link both levels
puts "linking mqe_top with the slice netlist"
read_verilog $slice_netlist
read_verilog $top_netlist
link_design mqe_top
set slices [lsort [lmap cell [get_cells -filter {ref_name == mqe_slice} *] {get_full_name $cell}]]
if {[llength $slices] != [::mqe::param SLICES]} {
    error "the top holds [llength $slices] slice instances, not [::mqe::param SLICES]"
}
foreach slice $slices {
    if {![get_property [get_cells $slice] is_hierarchical]} {
        error "$slice is linked as a black box, not to the slice netlist"
    }
}

# Join both levels' parasitics in one file
# A net through a slice pin is one net to the timer, which keeps one network for it, so the
# top's half and the slice's half must come in one D_NET. Read apart, one half is lost. The
# file is named after the check, which carries the mode and corner, so parallel runs keep
# apart.
set flat_spef [file join $::check::directory $::check::name.spef]
set joiner [list python3 [file join [file dirname [info script]] flat_spef.py] $top_spef $slice_spef \
                -o $flat_spef --top-netlist $top_netlist]
foreach slice $slices {
    lappend joiner -i $slice
}
puts "joining the parasitics of both levels in $flat_spef"
if {[catch {exec {*}$joiner >@stdout} message]} {
    error "cannot join the parasitics of both levels: $message"
}

# Annotate both levels
puts "reading parasitics"
read_spef $flat_spef

# Check that every net with a load has parasitics
# A driver that reaches nothing has no net in the SPEF: an unread input port, or a dummy
# load of the clock tree builder. Those alone may stay out. Loads are counted through the
# slice pins, since a driver's own net may end at one.
proc leaf_loads {pin} {
    set count 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {$other ne $pin && [$other is_load] && ![$other is_hierarchical]} {
            incr count
        }
    }
    $iterator finish
    return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set lines [split [string trim $annotation] \n]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> unannotated]} {
    error "cannot read the parasitic annotation report: [lindex $lines 0]"
}
set partial_index [expr {$unannotated + 1}]
if {![regexp {^Found (\d+) partially unannotated drivers\.$} [lindex $lines $partial_index] -> partial]} {
    error "the parasitic annotation report lists no $unannotated drivers before its second count"
}
if {$partial} {
    error "$partial nets have parasitics for part of their loads only"
}
if {[llength $lines] != $partial_index + 1} {
    error "cannot read the parasitic annotation report after its second count: [lindex $lines $partial_index+1]"
}

# Resolve each unannotated driver
set missing {}
foreach line [lrange $lines 1 $unannotated] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
        error "cannot read the line '$line' of the parasitic annotation report"
    }
    set ports [get_ports -quiet $name]
    set pins [get_pins -quiet $name]
    if {[llength $ports] + [llength $pins] != 1} {
        error "the unannotated driver $name matches [llength $ports] ports and [llength $pins] pins, not one object"
    }
    set pin [expr {[llength $ports] ? [sta::get_port_pin $ports] : $pins}]
    if {[leaf_loads $pin]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "[llength $missing] nets with loads have no parasitics, such as [lrange $missing 0 4]"
}
::check::say "parasitics on every net with a load ($unannotated drivers without one reach no load)"

# Read the mode's constraints with the tree built
# The top's SDC times the ports from the mean clock arrival, which needs the parasitics
# first. Its set_load then needs the flat SPEF read again to take effect.
puts "reading $sdc"
unset -nocomplain ::env(MQE_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $flat_spef
file delete $flat_spef
sta::worst_slack_cmd max

# Find each slice's core_clk pin
proc clock_port_loads {slice} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets $slice/core_clk]] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
            lappend loads $pin
        }
    }
    if {![llength $loads]} {
        error "$slice/core_clk reaches no cell in the slice"
    }
    return $loads
}

# Late arrival of a clock's rising edge at a pin, in ps
proc late_arrival {pin clock {edge rise}} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    dict for {key time} [::clock_arrival::edges $vertex $edge max] {
        if {[lindex $key 0] eq $clock} {
            lappend found [sta::time_sta_ui $time]
        }
    }
    if {![llength $found]} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    return [tcl::mathfunc::max {*}$found]
}
