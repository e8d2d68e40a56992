# ============================================================================
# cts.tcl
# Clock tree, macro clock branch and post-tree repair
# ============================================================================

source flow/load.tcl
load_stage place
set_dont_use $dont_use_cells
set report_dir $flow_dir/cts
file mkdir $report_dir

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Tree walks
# ----------------------------------------------------------------------------

proc is_clock_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# Register and macro clock pins below a net. Walks through buffers, and through
# clock gates too when through_gates is set. The tree builder's dummy loads
# drive no net.
proc tree_sinks {net {through_gates 1}} {
    set sinks {}
    if {$net eq "NULL"} { return $sinks }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst]} {
            lappend sinks {*}[tree_sinks [[$inst findITerm Y] getNet] $through_gates]
        } elseif {[is_clock_gate $inst]} {
            if {$through_gates} {
                lappend sinks {*}[tree_sinks [[$inst findITerm GCLK] getNet] $through_gates]
            }
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

# Late arrival at SS and early arrival at FF of a set of clock pins, in ps
proc arrivals {pins side} {
    set values {}
    foreach pin $pins {
        lappend values [get_property [get_pins $pin] [expr {$side eq "late" ? "arrival_max_rise" : "arrival_min_rise"}]]
    }
    return $values
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder balances macros against the registers. Their clock pins are
# taken off the net here and get a leading branch of their own after the tree.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macro_clock_pins [$inst getName]/clk
    [$inst findITerm clk] disconnect
}

set registers {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend registers [$inst getName]/CLK }
}

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
    -sink_clustering_enable -repair_clock_nets

# The port's driver would see the wire to the root buffers in the middle of the
# die (110 ps of slew at SS), so one more buffer stands at the pin.
set clock_port [$block findBTerm clk]
set pin_box    [$clock_port getBBox]
set core       [$block getCoreArea]
set root_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y     [expr {[$core yMin] / double($dbu) + 0.27}]
set port_buffer [insert_buffer -buffer_cell [lindex $clock_buffers 0] -net clk \
    -location [list $root_x $root_y] -buffer_name clkbuf_port -net_name clk_root]
set root [[[$block findInst [get_full_name $port_buffer]] findITerm Y] getNet]

# ----------------------------------------------------------------------------
# Macro branch
# ----------------------------------------------------------------------------

# The macros are clocked from a branch of their own off the root. Each macro
# clock pin (25 fF) has a buffer of its own beside it on the channel side, and
# the long wires of the branch get repeaters.
foreach pin $macro_clock_pins {
    [$block findITerm $pin] connect $root
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set macro_buffer [get_full_name [insert_buffer -buffer_cell [lindex $clock_buffers 0] \
    -load_pins [get_pins $macro_clock_pins] -location [list $root_x [expr {$root_y + 1.08}]] \
    -buffer_name clkbuf_macro -net_name clk_macro]]

set pin_buffers {}
foreach pin $macro_clock_pins {
    set inst  [$block findInst [file dirname $pin]]
    set box   [[$block findITerm $pin] getBBox]
    set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set side  [expr {$x < ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu ? -1 : 1}]
    set cell  [insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [get_pins $pin] \
        -location [list [expr {$x + 2.5 * $side}] [expr {$y - 1.0}]] \
        -buffer_name clkbuf_macro_pin -net_name clk_macro_pin]
    lappend pin_buffers [list [get_full_name $cell] $pin]
}

# Repeaters every 40 um keep the clock-pin slew under 60 ps at SS
repair_clock_nets -max_wire_length 40
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock gate balance
# ----------------------------------------------------------------------------

# The tree builder balances the gated branches only coarsely, with BUFx12 delay
# buffers. A delay buffer that has only gated registers below it goes if some
# of them arrive late, since a gate that turns early gets delay cells later.
# A gate whose registers still arrive late moves up the tree by one buffer,
# twice at most, where the new driver stands within 40 um (a longer wire
# breaks the slew limit). A gate whose registers arrive early gets delay cells
# at its clock pin. The branches then lie within the window around the mean.
set target [mean [arrivals $registers late]]
puts [format "cts: mean register arrival %.1f ps at SS before balancing" $target]

set removed {}
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
    if {![string match delaybuf_* $inst]} continue
    set net [[$block findInst $inst] findITerm Y]
    set net [$net getNet]
    if {[llength [tree_sinks $net 0]]} continue
    set times [arrivals [tree_sinks $net] late]
    if {[llength $times] && [tcl::mathfunc::max {*}$times] > $target + $gate_window_ps} {
        remove_buffers [list $inst]
        lappend removed $inst
    }
}
estimate_parasitics -placement
puts "cts: removed [llength $removed] delay buffers ([join $removed {, }])"

set hoisted 0
for {set pass 0} {$pass < 2} {incr pass} {
    set moves {}
    foreach inst [$block getInsts] {
        if {![is_clock_gate $inst]} continue
        set gated [tree_sinks [[$inst findITerm GCLK] getNet]]
        if {![llength $gated] || [mean [arrivals $gated late]] <= $target + $gate_window_ps} continue
        set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
        set upper [[[$driver getInst] findITerm A] getNet]
        set source [$upper getFirstOutput]
        if {$source eq "NULL"} continue
        lassign [$inst getLocation] x y
        lassign [[$source getInst] getLocation] source_x source_y
        if {abs($x - $source_x) + abs($y - $source_y) > 40 * $dbu} continue
        lappend moves [list [$inst findITerm CLK] $upper]
    }
    foreach move $moves {
        lassign $move clock_pin upper
        $clock_pin disconnect
        $clock_pin connect $upper
    }
    estimate_parasitics -placement
    incr hoisted [llength $moves]
}
puts "cts: moved $hoisted late clock gates up the tree"

set added 0
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} continue
    set gated [tree_sinks [[$inst findITerm GCLK] getNet]]
    if {![llength $gated]} continue
    set name [$inst getName]
    lassign [$inst getLocation] x y
    for {set k 0} {$k < 8} {incr k} {
        if {[mean [arrivals $gated late]] >= $target - $gate_window_ps} break
        insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins $name/CLK] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clkdly_gate -net_name clkdly_gate_net
        incr added
    }
}
estimate_parasitics -placement
puts "cts: added $added delay cells ahead of clock gates"

# The free registers hang on a tree of their own below the root, which gets
# delay cells at its input until it arrives with the mean of all registers.
set free_root [$block findNet clk_regs]
set free [expr {$free_root eq "NULL" ? {} : [tree_sinks $free_root 0]}]
set added 0
if {[llength $free]} {
    set free_input [[$free_root getFirstOutput] getInst]
    lassign [$free_input getLocation] x y
    for {set k 0} {$k < 8} {incr k} {
        set offset [expr {[mean [arrivals $registers late]] - [mean [arrivals $free late]]}]
        if {$offset < $gate_window_ps / 2.0} break
        insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins [$free_input getName]/A] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clkdly_free -net_name clkdly_free_net
        estimate_parasitics -placement
        incr added
    }
}
puts "cts: added $added delay cells ahead of the free registers"

# ----------------------------------------------------------------------------
# Macro lead
# ----------------------------------------------------------------------------

# The macro clock pins are first evened out at FF. Delay cells then go ahead
# of the macro branch, or ahead of the register tree if the branch is late
# already, until the macros lead the mean register arrival by the set lead.
set latest [tcl::mathfunc::max {*}[arrivals $macro_clock_pins early]]
set added 0
foreach entry $pin_buffers {
    lassign $entry buffer pin
    lassign [[$block findInst $buffer] getLocation] x y
    for {set k 0} {$k < 8} {incr k} {
        if {[arrivals [list $pin] early] >= $latest - 4.0} break
        insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins $buffer/A] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clkdly_macro_pin -net_name clkdly_macro_pin_net
        incr added
    }
}
estimate_parasitics -placement
puts "cts: added $added delay cells ahead of the macro clock pins"

proc macro_lead {} {
    global registers macro_clock_pins
    return [expr {[mean [arrivals $registers early]] - [mean [arrivals $macro_clock_pins early]]}]
}

set register_side [lsearch -all -inline -not [lmap iterm [$root getITerms] {
    expr {[$iterm isOutputSignal] ? "" : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
}] ""]
set register_side [lsearch -all -inline -not $register_side $macro_buffer/A]
set lead_cells 0
for {set k 0} {$k < 12} {incr k} {
    set lead [macro_lead]
    if {abs($lead - $macro_lead_ps) < 6.0} break
    if {$lead > $macro_lead_ps} {
        set pins [list $macro_buffer/A]
    } else {
        set pins $register_side
    }
    set cell [get_full_name [insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins $pins] \
        -location [list $root_x [expr {$root_y + 2.16}]] -buffer_name clkdly_lead -net_name clkdly_lead_net]]
    if {$lead <= $macro_lead_ps} { set register_side [list $cell/A] }
    estimate_parasitics -placement
    incr lead_cells
}
puts [format "cts: macros lead the registers by %.1f ps at FF, %d delay cells" [macro_lead] $lead_cells]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_flow_constraints

# The flow times scan_en as a port. It changes only with the 100 MHz shift
# clock, so its setup check gets ten cycles, and hold stays at the same edge.
# The scan flush asserts the limits of doc/integration.rst, section 1.1.
set_multicycle_path -setup 10 -from [get_ports $scan_enable_port]
set_multicycle_path -hold 9 -from [get_ports $scan_enable_port]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_pct
repair_timing -hold -hold_margin $hold_margin_ps

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

# No mirroring pass. With address randomisation off, two builds whose logs
# were the same up to optimize_mirroring still mirrored 10,276 and 10,275
# cells here, so the step does not repeat.
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_constrained $report_dir/check_setup.txt
check_macros
check_supplies

report_clock_skew -setup > $report_dir/clock_skew.txt
report_clock_skew -hold >> $report_dir/clock_skew.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end > $report_dir/setup_end.txt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout capacitance slew} > $report_dir/setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -format end > $report_dir/hold_end.txt
report_checks -path_delay min -scenes ff -group_path_count 5 > $report_dir/hold_paths.txt
set macro_inputs [get_pins -of_objects [get_cells [lmap pin $macro_clock_pins {file dirname $pin}]] -filter "direction==input"]
report_checks -path_delay min -scenes ff -to $macro_inputs \
    -group_path_count 10 -endpoint_path_count 1 -format end > $report_dir/macro_hold.txt
report_checks -path_delay max -scenes ss -to [get_pins u_chan_*.u_exp2_table.u_ram/addr_in*] \
    -group_path_count 3 -endpoint_path_count 1 > $report_dir/exp2_address.txt
report_worst_slack -max > $report_dir/slack.txt
report_tns -max >> $report_dir/slack.txt
report_worst_slack -min >> $report_dir/slack.txt
report_tns -min >> $report_dir/slack.txt
puts [exec cat $report_dir/slack.txt]

write_db [stage_db cts]
