# A partition layout whose write pointer bit 2 takes a detour: its first synchronizer stage is moved to the far
# corner of the core, so the wire from the launching flop crosses the partition.
read_db $::env(DETOUR_INPUT)

set block [ord::get_db_block]
set inst [lindex [lmap inst [$block getInsts] {
    expr {[string match {*u_write_sync.stage1\[2\]*} [string map {\\ {}} [$inst getName]]] ? $inst : [continue]}
}] 0]
lassign [$inst getLocation] x y
set core [$block getCoreArea]
set far_x [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? [$core xMax] - 20000 : [$core xMin] + 20000}]
set far_y [expr {$y < ([$core yMin] + [$core yMax]) / 2 ? [$core yMax] - 20000 : [$core yMin] + 20000}]
$inst setLocation $far_x $far_y
remove_fillers
detailed_placement
check_placement
puts "detour: [$inst getName] moved from ($x, $y) to [$inst getLocation]"
write_db $::env(DETOUR_OUTPUT)
