# ============================================================================
# eco.tcl
# Incremental timing ECO on the routed block, final views
# ============================================================================

source flow/load.tcl
set ::clock_tree_built 1
load_stage route
set_dont_use $dont_use_cells

set report_dir $flow_dir/final
file mkdir $report_dir

# The flow times scan_en as a port. It changes only with the 100 MHz shift
# clock, so its setup check gets ten cycles, and hold stays at the same edge.
# The scan flush asserts the limits of doc/integration.rst, section 1.1.
set_multicycle_path -setup 10 -from [get_ports $scan_enable_port]
set_multicycle_path -hold 9 -from [get_ports $scan_enable_port]

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

# The routing stage's extraction is read back, since extracting here would drop
# the router's patches from the database that is written below.
read_spef $flow_dir/route/$design.spef
set setup_before [sta::worst_slack_cmd max]
set hold_before  [sta::worst_slack_cmd min]
puts [format "eco: routed database, worst setup %.1f ps, worst hold %.1f ps" \
    [expr {$setup_before * 1e12}] [expr {$hold_before * 1e12}]]

# ----------------------------------------------------------------------------
# Flavour swaps
# ----------------------------------------------------------------------------

# A hold miss is first taken up without new metal. Each data cell of the path
# takes the slowest flavour of the same footprint (RVT), whose layout differs
# only in its implant, so the routing stays as it is. A swap that costs setup
# below zero is taken back.
proc slower {master} {
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour]} { return "" }
    set slow ${base}_ASAP7_75t_R
    return [expr {[[ord::get_db] findMaster $slow] eq "NULL" ? "" : $slow}]
}

# Hold is taken up to half the flow's margin by swaps alone, since a block's
# hold reads a few ps worse once the SoC times it flat. Buffers and new metal
# are added only for a miss, because the router then reworks the whole die:
# with four buffers it was left with 837 M1 and M2 spacing markers after three
# passes.
set hold_target_ps [expr {$hold_margin_ps / 2.0}]
set swapped {}
if {$hold_before * 1e12 < $hold_target_ps} {

    # Paths are read in full before the first swap, since a swap leaves the
    # path objects of the search stale.
    set candidates {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_target_ps] {
        foreach point [lrange [get_property $path points] 0 end-1] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set inst [get_cells -quiet -of_objects $pin]
            if {$inst eq ""} continue
            set name [get_full_name $inst]
            if {$name ni $candidates} { lappend candidates $name }
        }
    }

    foreach name $candidates {
        set inst [get_cells $name]
        set master [get_property [get_lib_cells -of_objects $inst] name]
        if {[regexp {^(SDF|DFF|ICG)} $master]} continue
        set slow [slower $master]
        if {$slow eq ""} continue
        replace_cell $inst $slow
        if {[sta::worst_slack_cmd max] < 0} {
            replace_cell $inst $master
        } else {
            lappend swapped $name
        }
    }
    set hold_before [sta::worst_slack_cmd min]
}
puts [format "eco: %d cells swapped to RVT (%s), worst hold now %.1f ps" [llength $swapped] \
    [join $swapped {, }] [expr {$hold_before * 1e12}]]

# ----------------------------------------------------------------------------
# Port nets
# ----------------------------------------------------------------------------

# OpenRCX names an internal node of a net that carries a bus port's name as
# PORT[N]:K, which the SPEF reader takes for a pin and drops (STA-1652), so the
# coupling of those nets is lost. Each such output net is renamed.
set renamed 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT"} continue
    if {[string first "\[" [$net getName]] < 0} continue
    $net rename [string map {\[ _ \] ""} [$net getName]]_port
    incr renamed
}
puts "eco: $renamed output port nets renamed"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# What swaps leave is repaired with buffers. Cells that stay as they are are
# locked through legalization, so that only new and resized cells move. The
# nets whose pins changed or moved are not routed here: a detailed route of
# the die from this database reworks wires that were clean (875 M1 and M2
# spacing markers after its first pass for one hold buffer and two nets) and
# then stopped on a pin of an untouched net without an access point
# (DRT-1231). They go to the held-wire route of the ECO stages instead
# (flow/eco_route.sh, then flow/eco_finish.tcl), with every other wire held.
set repair_dir $report_dir/repair
file delete -force $repair_dir
set changed_nets {}
if {$setup_before < 0 || $hold_before < 0} {
    set pins_before   [net_pins]
    set places_before [cell_places]

    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_pct
    repair_timing -hold -hold_margin $hold_target_ps

    set unlocked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places_before $name]} continue
        if {[lindex [dict get $places_before $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unlocked $inst
        }
    }
    detailed_placement
    foreach inst $unlocked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    set pins_after   [net_pins]
    set places_after [cell_places]
    set added {}
    set moved {}
    dict for {name place} $places_after {
        if {![dict exists $places_before $name]} {
            lappend added $name
            lappend moved $name
        } elseif {[dict get $places_before $name] ne $place} {
            lappend moved $name
        }
    }
    dict for {name pins} $pins_after {
        set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
        if {!$touched} {
            foreach pin $pins {
                if {[file dirname $pin] in $moved} { set touched 1; break }
            }
        }
        if {$touched} { lappend changed_nets $name }
    }
    # The repair's undo of a tried move drops the wire of a net it touched,
    # though its pins stay (scan_in[0] in one build), so every net with pins
    # and no wire is routed again too
    set unwired 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL" || [$net getName] in $changed_nets} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend changed_nets [$net getName]
        incr unwired
    }
    puts "eco: $unwired nets whose pins did not change lost their wire in the repair"
    if {[llength $changed_nets] == 0} {
        error "eco: the repair changed no net, yet timing was missed"
    }
    foreach name $changed_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [llength $added] cells added, [llength $moved] added, resized or moved, [llength $changed_nets] nets to route again"

    # The repaired cells, by name, for the timing report of the finish; a
    # resize alone names the resized cells
    set report_cells [expr {[llength $added] ? $added : $moved}]
    file mkdir $repair_dir
    write_def $repair_dir/placed.def
    set handle [open $repair_dir/changed_nets.txt w]
    foreach name $changed_nets { puts $handle $name }
    close $handle
    set handle [open $repair_dir/cells.txt w]
    foreach name $report_cells { puts $handle $name }
    close $handle
    puts "eco: placed.def, changed_nets.txt and cells.txt written to $repair_dir for the held-wire route"
    exit 0
}
puts "eco: no violation left, so no buffer is added and no net is routed again"
check_supplies

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# Written before any extraction, which drops the router's patches
write_db [stage_db final]
write_def $report_dir/$design.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $report_dir/$design.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/$design.spef
read_spef $report_dir/$design.spef
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end > $report_dir/setup_end.txt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout capacitance slew} > $report_dir/setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -format end > $report_dir/hold_end.txt
report_worst_slack -max > $report_dir/slack.txt
report_tns -max >> $report_dir/slack.txt
report_worst_slack -min >> $report_dir/slack.txt
report_tns -min >> $report_dir/slack.txt
puts [exec cat $report_dir/slack.txt]
