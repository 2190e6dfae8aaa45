# Cloquet-MQE top level outline

source [file join [file dirname [info script]] .. common setup.tcl]

# Size the L from the slice view
set geometry [::mqe::top_geometry]
dict with geometry {}
::mqe::log [format "slice %.3f x %.3f um, steps %.3f and %.3f um, channels %.3f and %.3f um" \
    {*}[lmap value [list $slice_width $slice_height $step_x $step_y $channel_x $channel_y] {::mqe::microns $value}]]

# Cut the notch out of the northeast corner
# The flow's own initialize_floorplan reads the outline from DIE_AREA and CORE_AREA.
set outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set ::env(DIE_AREA) [lmap value $outline {::mqe::microns $value}]
set ::env(CORE_AREA) $::env(DIE_AREA)
set box [expr {double($width) * $height}]
set notch [expr {double($width - $notch_x) * ($height - $notch_y)}]
::mqe::log [format "outline %s, box %.3f x %.3f um, notch %.3f x %.3f um (%.1f%% of the box)" \
    $::env(DIE_AREA) [::mqe::microns $width] [::mqe::microns $height] \
    [::mqe::microns [expr {$width - $notch_x}]] [::mqe::microns [expr {$height - $notch_y}]] [expr {100.0 * $notch / $box}]]
