# Cloquet-MQE top level boundary register release

# Release the boundary registers
# They stood fixed in front of their slice pins through global placement. Repair may now
# resize them, and detailed placement keeps them legal.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "mqe: $released boundary registers released"

# Lift the channel blockages
# They served global placement only. Detailed placement takes a partial blockage as a full
# one, which would leave the boundary registers and repair buffers in the channels no room.
set lifted 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
        odb::dbBlockage_destroy $blockage
        incr lifted
    }
}
puts "mqe: $lifted channel blockages lifted"
