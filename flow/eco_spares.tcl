# ============================================================================
# eco_spares.tcl
# Spare cell groups added to a routed database
# ============================================================================

# Run as: SPARE_DB=ODB ECO_DIR=DIR openroad -exit flow/eco_spares.tcl
# Writes ECO_DIR/patched.odb and ECO_DIR/patch.json, the two inputs of
# flow/eco_place.tcl, so that the groups go through the ECO's own steps:
# legal places with every base cell locked, the held-wire route of the tie
# nets alone, then fill, extraction and timing. Group contents, grid and
# metric are in flow/spares.tcl.

source flow/settings.tcl
source flow/checks.tcl
source flow/spares.tcl
set_thread_count $threads
package require json::write

foreach name {SPARE_DB ECO_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_spares: $name is not set"
    }
}
set database $::env(SPARE_DB)
set eco_dir  $::env(ECO_DIR)
if {![file readable $database]} {
    error "eco_spares: cannot read $database"
}
file mkdir $eco_dir
file delete -force $eco_dir/patched.odb $eco_dir/patch.json

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

foreach inst [$block getInsts] {
    if {[regexp {^spare_} [$inst getName]]} {
        error "eco_spares: $database already holds spare cells ([$inst getName])"
    }
}

# ----------------------------------------------------------------------------
# Masters
# ----------------------------------------------------------------------------

set lined [concat {*}$spare_lines]
foreach {member name} $spare_members {
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        error "eco_spares: master $name of the $member spare is not in the libraries"
    }
    foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
            error "eco_spares: master $name of the $member spare matches dont_use_cells ($pattern)"
        }
    }
    if {[llength [lsearch -all -exact $lined $member]] != 1} {
        error "eco_spares: the $member spare is not in exactly one line of spare_lines"
    }
}
if {[llength $lined] != [dict size $spare_members]} {
    error "eco_spares: spare_lines names a member that spare_members lacks"
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

set points [spare_grid_points $block]
set moved  0
foreach point $points {
    if {[lindex $point 0] != [lindex $point 2] || [lindex $point 1] != [lindex $point 3]} { incr moved }
}
puts [format "eco_spares: staggered grid, %.1f um pitch, grid rows %.1f um apart, origin %s um from the core corner" \
    $spare_pitch_um $spare_step_um $spare_offset_um]
puts [format "eco_spares: %d groups, %d on the grid point, %d moved to the nearest free row area" \
    [llength $points] [expr {[llength $points] - $moved}] $moved]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Rows by their lower edge, with their orientation and free segments
set segments [spare_free_segments $block]
set orients  [dict create]
foreach row [$block getRows] {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
}
set free_rows [dict create]
foreach segment $segments {
    dict lappend free_rows [lindex $segment 1] $segment
}
set site   [[[lindex [$block getRows] 0] getSite] getWidth]
set site_x [$core xMin]

# Each line goes where the fewest held nets cross its M1 and M2 shapes, and
# then nearest its point, within a Manhattan shift of spare_shift_um of every
# cell centre (flow/spare_sites.py), since a wire across a spare must be
# routed again and the scan flop fills every M2 track of its row over 1.2 um.
set requests $eco_dir/spare_requests.txt
set sites    $eco_dir/spare_sites.txt
set base_def $eco_dir/spare_base.def
write_def $base_def
set handle [open $requests w]
puts $handle "origin $site_x"
puts $handle "site $site"
puts $handle "budget [expr {round($spare_shift_um * $dbu)}]"
puts $handle "fill $fill_cells"
foreach segment $segments {
    puts $handle "segment $segment [expr {[dict get $orients [lindex $segment 1]] eq "MX" ? "FS" : "N"}]"
}
set group 0
foreach point $points {
    lassign $point x y
    set number 0
    foreach line $spare_lines {
        puts $handle "line $group $number $x $y [lmap member $line { dict get $spare_members $member }]"
        incr number
    }
    incr group
}
close $handle
exec python3 [file join [file dirname [info script]] spare_sites.py] $requests $sites $base_def \
    $tech_lef {*}$cell_lefs {*}$macro_lefs >@ stdout 2>@ stderr
set places [dict create]
set handle [open $sites]
foreach entry [split [string trim [read $handle]] "\n"] {
    lassign $entry tag line_group line_number row_y left orient crossings shift
    if {$tag ne "line"} { error "eco_spares: unreadable line of $sites: $entry" }
    dict set places $line_group,$line_number [list $left $row_y $orient $crossings]
}
close $handle
file delete $base_def

set cells_added {}
set tie_nets    {}
set group_notes {}
set crossed     0
set group 0
foreach point $points {
    lassign $point x y grid_x grid_y

    set number 0
    foreach line $spare_lines {
        if {![dict exists $places $group,$number]} {
            error "eco_spares: spare_sites.py gave no place for line $number of group $group"
        }
        lassign [dict get $places $group,$number] left row_y orient crossings
        incr crossed $crossings
        foreach member $line {
            set name   [spare_name $group $member]
            set master [[ord::get_db] findMaster [dict get $spare_members $member]]
            set inst   [odb::dbInst_create $block $master $name]
            if {$inst eq "NULL"} {
                error "eco_spares: cannot create $name"
            }
            $inst setOrient [expr {$orient eq "FS" ? "MX" : "R0"}]
            $inst setLocation $left $row_y
            $inst setPlacementStatus PLACED
            lappend cells_added [list $name [$master getName]]
            incr left [$master getWidth]
        }
        incr number
    }

    # One tie net a group: the TIELO output and every input of the group
    set net [odb::dbNet_create $block [spare_tie_net $group]]
    if {$net eq "NULL"} {
        error "eco_spares: cannot create [spare_tie_net $group]"
    }
    $net setSigType SIGNAL
    lappend tie_nets [$net getName]
    set tie_pin [lindex $tie_low 1]
    [[$block findInst [spare_name $group tielo]] findITerm $tie_pin] connect $net
    foreach {member master_name} $spare_members {
        if {$member eq "tielo"} continue
        foreach iterm [[$block findInst [spare_name $group $member]] getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            $iterm connect $net
        }
    }

    set shift [expr {abs($x - $grid_x) + abs($y - $grid_y)}]
    lappend group_notes [list [format "g%02d" $group] $grid_x $grid_y $x $y]
    puts [format "eco_spares: g%02d at (%s, %s)%s, tie net with %d pins" $group [um $x] [um $y] \
        [expr {$shift ? " moved [um $shift] um from the grid point ([um $grid_x], [um $grid_y])" : ""}] \
        [llength [$net getITerms]]]
    incr group
}

# ----------------------------------------------------------------------------
# Supplies and dont_touch
# ----------------------------------------------------------------------------

# The floorplan's rules given again, as eco_finish.tcl gives them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies

# Set last, since odb refuses to connect a pin of a dont_touch instance
set spares {}
foreach entry $cells_added {
    set inst [$block findInst [lindex $entry 0]]
    $inst setDoNotTouch 1
    lappend spares $inst
}

# ----------------------------------------------------------------------------
# Coverage and area
# ----------------------------------------------------------------------------

# As placed here; the spare report gives the same figures after legalisation
set logic [spare_logic_cells $block]
set targets [lmap note $group_notes { lrange $note 3 4 }]
lassign [spare_farthest $logic $targets] distance cell
puts [format "eco_spares: %d logic cells, farthest from a group point %s um (Manhattan), %s" \
    [llength $logic] [um $distance] [lindex $cell 2]]
set over {}
foreach type $spare_types {
    set targets {}
    foreach inst $spares {
        if {![regexp "^spare_g\[0-9\]+_${type}(_\[0-9\])?\$" [$inst getName]]} continue
        set box [$inst getBBox]
        lappend targets [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [spare_farthest $logic $targets] distance cell
    puts [format "eco_spares: %-6s %3d spares, farthest logic cell %6s um away, %s" $type [llength $targets] \
        [um $distance] [lindex $cell 2]]
    if {$type in $spare_required && $distance > $spare_limit_um * $dbu} {
        lappend over $type
    }
}
if {[llength $over]} {
    error "eco_spares: logic cells lie beyond $spare_limit_um um of the nearest [join $over {, }] spare"
}

set cell_area  0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $size}]
    if {[regexp {^spare_g[0-9]+_} [$inst getName]]} {
        set spare_area [expr {$spare_area + $size}]
    }
}
puts [format "eco_spares: %d spare cells in %d groups, %.1f um2 of %.1f um2 standard-cell area (%.2f %%, fill left out)" \
    [llength $spares] [llength $points] $spare_area $cell_area [expr {100.0 * $spare_area / $cell_area}]]

# ----------------------------------------------------------------------------
# Patch record
# ----------------------------------------------------------------------------

# The keys that eco_place.tcl reads are cells_added and nets_changed
write_db $eco_dir/patched.odb

set groups_json {}
foreach note $group_notes {
    lassign $note name grid_x grid_y x y
    lappend groups_json [json::write object \
        name       [json::write string $name] \
        grid_point [json::write array [um $grid_x] [um $grid_y]] \
        place      [json::write array [um $x] [um $y]]]
}
set handle [open $eco_dir/patch.json w]
puts $handle [json::write object \
    cells_added   [json::write array {*}[lmap entry $cells_added {
                      json::write array [json::write string [lindex $entry 0]] [json::write string [lindex $entry 1]]
                  }]] \
    cells_removed [json::write array] \
    nets_added    [json::write array {*}[lmap name $tie_nets { json::write string $name }]] \
    nets_changed  [json::write array {*}[lmap name $tie_nets { json::write string $name }]] \
    spare_groups  [json::write array {*}$groups_json]]
close $handle
puts "eco_spares: [llength $cells_added] cells and [llength $tie_nets] tie nets written to $eco_dir"
