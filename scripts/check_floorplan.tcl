# ============================================================================
# check_floorplan.tcl
# Flow settings and layout against floorplan and scan targets
# ============================================================================

# Run in openroad with CHECK_SETTINGS (flow settings), CHECK_DB (a database)
# and CHECK_STAGE (floorplan or place) in the environment. Utilization is held
# at the floorplan, scan chains once placed, the rest at both.

set failures 0
proc verdict {ok item detail} {
    global failures
    puts [format "%-4s %-24s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
    if {!$ok} { incr failures }
}

proc unreadable {what} {
    puts "FAIL cannot read $what"
    exit 2
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization 0.53
set target_aspect      1.25
set target_layers      M2-M7
set target_chains      8
set channel_range      {9.0 11.0}
set row_order          {u_rgb_even MY u_rgb_odd R0 u_vhist_even MY u_vhist_odd R0}
set table_order        {u_chan_r u_chan_g u_chan_b}
set pin_edges          {s_axis_* west m_axis_* east clk south rst_n south scan_* south status_* south}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

foreach name {CHECK_SETTINGS CHECK_DB CHECK_STAGE} {
    if {![info exists ::env($name)]} { unreadable "\$$name" }
}
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan place final}} { unreadable "stage $stage" }
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
if {[catch {source $::env(CHECK_SETTINGS)} message]} { unreadable "$::env(CHECK_SETTINGS): $message" }
foreach name {utilization aspect_ratio signal_layers reserved_layer reserved_period reserved_phase
              scan_chains scan_flop scan_in_port scan_out_port macro_row table_units halo_x halo_y} {
    if {![info exists $name]} { unreadable "$name in $::env(CHECK_SETTINGS)" }
}

verdict [expr {$utilization == $target_utilization}] settings/utilization $utilization
verdict [expr {$aspect_ratio == $target_aspect}] settings/aspect_ratio $aspect_ratio
verdict [expr {$signal_layers eq $target_layers}] settings/signal_layers $signal_layers
verdict [expr {$reserved_layer eq "M7" && $reserved_period == 3}] settings/reserved_tracks \
    "one $reserved_layer track in $reserved_period"
verdict [expr {$scan_chains == $target_chains}] settings/scan_chains $scan_chains
set units {}
foreach {unit orientation gap} $macro_row { lappend units $unit $orientation }
verdict [expr {$units eq $row_order}] settings/macro_row $units
verdict [expr {$table_units eq $table_order}] settings/table_units $table_units

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {[catch {read_db $::env(CHECK_DB)}] || [ord::get_db_block] eq "NULL"} { unreadable $::env(CHECK_DB) }
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} { return [expr {$value / double($::dbu)}] }

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set cells  0.0
set macros 0.0
set taps   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {[$master isBlock]} {
        set macros [expr {$macros + $size}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        set taps [expr {$taps + $size}]
    } else {
        set cells [expr {$cells + $size}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used      [expr {($cells + $macros) / $core_area}]
set detail    [format "%.2f%% (cells %.0f, macros %.0f, taps %.0f over %.0f um2)" \
    [expr {100 * $used}] $cells $macros $taps $core_area]
if {$stage eq "floorplan"} {
    verdict [expr {abs($used - $target_utilization) <= 0.01}] utilization $detail
} else {
    verdict [expr {$used < 0.70}] utilization "$detail, below 70% once placed"
}

set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect / $target_aspect - 1) <= 0.01}] outline/aspect \
    [format "%.4f (%.2f x %.2f um)" $aspect [um [$die dx]] [um [$die dy]]]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect / $target_aspect - 1) <= 0.01}] core/aspect [format "%.4f" $aspect]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        verdict 0 macro/$pattern "matches [llength $found] instances"
        return ""
    }
    return [lindex $found 0]
}

# North row: order, orientation, top edges flush, facing pairs and backs together
set row {}
foreach {unit orientation} $row_order {
    set inst [macro *$unit.u_ram]
    if {$inst eq ""} continue
    set box [$inst getBBox]
    verdict [expr {[$inst getOrient] eq $orientation}] row/$unit "orientation [$inst getOrient]"
    verdict [expr {[$box yMax] == [$core yMax]}] row/$unit/top "top edge [um [$box yMax]] um, core [um [$core yMax]] um"
    lappend row [list $unit [$box xMin] [$box xMax]]
}
if {[llength $row] == 4} {
    verdict [expr {[lsort -integer -index 1 $row] eq $row}] row/order "[lmap entry $row {lindex $entry 0}] from west"
    verdict [expr {[lindex $row 0 1] == [$core xMin]}] row/west_edge "u_rgb_even at [um [lindex $row 0 1]] um"
    foreach {west east} {0 1 2 3} {
        set channel [um [expr {[lindex $row $east 1] - [lindex $row $west 2]}]]
        verdict [expr {$channel >= [lindex $channel_range 0] && $channel <= [lindex $channel_range 1]}] \
            row/channel_$west$east [format "%.3f um between facing pins" $channel]
    }
    verdict [expr {[lindex $row 1 2] == [lindex $row 2 1]}] row/backs "u_rgb_odd and u_vhist_even abut"
}

# East column: flush east, pins west, north half, two tables a unit in order
set column {}
foreach unit $table_order {
    foreach table {log2 exp2} {
        set inst [macro *$unit.u_${table}_table.u_ram]
        if {$inst eq ""} continue
        set box [$inst getBBox]
        set name $unit/$table
        verdict [expr {[$inst getOrient] eq "R0"}] column/$name "orientation [$inst getOrient]"
        verdict [expr {[$box xMax] == [$core xMax]}] column/$name/east "east edge [um [$box xMax]] um"
        verdict [expr {2 * [$box yMin] >= [$core yMin] + [$core yMax]}] column/$name/north "bottom [um [$box yMin]] um"
        lappend column [list $name [$box yMin] [$box yMax]]
    }
}
verdict [expr {[lsort -integer -decreasing -index 1 $column] eq $column}] column/order \
    "[lmap entry $column {lindex $entry 0}] from north"

# Keep-outs: no row and no cell within the halo of a macro
set rows_in 0
set cells_in 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
    set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
    set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
    set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} { incr rows_in }
    }
    set keep($inst) [list $x0 $y0 $x1 $y1]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set b [$inst getBBox]
    foreach {macro area} [array get keep] {
        lassign $area x0 y0 x1 y1
        if {[$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < $y1 && [$b yMax] > $y0} { incr cells_in }
    }
}
verdict [expr {$rows_in == 0}] keepout/rows "$rows_in row(s) inside a macro keep-out of $halo_x x $halo_y um"
verdict [expr {$cells_in == 0}] keepout/cells "$cells_in cell(s) inside a macro keep-out"
verdict [expr {[llength [$block getBlockages]] > 0}] keepout/blockages "[llength [$block getBlockages]] placement blockage(s)"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

foreach {pattern edge} $pin_edges {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        incr count
        set pins [$bterm getBPins]
        if {![llength $pins]} { lappend wrong [$bterm getName]; continue }
        set b [[lindex $pins 0] getBBox]
        set side [expr {[$b xMin] <= [$die xMin] ? "west" : [$b xMax] >= [$die xMax] ? "east"
                        : [$b yMin] <= [$die yMin] ? "south" : [$b yMax] >= [$die yMax] ? "north" : "inside"}]
        if {$side ne $edge} { lappend wrong "[$bterm getName] ($side)" }
    }
    verdict [expr {$count > 0 && ![llength $wrong]}] pins/$pattern \
        "$count on the $edge edge[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 3]" : ""}]"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech   [ord::get_db_tech]
set layer  [$tech findLayer $reserved_layer]
set grid   [$block findTrackGrid $layer]
set tracks [expr {$grid eq "NULL" ? {} : [$grid getGridX]}]
set covered {}
foreach obstruction [$block getObstructions] {
    set b [$obstruction getBBox]
    if {[$b getTechLayer] ne $layer || [$b yMin] > [$die yMin] || [$b yMax] < [$die yMax]} continue
    lappend covered [expr {([$b xMin] + [$b xMax]) / 2}]
}
set covered [lsort -integer -unique $covered]
set expected {}
for {set k $reserved_phase} {$k < [llength $tracks]} {incr k $reserved_period} { lappend expected [lindex $tracks $k] }
verdict [expr {[llength $tracks] && $covered eq $expected}] routing/reserved_tracks \
    "[llength $covered] full-height $reserved_layer obstructions for [llength $expected] reserved of [llength $tracks] tracks"

# Supply shapes on M7 keep the track spacing to every reserved track
set pitch  [expr {[llength $tracks] > 1 ? [lindex $tracks 1] - [lindex $tracks 0] : 1}]
set near 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            foreach x $expected {
                if {[$box xMin] < $x + $pitch && [$box xMax] > $x - $pitch} { incr near; break }
            }
        }
    }
}
verdict [expr {$near == 0}] routing/reserved_clear "$near supply shape(s) on $reserved_layer within a track of a reserved track"

# No signal wire above M7
set top [[$tech findLayer [lindex [split $target_layers -] 1]] getRoutingLevel]
set high 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    for {set index 0} {$index < [$wire length]} {incr index} {
        set opcode [expr {[$wire getOpcode $index] & 0x0f}]
        if {$opcode in {0 1 13}} {
            set level [[odb::dbTechLayer_getTechLayer $tech [$wire getData $index]] getRoutingLevel]
        } elseif {$opcode == 8} {
            set level [[[odb::dbTechVia_getTechVia $tech [$wire getData $index]] getTopLayer] getRoutingLevel]
        } elseif {$opcode == 7} {
            set level [[[odb::dbVia_getVia $block [$wire getData $index]] getTopLayer] getRoutingLevel]
        } else {
            continue
        }
        if {$level > $top} { incr high; break }
    }
}
verdict [expr {$high == 0}] routing/top_layer "$high signal net(s) above [lindex [split $target_layers -] 1]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file dirname [info script]]/spare_cells.tcl

# A chain runs from scan_in[i] through SI and QN of each scan flop to
# scan_out[i]. Buffers that placement adds on the way are followed.
proc next_flops {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match $::scan_family $cell]} {
            lappend found $inst
        } elseif {[regexp {^(BUF|HB)} $cell] && ![$iterm isOutputSignal]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[next_flops [$out getNet]] }
            }
        }
    }
    return $found
}

proc reaches_port {net port} {
    if {[lsearch -exact [lmap b [$net getBTerms] {$b getName}] $port] >= 0} { return 1 }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![$iterm isOutputSignal]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} { return 1 }
            }
        }
    }
    return 0
}

# Placement may resize a scan flop or change its flavour, so every SDFH counts.
# Spare flops are on no chain and are left out while their output is open.
set scan_family [regsub {x[0-9].*$} $scan_flop {*}]
if {$stage in {place final}} {
    set spares     [spare_cells $block]
    set spare_open {}
    set total 0
    foreach inst [$block getInsts] {
        if {![string match $scan_family [[$inst getMaster] getName]]} continue
        if {[dict exists $spares [$inst getName]] && [dict get $spares [$inst getName]] eq "open"} {
            lappend spare_open [$inst getName]
            continue
        }
        incr total
    }
    if {[dict size $spares]} {
        puts [format "%-4s %-24s %s" note chain/spares \
            "spare flops left out: [llength $spare_open] (output open) of [dict size $spares] spare cells, [lrange $spare_open 0 9]"]
    } else {
        puts [format "%-4s %-24s %s" note chain/spares "no spare cells found"]
    }
    set lengths {}
    set seen [dict create]
    for {set i 0} {$i < $scan_chains} {incr i} {
        set port [$block findBTerm "$scan_in_port\[$i\]"]
        set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        set length 0
        set fault ""
        while {$net ne "NULL"} {
            if {[reaches_port $net "$scan_out_port\[$i\]"]} break
            set next [next_flops $net]
            if {[llength $next] != 1} { set fault "[llength $next] scan loads after $length flops"; break }
            set flop [lindex $next 0]
            if {[dict exists $seen $flop]} { set fault "loops at [$flop getName]"; break }
            dict set seen $flop $i
            incr length
            set net [[$flop findITerm QN] getNet]
        }
        if {$net eq "NULL" && $fault eq ""} { set fault "ends open after $length flops" }
        verdict [expr {$fault eq ""}] chain/$i "$length flops[expr {$fault ne "" ? ", $fault" : ""}]"
        lappend lengths $length
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    verdict [expr {$spread <= 1}] chain/balance "lengths $lengths"
    set off {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match $scan_family [[$inst getMaster] getName]] && ![dict exists $seen $inst]
            && $name ni $spare_open} {
            lappend off $name
        }
    }
    verdict [expr {[dict size $seen] == $total}] chain/coverage \
        "[dict size $seen] of $total scan flops on a chain[expr {[llength $off] ? ", off: [lrange $off 0 9]" : ""}]"
} else {
    puts "note chains are stitched after global placement and checked at the place stage"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failure(s) in $::env(CHECK_DB)"
    exit 1
}
puts "check_floorplan: $::env(CHECK_DB) meets the floorplan and scan targets"
