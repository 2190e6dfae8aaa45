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
