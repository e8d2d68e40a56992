# ============================================================================
# spare_mark.tcl
# dont_touch set again on the spare cells
# ============================================================================

# The route and finish steps pass the block through DEF, which holds no
# dont_touch, so the flag is set again on the final database.
source flow/settings.tcl

set final_dir $::env(FINAL_DIR)
read_db $final_dir/$design.odb
set block [ord::get_db_block]

set count 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_g[0-9]+_} [$inst getName]]} continue
    $inst setDoNotTouch 1
    incr count
}
if {$count == 0} {
    error "spare_mark: no spare cell in $final_dir/$design.odb"
}
write_db $final_dir/$design.odb
puts "spare_mark: dont_touch set on $count spare cells"
