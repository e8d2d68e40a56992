# ============================================================================
# scan_netlist.tcl
# Netlist and scan chain map for the flush
# ============================================================================

# Run in openroad with SCAN_DB (a database) and SCAN_OUT (a folder) in the
# environment. Any fault ends the run with a message and exit code 1.

source flow/settings.tcl
source [file dirname [info script]]/spare_cells.tcl

proc give_up {message} {
    puts "scan_netlist: $message"
    exit 1
}

foreach name {SCAN_DB SCAN_OUT} {
    if {![info exists ::env($name)]} { give_up "\$$name is not set" }
}
set database $::env(SCAN_DB)
set out      $::env(SCAN_OUT)

if {[catch {read_db $database} message]} { give_up "cannot read $database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "$database holds no block" }

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

write_verilog $out/$design.v

# Taps, fillers, decaps and diodes have no model in the kit for every flavour,
# so each master without an output gets an empty module of its own name.
set physical [open $out/physical_cells.v w]
set masters  [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]]
foreach name $masters {
    set inputs  {}
    set outputs 0
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { lappend inputs [$mterm getName] } else { incr outputs }
    }
    if {$outputs} continue
    if {[llength $inputs]} {
        puts $physical "module $name ([join $inputs {, }]);\n  input [join $inputs {, }];\nendmodule"
    } else {
        puts $physical "module $name;\nendmodule"
    }
}
close $physical

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

# Each chain is walked back from scan_out[i] to scan_in[i]. Buffers and
# inverters that the flow adds are followed, and the parity counts every
# inverting stage (QN or an inverter) between the two ports.
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Spare flops belong to no chain and are left out while their output is
# open. A spare flop that drives logic must be on a chain like any other.
set spares     [spare_cells $block]
set spare_open {}
set spare_used {}
set scan_total 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    set name [$inst getName]
    if {[dict exists $spares $name]} {
        if {[dict get $spares $name] eq "open"} {
            lappend spare_open $name
            continue
        }
        lappend spare_used $name
    }
    incr scan_total
}
if {[dict size $spares]} {
    puts "scan_netlist: [dict size $spares] spare cells, spare flops left out: [llength $spare_open] (output open)"
    foreach name $spare_open { puts "  $name" }
    if {[llength $spare_used]} {
        puts "scan_netlist: spare flops counted as scan flops: [llength $spare_used] (output used)"
        foreach name $spare_used { puts "  $name" }
    }
} else {
    puts "scan_netlist: no spare cells found"
}

set lengths  {}
set parities {}
set seen     [dict create]
for {set i 0} {$i < $scan_chains} {incr i} {
    set port [$block findBTerm "$scan_out_port\[$i\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { give_up "$scan_out_port\[$i\] is missing or open" }
    set net    [$port getNet]
    set length 0
    set parity 0
    while 1 {
        set iterm [driver $net]
        if {$iterm eq "NULL"} {
            set ports [lmap bterm [$net getBTerms] {$bterm getName}]
            if {"$scan_in_port\[$i\]" in $ports} break
            give_up "chain $i ends on net [$net getName] after $length flops, without a driver"
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin  [[$iterm getMTerm] getName]
        if {[dict exists $seen [$inst getName]]} { give_up "chain $i meets [$inst getName] twice" }
        dict set seen [$inst getName] $i

        if {[$inst findITerm SI] ne "NULL"} {
            incr length
            if {$pin eq "QN"} { set parity [expr {!$parity}] }
            set next [$inst findITerm SI]
        } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
            if {[string match INV* $cell]} { set parity [expr {!$parity}] }
            set next [$inst findITerm A]
        } else {
            give_up "chain $i runs through [$inst getName] ($cell)"
        }
        set net [$next getNet]
        if {$net eq "NULL"} { give_up "chain $i is open at [$inst getName]/[[$next getMTerm] getName]" }
    }
    lappend lengths  $length
    lappend parities $parity
}

# ----------------------------------------------------------------------------
# Lengths against the stitch report
# ----------------------------------------------------------------------------

set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1} { give_up "chains are out of balance, lengths $lengths" }
set chained [tcl::mathop::+ {*}$lengths]
if {$chained != $scan_total} {
    set off {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst findITerm SI] ne "NULL" && ![dict exists $seen $name] && $name ni $spare_open} { lappend off $name }
    }
    give_up "$chained of $scan_total scan flops are on a chain, off the chains: [lrange $off 0 9]"
}

# The report of the flow that built the database, when there is one
set stitch_report [file dirname [file dirname $database]]/stitch/scan_chains.txt
if {[file exists $stitch_report]} {
    set stitched {}
    foreach line [split [exec cat $stitch_report] "\n"] {
        if {[regexp {^\s*\d+\s+(\d+)\s} $line -> flops]} { lappend stitched $flops }
    }
    if {$stitched ne $lengths} { give_up "traced lengths $lengths, stitch report $stitched" }
    puts "scan_netlist: lengths agree with $stitch_report"
} else {
    puts "scan_netlist: no stitch report beside $database, lengths from the trace alone"
}

# Chain map
set map    [open $out/scan_chains.hex w]
set report [open $out/scan_chains.txt w]
puts $report [format "%-6s %6s %7s" chain flops parity]
for {set i 0} {$i < $scan_chains} {incr i} {
    set length [lindex $lengths $i]
    set parity [lindex $parities $i]
    puts $map    [format "%04x %x" $length $parity]
    puts $report [format "%-6d %6d %7s" $i $length [expr {$parity ? "invert" : "true"}]]
}
close $map
close $report
puts [exec cat $out/scan_chains.txt]
