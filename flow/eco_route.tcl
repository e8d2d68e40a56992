# ============================================================================
# eco_route.tcl
# Routing of an ECO's changed nets with every other net held
# ============================================================================

# Run as: ECO_DIR=DIR openroad -no_init -no_splash -threads N -exit flow/eco_route.tcl
# A plain incremental detailed route reworks the whole die, so each net that
# is not in changed_nets.txt is made a special net of its own shapes, which
# the routers leave alone.

# load.tcl sets the thread count from THREADS, so -threads is passed on to it
if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) [ord::thread_count]
}
source flow/load.tcl

if {![info exists ::env(ECO_DIR)]} {
    error "eco_route: ECO_DIR is not set"
}
set eco_dir      $::env(ECO_DIR)
set placed_def   $eco_dir/placed.def
set changed_list $eco_dir/changed_nets.txt
set scratch_def  $eco_dir/held_routed.def
set drc_report   $eco_dir/drc.rpt
foreach input [list $placed_def $changed_list] {
    if {![file readable $input]} { error "eco_route: $input is missing" }
}
file delete -force $eco_dir/routed.def $eco_dir/route_report.txt $drc_report $scratch_def \
    $eco_dir/routed_nets.txt

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The DEF is read rather than the database: with the held-wire method a
# run started from the .odb crashes in the router.
read_views
read_def $placed_def
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# The clock is defined so that a changed clock net takes the clock layers
read_flow_constraints

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

set handle [open $changed_list]
set requested [split [read $handle] "\n"]
close $handle

set changed {}
foreach name $requested {
    set name [string trim $name]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco_route: net $name of changed_nets.txt is not in placed.def"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "eco_route: net $name is a special or supply net"
    }
    if {[lsearch -exact $changed $net] < 0} { lappend changed $net }
}

# A held wire that blocks a new pin (a short the router cannot clear, or
# DRT-1231) is released by listing its net too. Its wiring is routed again.
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        puts "eco_route: [$net getName] is listed but wired in placed.def, so it is routed again"
        odb::dbWire_destroy $wire
    }
}
if {![llength $changed]} {
    error "eco_route: changed_nets.txt names no net"
}
puts "eco_route: [llength $changed] changed nets to route"

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

# Layer of the wire at a given opcode index, found as odb's getPrevPoint does
proc wire_layer {wire index} {
    global tech block
    while {$index >= 0} {
        set opcode [$wire getOpcode $index]
        set data   [$wire getData $index]
        switch [expr {$opcode & 0x0f}] {
            0 - 1 - 13 { return [odb::dbTechLayer_getTechLayer $tech $data] }
            2 { set index $data; continue }
            7 - 8 {
                if {($opcode & 0x0f) == 7} {
                    set via [odb::dbVia_getVia $block $data]
                } else {
                    set via [odb::dbTechVia_getTechVia $tech $data]
                }
                return [expr {$opcode & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
            }
        }
        incr index -1
    }
    error "eco_route: no layer ahead of opcode $index of [[$wire getNet] getName]"
}

# Segments and vias come from odb's path iterator. It skips the router's
# patches (RECT), so those are read from the opcodes: a rectangle relative to
# the point before it, as four operands.
set paths     [odb::dbWirePathItr]
set path      [odb::dbWirePath]
set step      [odb::dbWirePathShape]
set held_nets 0
set held_boxes 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed $net] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
        $net setSpecial
        continue
    }

    set swire [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set point [$step cget -point]
                odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr held_boxes
        }
    }

    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 0x0f) != 14} continue
        lassign [$wire getCoord $index] x y
        set offsets [$wire getData $index]
        for {set k 1} {$k <= 3} {incr k} {
            if {([$wire getOpcode [expr {$index + $k}]] & 0x0f) != 11} {
                error "eco_route: unreadable patch in the wire of [$net getName]"
            }
            lappend offsets [$wire getData [expr {$index + $k}]]
        }
        lassign $offsets x1 y1 x2 y2
        odb::dbSBox_create $swire [wire_layer $wire [expr {$index - 1}]] \
            [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
            [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}] NONE
        incr held_boxes
        incr index 3
    }

    odb::dbWire_destroy $wire
    $net setSpecial
    incr held_nets
}
puts "eco_route: $held_nets nets held as $held_boxes special shapes"

# The router keeps the 20 nm corner-to-corner rule of M2 and M3 to
# obstructions but not to special wires, so the held shapes on those layers
# near the changed nets are copied as obstructions as well.
set area {}
foreach net $changed {
    set pins [$net getTermBBox]
    set corners [list [$pins xMin] [$pins yMin] [$pins xMax] [$pins yMax]]
    if {$area eq ""} {
        set area $corners
    } else {
        set area [list [expr {min([lindex $area 0], [lindex $corners 0])}] \
                       [expr {min([lindex $area 1], [lindex $corners 1])}] \
                       [expr {max([lindex $area 2], [lindex $corners 2])}] \
                       [expr {max([lindex $area 3], [lindex $corners 3])}]]
    }
}
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
lassign $area area_x1 area_y1 area_x2 area_y2
set copied 0
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni {M2 M3}} continue
            if {[$box xMax] < $area_x1 - $margin || [$box xMin] > $area_x2 + $margin} continue
            if {[$box yMax] < $area_y1 - $margin || [$box yMin] > $area_y2 + $margin} continue
            odb::dbObstruction_create $block [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr copied
        }
    }
}
puts "eco_route: $copied held shapes on M2 and M3 copied as obstructions"

# A net left without wiring would stay open, so the patch must list it
if {[llength $unrouted]} {
    foreach name [lrange $unrouted 0 19] { puts "eco_route: $name has pins but no wiring" }
    error "eco_route: [llength $unrouted] unlisted net(s) without wiring"
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

global_route -congestion_report_file $eco_dir/congestion.rpt -verbose
# A later round may draw another seed, so that the router does not repeat a
# route that met a held wire
set seed_args {}
if {[info exists ::env(ECO_SEED)] && $::env(ECO_SEED) ne ""} {
    set seed_args [list -or_seed $::env(ECO_SEED)]
}
# A round stops after 20 iterations, or ECO_ROUTE_ITER. A marker that the
# router cannot clear with the wires around it held then passes to the next
# round, which releases the nets of the marker, where 64 iterations on the
# spare tie nets kept the same 15 markers for over an hour, and 20 on the
# tie nets with the crossing nets kept 5 from the 5th iteration on.
set end_iter 20
if {[info exists ::env(ECO_ROUTE_ITER)] && $::env(ECO_ROUTE_ITER) ne ""} {
    set end_iter $::env(ECO_ROUTE_ITER)
    if {![string is integer -strict $end_iter] || $end_iter < 1} {
        error "eco_route: ECO_ROUTE_ITER must be a positive integer, not $end_iter"
    }
}
detailed_route -droute_end_iter $end_iter -output_drc $drc_report -verbose 1 {*}$seed_args

set open {}
foreach net $changed {
    if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
}
if {[llength $open]} {
    error "eco_route: [llength $open] changed net(s) left unrouted: [join $open {, }]"
}

write_def $scratch_def

# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------

set names_file $eco_dir/routed_nets.txt
set handle [open $names_file w]
foreach net $changed { puts $handle [$net getName] }
close $handle

exec python3 [file join [file dirname [info script]] eco_splice.py] \
    --placed $placed_def --routed $scratch_def --nets $names_file \
    --drc $drc_report --output $eco_dir/routed.def --report $eco_dir/route_report.txt \
    >@ stdout 2>@ stderr
