# ============================================================================
# eco_place.tcl
# Legal places for the patch cells, base cells locked
# ============================================================================

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads

set eco_dir $::env(ECO_DIR)
read_db $eco_dir/patched.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Patch record
# ----------------------------------------------------------------------------

package require json
set handle [open $eco_dir/patch.json]
set patch [json::json2dict [read $handle]]
close $handle

set new_cells [lmap cell [dict get $patch cells_added] { lindex $cell 0 }]
set changed_nets [dict get $patch nets_changed]

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------

# Fill is taken out so that the new cells find free sites, and put back once
# the wires are in. Every base cell is locked, so only new cells move.
remove_fillers

set places_before [dict create]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name in $new_cells} continue
    dict set places_before $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}

detailed_placement
foreach entry $locked {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set failures 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name in $new_cells} {
        lassign [$inst getLocation] x y
        puts [format "eco_place: %-12s %-24s at (%.3f, %.3f)" $name [[$inst getMaster] getName] \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        continue
    }
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $places_before $name] ne $place} {
        puts "eco_place: base cell $name moved or changed"
        incr failures
    }
}
if {$failures} {
    error "eco_place: $failures base cells moved"
}

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

# Each changed net is routed again as a whole, so its old wire goes.
set handle [open $eco_dir/changed_nets.txt w]
foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_place: changed net $name is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $handle $name
}
close $handle

write_db $eco_dir/placed.odb
write_def $eco_dir/placed.def
puts "eco_place: [llength $new_cells] cells placed, [llength $changed_nets] nets left for routing"
