# ============================================================================
# spares.tcl
# Spare cell groups: contents, grid and distances
# ============================================================================

# Sourced after settings.tcl by flow/eco_spares.tcl, which adds the groups,
# and by scripts/spare_report.tcl, which checks them, so that both hold the
# same groups, grid and metric.

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

# Member of a group by type, and its master. The x1 LVT cells are the
# smallest sizes that dont_use_cells leaves, and the flop is the scan
# stage's, so a spare flop can join a chain.
set spare_members [list \
    nand2_0 NAND2x1_ASAP7_75t_L \
    nand2_1 NAND2x1_ASAP7_75t_L \
    nor2_0  NOR2x1_ASAP7_75t_L \
    nor2_1  NOR2x1_ASAP7_75t_L \
    inv_0   INVx1_ASAP7_75t_L \
    inv_1   INVx1_ASAP7_75t_L \
    aoi22   AOI22x1_ASAP7_75t_L \
    oai22   OAI22x1_ASAP7_75t_L \
    ao22    AO22x1_ASAP7_75t_L \
    xor2    XOR2x1_ASAP7_75t_L \
    flop    $scan_flop \
    tielo   [lindex $tie_low 0]]

# Spare types as the report counts them, and those that must lie within the
# distance limit of every logic cell
set spare_types    {nand2 nor2 inv aoi22 oai22 ao22 xor2 flop}
set spare_required {nand2 nor2 inv flop}

# A group's cells stand in short lines, one a row, the first line in the row
# of the grid point and the next ones in the nearest free rows. The types that
# the limit binds come first, so they sit closest to the point.
set spare_lines {
    {nand2_0 inv_0 nor2_0}
    {flop tielo}
    {nand2_1 inv_1 nor2_1}
    {aoi22 oai22}
    {ao22 xor2}
}

proc spare_name {group member} {
    return [format "spare_g%02d_%s" $group $member]
}

proc spare_tie_net {group} {
    return [format "spare_g%02d_tie" $group]
}

# ----------------------------------------------------------------------------
# Grid and metric
# ----------------------------------------------------------------------------

# Distances are Manhattan, as routing runs, between cell centres in um. A
# staggered grid is the densest that covers the plane to a Manhattan radius:
# points 34 um apart along a grid row, grid rows 17 um apart, every other row
# shifted by 17 um, so that each point's diamond of radius 17 um meets its
# neighbours'. The 3 um left to the 20 um limit take in a cell's place in its
# group and the legaliser's move.
set spare_limit_um  20.0
set spare_radius_um 17.0
set spare_pitch_um  34.0
set spare_step_um   17.0

# Largest Manhattan shift of a spare cell's centre from its group's point,
# within those 3 um, over which flow/spare_sites.py looks for a place that
# no held wire crosses
set spare_shift_um  2.5

# Origin of the grid from the core's south-west corner. Of the offsets in
# eighths of the pitch, this one covers the free row area with the fewest
# groups (52) and none added outside the grid; with the grid on the corner
# it takes 54, four of them added.
set spare_offset_um {17.0 6.375}

# Free row area: each row less the placement blockages and the macros with
# their keep-outs, as {x0 y0 x1 y1} in database units
proc spare_free_segments {block} {
    global halo_x halo_y
    set dbu [$block getDbUnitsPerMicron]
    set cuts {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set keep_x [expr {round($halo_x * $dbu)}]
    set keep_y [expr {round($halo_y * $dbu)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend cuts [list [expr {[$box xMin] - $keep_x}] [expr {[$box yMin] - $keep_y}] \
                           [expr {[$box xMax] + $keep_x}] [expr {[$box yMax] + $keep_y}]]
    }

    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y0 [$box yMin]
        set y1 [$box yMax]
        set spans [list [list [$box xMin] [$box xMax]]]
        foreach cut $cuts {
            lassign $cut cx0 cy0 cx1 cy1
            if {$cy0 >= $y1 || $cy1 <= $y0} continue
            set kept {}
            foreach span $spans {
                lassign $span x0 x1
                if {$x1 <= $cx0 || $x0 >= $cx1} {
                    lappend kept $span
                    continue
                }
                if {$x0 < $cx0} { lappend kept [list $x0 $cx0] }
                if {$x1 > $cx1} { lappend kept [list $cx1 $x1] }
            }
            set spans $kept
        }
        foreach span $spans {
            lappend segments [list [lindex $span 0] $y0 [lindex $span 1] $y1]
        }
    }
    return $segments
}

# Half the width of a group's widest line, in database units
proc spare_half_width {} {
    global spare_lines spare_members
    set widest 0
    foreach line $spare_lines {
        set width 0
        foreach member $line {
            set master [[ord::get_db] findMaster [dict get $spare_members $member]]
            incr width [$master getWidth]
        }
        set widest [expr {max($widest, $width)}]
    }
    return [expr {$widest / 2}]
}

# Nearest place for a group at or around a point: the point itself if it lies
# in free row area with room for a line, else the nearest such place. Returns
# {distance x y} in database units.
proc spare_nearest_free {segments x y half} {
    set best {}
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        if {$x1 - $x0 < 2 * $half} continue
        set px [expr {min(max($x, $x0 + $half), $x1 - $half)}]
        set py [expr {$y >= $y0 && $y < $y1 ? $y : ($y0 + $y1) / 2}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
            if {$distance == 0} break
        }
    }
    return $best
}

# Grid points of the spare groups, south-west first and row by row, as
# {x y grid_x grid_y} in database units: the place of the group and the grid
# point it stands for. The grid runs one pitch past the core on every side.
# A point that misses the free row area is moved to the nearest free place
# and kept only if it covers free row area that no point kept before it
# covers; the points that move least are tried first. Every free row point,
# sampled each row and every micron, must end within the radius.
proc spare_grid_points {block} {
    global spare_pitch_um spare_step_um spare_offset_um spare_radius_um
    set dbu      [$block getDbUnitsPerMicron]
    set core     [$block getCoreArea]
    set pitch    [expr {round($spare_pitch_um * $dbu)}]
    set step     [expr {round($spare_step_um * $dbu)}]
    set radius   [expr {round($spare_radius_um * $dbu)}]
    set half     [spare_half_width]
    set segments [spare_free_segments $block]

    # Lattice
    lassign $spare_offset_um offset_x offset_y
    set origin_x [expr {[$core xMin] + round($offset_x * $dbu)}]
    set origin_y [expr {[$core yMin] + round($offset_y * $dbu)}]
    set on_row {}
    set off_row {}
    set j [expr {-(($origin_y - [$core yMin] + $step) / $step)}]
    for {} {$origin_y + $j * $step <= [$core yMax] + $step} {incr j} {
        set y [expr {$origin_y + $j * $step}]
        set row_x [expr {$origin_x + ($j % 2 ? $step : 0)}]
        set i [expr {-(($row_x - [$core xMin] + $pitch) / $pitch)}]
        for {} {$row_x + $i * $pitch <= [$core xMax] + $pitch} {incr i} {
            set x [expr {$row_x + $i * $pitch}]
            set place [spare_nearest_free $segments $x $y $half]
            if {[lindex $place 0] == 0} {
                lappend on_row [list $x $y $x $y grid]
            } else {
                lappend off_row [list [lindex $place 0] [lindex $place 1] [lindex $place 2] $x $y]
            }
        }
    }

    # Free row area, sampled
    set samples {}
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        set y [expr {($y0 + $y1) / 2}]
        for {set x [expr {$x0 + $dbu / 2}]} {$x < $x1} {incr x $dbu} { lappend samples [list $x $y] }
        lappend samples [list $x1 $y]
    }

    set uncovered {}
    foreach sample $samples {
        lassign $sample sx sy
        set covered 0
        foreach point $on_row {
            if {abs([lindex $point 0] - $sx) + abs([lindex $point 1] - $sy) <= $radius} {
                set covered 1
                break
            }
        }
        if {!$covered} { lappend uncovered $sample }
    }

    set points $on_row
    foreach entry [lsort -integer -index 0 $off_row] {
        lassign $entry distance x y grid_x grid_y
        set left {}
        foreach sample $uncovered {
            if {abs($x - [lindex $sample 0]) + abs($y - [lindex $sample 1]) > $radius} {
                lappend left $sample
            }
        }
        if {[llength $left] < [llength $uncovered]} {
            lappend points [list $x $y $grid_x $grid_y moved]
            set uncovered $left
        }
    }

    # A free row point that is still out of reach gets a group of its own at
    # the nearest place with room for a line
    while {[llength $uncovered] && [llength $points] <= 100} {
        lassign [lindex $uncovered 0] sample_x sample_y
        lassign [spare_nearest_free $segments $sample_x $sample_y $half] distance x y
        lappend points [list $x $y $sample_x $sample_y added]
        set left {}
        foreach sample $uncovered {
            if {abs($x - [lindex $sample 0]) + abs($y - [lindex $sample 1]) > $radius} {
                lappend left $sample
            }
        }
        if {[llength $left] == [llength $uncovered]} break
        set uncovered $left
    }
    if {[llength $uncovered]} {
        lassign [lindex $uncovered 0] x y
        error [format "spares: %d free row points lie beyond %.1f um of every group, the first at (%.3f, %.3f)" \
            [llength $uncovered] $spare_radius_um [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    if {[llength $points] > 100} {
        error "spares: [llength $points] groups do not fit two-digit names"
    }
    return [lsort -integer -index 1 [lsort -integer -index 0 $points]]
}

# Largest Manhattan distance from any of the points to the nearest target,
# as {distance point target}. A point stops its search at a target no
# farther than the largest distance found so far, since it cannot raise it.
proc spare_farthest {points targets} {
    set worst [list -1 {} {}]
    set reach -1
    foreach point $points {
        lassign $point px py
        set nearest {}
        set distance {}
        foreach target $targets {
            set d [expr {abs([lindex $target 0] - $px) + abs([lindex $target 1] - $py)}]
            if {$distance eq "" || $d < $distance} {
                set distance $d
                set nearest $target
            }
            if {$d <= $reach} break
        }
        if {$distance ne "" && $distance > $reach} {
            set reach $distance
            set worst [list $distance $point $nearest]
        }
    }
    return $worst
}

# Logic cells as {x y name} at their centres in database units: every
# standard cell but fill, taps, antenna cells and spares
proc spare_logic_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
        if {[regexp {^spare_g[0-9]+_} [$inst getName]]} continue
        set box [$inst getBBox]
        lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [$inst getName]]
    }
    return $cells
}
