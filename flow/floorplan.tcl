# ============================================================================
# floorplan.tcl
# Outline, macros, keep-outs, pins, reserved tracks and taps
# ============================================================================

source flow/load.tcl
load_stage scan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
    } else {
        set cell_area [expr {$cell_area + $size}]
    }
}

# The core height is a whole number of 2.16 um steps (8 rows, 45 M4 tracks), so
# that macros flush with its top edge have their M4 pins on track. The width is
# a whole number of 0.432 um steps (8 sites, 9 M5 tracks). The margins keep
# the outline at the core's aspect ratio.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height    [expr {round(sqrt($core_area / $aspect_ratio) / 2.16) * 2.16}]
set width     [expr {round($height * $aspect_ratio / 0.432) * 0.432}]
set margin_x  [expr {$margin_y * $aspect_ratio}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

set die     [$block getDieArea]
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Reserved M7 tracks
# ----------------------------------------------------------------------------

# Every third M7 track carries the SoC's buses over the block. Each is covered
# by an obstruction of the track's own width over the whole die, which both
# routers and pdngen honour.
set layer  [[ord::get_db_tech] findLayer $reserved_layer]
set half   [expr {[$layer getWidth] / 2}]
set tracks [[$block findTrackGrid $layer] getGridX]
for {set k $reserved_phase} {$k < [llength $tracks]} {incr k $reserved_period} {
    set x [lindex $tracks $k]
    odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# North row, top edges on the core edge
set x $core_x0
foreach {unit orientation gap} $macro_row {
    set inst   [find_macro *$unit.u_ram]
    set master [$inst getMaster]
    set x      [expr {$x + $gap}]
    set y      [expr {$core_y1 - [$master getHeight] / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set x      [expr {$x + [$master getWidth] / double($dbu)}]
}
set row_bottom $y

# East column from the north-east corner down, pins facing west. Each channel
# unit's pair of tables stands apart from the next, so that their supply
# current spreads over the grid of the north half.
set pair_top $core_y1
set pairs {}
foreach unit $table_units {
    set y $pair_top
    foreach table {log2 exp2} {
        set inst   [find_macro *$unit.u_${table}_table.u_ram]
        set master [$inst getMaster]
        set x      [expr {round($core_x1 * $dbu - [$master getWidth]) / double($dbu)}]
        set y      [expr {$y - [$master getHeight] / double($dbu)}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
        set y      [expr {$y - $table_gap}]
    }
    lappend pairs [list [expr {$y + $table_gap}] $pair_top]
    set pair_top [expr {$pair_top - $table_pair_pitch}]
}
set column_west   $x
set column_bottom [lindex $pairs end 0]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
check_macros

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows are cut around each macro by the keep-outs, which leave the pin edges
# free for access vias and keep cells off the macro sides. The gap inside a
# table pair is too short for taps, so each pair is blocked whole.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
foreach pair $pairs {
    lassign $pair bottom top
    create_blockage -region [list [expr {$column_west - $halo_x}] [expr {$bottom - $halo_y}] $core_x1 [expr {min($top + $halo_y, $core_y1)}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}

# The scan pins sit under the strip of the chain that each one serves, and the
# clock in the middle of the south edge.
set pin_size {0.024 0.2}
set step [expr {($core_x1 - $core_x0) / $scan_chains}]
for {set i 0} {$i < $scan_chains} {incr i} {
    set x [expr {$core_x0 + ($i + 0.5) * $step}]
    place_pin -pin_name "$scan_in_port\[$i\]"  -layer $pin_layer_v -location [list [expr {$x - 1.0}] 0] -pin_size $pin_size
    place_pin -pin_name "$scan_out_port\[$i\]" -layer $pin_layer_v -location [list [expr {$x + 1.0}] 0] -pin_size $pin_size
}
place_pin -pin_name clk -layer $pin_layer_v -location [list [expr {($core_x0 + $core_x1) / 2}] 0] -pin_size $pin_size

set_io_pin_constraint -pin_names [port_names $pins_west]  -region left:$core_y0-[expr {$row_bottom - $halo_y}]
set_io_pin_constraint -pin_names [port_names $pins_east]  -region right:$core_y0-[expr {$column_bottom - $halo_y}]
set_io_pin_constraint -pin_names [port_names $pins_south] -region bottom:*
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

# tapcell can leave short rows beside macros without a tap. Such a row gets
# one every tap distance from its west end.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tapped [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        lassign [$inst getLocation] tx ty
        dict lappend tapped $ty $tx
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach tx [dict get $tapped [$box yMin]] {
            if {$tx >= [$box xMin] && $tx < [$box xMax]} { set found 1 }
        }
    }
    if {$found} continue
    for {set tx [$box xMin]} {$tx < [$box xMax]} {incr tx [expr {round($tap_distance * $dbu)}]} {
        set tap [odb::dbInst_create $block $tap_master TAP_SHORT_ROW_$added]
        $tap setOrient [$row getOrient]
        $tap setLocation [expr {min($tx, [$box xMax] - [$tap_master getWidth])}] [$box yMin]
        $tap setPlacementStatus LOCKED
        incr added
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set core_size [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set handle [open $flow_dir/floorplan/floorplan.txt w]
puts $handle [format "%-22s %10.1f" cell_area_um2 $cell_area]
puts $handle [format "%-22s %10.1f" macro_area_um2 $macro_area]
puts $handle [format "%-22s %10.1f" core_area_um2 $core_size]
puts $handle [format "%-22s %10.2f" core_width_um [expr {$core_x1 - $core_x0}]]
puts $handle [format "%-22s %10.2f" core_height_um [expr {$core_y1 - $core_y0}]]
puts $handle [format "%-22s %10.2f" die_width_um [expr {[$die dx] / double($dbu)}]]
puts $handle [format "%-22s %10.2f" die_height_um [expr {[$die dy] / double($dbu)}]]
puts $handle [format "%-22s %10.2f" utilization_pct [expr {100 * ($cell_area + $macro_area) / $core_size}]]
puts $handle [format "%-22s %10d" short_row_taps $added]
close $handle
puts [exec cat $flow_dir/floorplan/floorplan.txt]

write_db [stage_db floorplan]
