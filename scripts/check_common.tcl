# Cloquet-MQE check helpers

namespace eval ::mqe {
    variable root [file normalize [file join [file dirname [info script]] ..]]
}
source [file join $::mqe::root flow common helpers.tcl]

namespace eval ::check {
    variable name ""
    variable lines {}
    variable misses 0
    variable directory build/checks
    if {[info exists ::env(CHECKS_DIR)] && $::env(CHECKS_DIR) ne ""} {
        set directory $::env(CHECKS_DIR)
    }
}

proc ::check::report_path {} {
    return [file join $::check::directory $::check::name.rpt]
}

# Start a report
# The old report goes first, so that a run that stops early leaves no verdict behind.
proc ::check::start {name} {
    set ::check::name $name
    file mkdir $::check::directory
    file delete -force [::check::report_path]
    ::check::say "check $name"
}

proc ::check::say {line} {
    puts $line
    lappend ::check::lines $line
}

# Judge one figure
proc ::check::expect {ok message} {
    if {$ok} {
        ::check::say "pass: $message"
    } else {
        ::check::say "MISS: $message"
        incr ::check::misses
    }
}

# Find an input named in the environment
proc ::check::input {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "$variable is not set"
    }
    set path $::env($variable)
    if {![file isfile $path] || ![file readable $path]} {
        error "$variable names $path, which does not exist"
    }
    ::check::say "input $variable = $path"
    return $path
}

# Stop on a section with nothing in it
proc ::check::nonempty {items what} {
    if {![llength $items]} {
        error "found no $what"
    }
    return $items
}

# Print rows in aligned columns, the first row as the heading
proc ::check::table {rows} {
    set widths {}
    foreach row $rows {
        for {set column 0} {$column < [llength $row]} {incr column} {
            set width [string length [lindex $row $column]]
            if {$column >= [llength $widths]} {
                lappend widths $width
            } elseif {$width > [lindex $widths $column]} {
                lset widths $column $width
            }
        }
    }
    set first 1
    foreach row $rows {
        set cells {}
        for {set column 0} {$column < [llength $row]} {incr column} {
            set cell [lindex $row $column]
            if {$column == 0} {
                lappend cells [format "%-*s" [lindex $widths $column] $cell]
            } else {
                lappend cells [format "%*s" [lindex $widths $column] $cell]
            }
        }
        ::check::say "  [join $cells {  }]"
        if {$first} {
            ::check::say "  [string repeat - [expr {[tcl::mathop::+ {*}$widths] + 2 * ([llength $widths] - 1)}]]"
            set first 0
        }
    }
}

# Write the report and leave with the verdict
proc ::check::finish {} {
    if {$::check::misses} {
        ::check::say "FAIL: $::check::misses [expr {$::check::misses == 1 ? "miss" : "misses"}]"
    } else {
        ::check::say "PASS"
    }
    set file [open [::check::report_path] w]
    puts $file [join $::check::lines \n]
    close $file
    puts "report written to [::check::report_path]"
    exit [expr {$::check::misses ? 1 : 0}]
}

# Area of a master in um2
proc ::check::area {master} {
    set units [[$master getLib] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
}

# Tell standard cells from macros and physical-only cells
# Taps, fillers and decaps have supply pins only. They are left out of every count, so
# that a share is of the cells that carry logic.
proc ::check::is_logic_cell {master} {
    if {[$master isBlock]} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 1
        }
    }
    return 0
}

# Read a database apart from the session's own
proc ::check::read_block {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        error "$path holds no block"
    }
    return [$chip getBlock]
}

# List the instances of one master
proc ::check::instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command ::mqe::by_name $found]
}
