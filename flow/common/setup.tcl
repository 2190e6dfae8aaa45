# Cloquet-MQE flow setup

namespace eval ::mqe {}
set ::mqe::root [file normalize [file join [file dirname [info script]] .. ..]]
set ::mqe::design $::env(DESIGN_NAME)

# Load the procedures and the block's settings
source [file join $::mqe::root flow common helpers.tcl]
source [file join $::mqe::root flow $::mqe::design setup.tcl]
