# ============================================================================
# integration_tables.tcl
# Integration tables from the final database and views
# ============================================================================

# Run in openroad with TABLES_DB (the final database) and TABLES_VIEWS (the
# folder of make views). With CORNER set, the run times that corner alone and
# writes its figures beside the views. Without it, the run also needs
# TABLES_SIGNOFF (the sign-off run of the same database) and TABLES_OUT, and
# writes the tables from the figures of all three corners.

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads

proc give_up {message} {
    puts "integration_tables: $message"
    exit 1
}

proc read_text {path} {
    if {[catch {open $path} handle]} { give_up "cannot read $path" }
    set text [read $handle]
    close $handle
    return $text
}

foreach name {TABLES_DB TABLES_VIEWS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "\$$name is not set" }
}
set database  $::env(TABLES_DB)
set view_dir  $::env(TABLES_VIEWS)
set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set table_corners {ss tt ff}
if {$corner ne "" && $corner ni $table_corners} { give_up "unknown corner $corner" }
if {![file readable $database]} { give_up "cannot read $database" }

# ============================================================================
# Timing of one corner
# ============================================================================

if {$corner ne ""} {
    set spef $view_dir/$design.spef
    if {![file readable $spef]} { give_up "cannot read $spef" }

    suppress_message STA 1111
    suppress_message STA 1140
    suppress_message STA 1212
    define_corners $corner
    foreach lib [concat [cell_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
    read_db $database
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    read_spef $spef
    set ::clock_tree_built 1

    # ------------------------------------------------------------------------
    # Macro paths, as signed off
    # ------------------------------------------------------------------------

    read_constraints constraints/${design}_func.sdc
    set macro_inputs  {}
    set macro_outputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            set direction [get_property $pin direction]
            if {$direction eq "input" && ![get_property $pin is_clock]} {
                lappend macro_inputs $pin
            } elseif {$direction eq "output"} {
                lappend macro_outputs $pin
            }
        }
    }
    if {![llength $macro_inputs] || ![llength $macro_outputs]} { give_up "$database has no macro pins" }

    set figures {}
    foreach {key delay option pins point} [list \
        setup_in  max -to      $macro_inputs  endpoint \
        setup_out max -through $macro_outputs startpoint \
        hold_in   min -to      $macro_inputs  endpoint] {
        set path [lindex [find_timing_paths -path_delay $delay $option $pins] 0]
        if {$path eq ""} { give_up "no $delay path $option the macro pins at $corner" }
        lappend figures $key [format "%.1f %s" [get_property $path slack] \
            [get_full_name [get_property $path $point]]]
    }

    # ------------------------------------------------------------------------
    # Mean clock arrival from the pin
    # ------------------------------------------------------------------------

    # The Liberty models count their clock tree paths from the clk pin, so the
    # mean is taken as in the model run, without the SDC's driving cell on clk.
    sta::clear_sta
    read_spef $spef
    set sdc $view_dir/${design}_func.sdc
    if {[regsub -all -line {^set_driving_cell .* \[get_ports \{clk\}\]\n} [read_text $sdc] {} trimmed] != 1} {
        give_up "$sdc has no single driving cell on clk"
    }
    set handle [file tempfile model_sdc ${design}_tables.sdc]
    puts -nonewline $handle $trimmed
    close $handle
    read_constraints $model_sdc
    file delete $model_sdc
    lappend figures mean_arrival [format "%.1f" [mean_clock_arrival clk $corner]]

    set out $view_dir/integration_$corner.txt
    set handle [open $out w]
    foreach {key value} $figures {
        puts $handle "$key $value"
    }
    close $handle
    puts [read_text $out]
    exit 0
}

# ============================================================================
# Tables
# ============================================================================

foreach name {TABLES_SIGNOFF TABLES_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "\$$name is not set" }
}
set signoff_dir $::env(TABLES_SIGNOFF)
set out         $::env(TABLES_OUT)

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
proc um {value} { return [format "%.3f" [expr {$value / double($::units)}]] }

# A simple reStructuredText table between begin and end markers, which the
# notes include by name
proc table {name header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set k 0
        foreach cell $row {
            lset widths $k [expr {max([lindex $widths $k], [string length $cell])}]
            incr k
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list ".. begin $name" "" $rule]
    foreach row [concat [list $header] $rows] {
        set cells {}
        foreach cell $row width $widths { lappend cells [format "%-*s" $width $cell] }
        lappend lines [string trimright [join $cells "  "]]
        if {$row eq $header} { lappend lines $rule }
    }
    lappend lines $rule "" ".. end $name" ""
    return [join $lines \n]
}

proc grouped {value} {
    return [regsub -all {(\d)(?=(\d{3})+(?!\d))} $value {\1,}]
}

set tables {}

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------

# Neighbouring pins of one bus on one edge and layer form one row.
set edges {west {} east {} south {} north {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} { give_up "port $name has no pin" }
    set box   [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set edge  [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east"
                     : [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : ""}]
    if {$edge eq ""} { give_up "port $name is not on an edge" }
    set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2.0 : ([$box xMin] + [$box xMax]) / 2.0}]
    if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        set bus $name
        set bit ""
    }
    dict lappend edges $edge [list $along $bus $bit $layer]
}

proc bits {indices} {
    set indices [lsort -integer -decreasing $indices]
    set ranges {}
    set high [lindex $indices 0]
    set low  $high
    foreach index [lrange $indices 1 end] {
        if {$index == $low - 1} {
            set low $index
        } else {
            lappend ranges [expr {$high == $low ? $high : "$high:$low"}]
            set high $index
            set low  $index
        }
    }
    lappend ranges [expr {$high == $low ? $high : "$high:$low"}]
    return "\[[join $ranges ,]\]"
}

set rows {}
dict for {edge pins} $edges {
    set run {}
    foreach pin [concat [lsort -real -index 0 $pins] [list {0 {} {} {}}]] {
        lassign $pin along bus bit layer
        set first [lindex $run 0]
        if {[llength $run] && ([lindex $first 1] ne $bus || [lindex $first 2] eq "" || $bit eq ""
                               || [lindex $first 3] ne $layer)} {
            lassign $first start name
            set stop [lindex $run end 0]
            set indices [lmap item $run {lindex $item 2}]
            set label [expr {[lindex $first 2] eq "" ? $name : "$name[bits $indices]"}]
            set axis  [expr {$edge in {west east} ? "y" : "x"}]
            set range [expr {$start == $stop ? "$axis = [um $start]" : "$axis = [um $start] to [um $stop]"}]
            lappend rows [list "``$label``" $edge [lindex $first 3] [llength $run] $range]
            set run {}
        }
        if {$bus ne ""} { lappend run $pin }
    }
}
dict set tables pins [table pins {ports edge layer pins {centres (um)}} $rows]

# ----------------------------------------------------------------------------
# Reserved M7 tracks
# ----------------------------------------------------------------------------

# The open tracks are read back from the abstract's M7 obstructions and held
# against the database's track grid.
set lef  $view_dir/$design.lef
set text [read_text $lef]
set obs  {}
set obs_layer ""
foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set obs_layer "-"
    } elseif {$obs_layer ne "" && [regexp {^\s*END\s*$} $line]} {
        set obs_layer ""
    } elseif {$obs_layer ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> obs_layer]} {
        dict set obs $obs_layer {}
    } elseif {$obs_layer ne "" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
        dict lappend obs $obs_layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
    }
}

set m7     [$tech findLayer $reserved_layer]
set grid   [$block findTrackGrid $m7]
set tracks [expr {$grid eq "NULL" ? {} : [$grid getGridX]}]
if {![dict exists $obs $reserved_layer] || ![llength $tracks]} {
    give_up "$lef has no $reserved_layer obstruction or the database no $reserved_layer tracks"
}
set strips [lsort -integer -index 0 [dict get $obs $reserved_layer]]
set gaps {}
for {set k 1} {$k < [llength $strips]} {incr k} {
    set left  [lindex $strips [expr {$k - 1}] 2]
    set right [lindex $strips $k 0]
    if {$right > $left} { lappend gaps [list $left $right] }
}
set open {}
foreach gap $gaps {
    lassign $gap left right
    set k [lsearch -sorted -integer -bisect $tracks $left]
    set centres {}
    foreach x [lrange $tracks [expr {max($k, 0)}] [expr {$k + 2}]] {
        if {$x > $left && $x < $right} { lappend centres $x }
    }
    if {[llength $centres] != 1} {
        give_up "$lef leaves [llength $centres] tracks open between [um $left] and [um $right] um"
    }
    lappend open [lindex $centres 0]
}
if {[llength $open] < 2} { give_up "$lef leaves [llength $open] $reserved_layer tracks open" }
set period [expr {[lindex $open 1] - [lindex $open 0]}]
for {set k 1} {$k < [llength $open]} {incr k} {
    if {[lindex $open $k] - [lindex $open [expr {$k - 1}]] != $period} {
        give_up "the open $reserved_layer tracks of $lef are not evenly spaced at [um [lindex $open $k]] um"
    }
}
set clear [lsort -unique [lmap gap $gaps {expr {[lindex $gap 1] - [lindex $gap 0]}}]]
if {[llength $clear] != 1} { give_up "the gaps in $reserved_layer of $lef differ in width: $clear" }

set rows [list \
    [list layer $reserved_layer] \
    [list direction [expr {[$m7 getDirection] eq "VERTICAL" ? "vertical (north to south)" : "horizontal"}]] \
    [list "first reserved track" "x = [um [lindex $open 0]] um"] \
    [list period "[um $period] um ([expr {$period / [$m7 getPitch]}] tracks)"] \
    [list "track width" "[um [$m7 getWidth]] um"] \
    [list "open width around a track" "[um $clear] um, over the whole die height"] \
    [list "reserved tracks" "[grouped [llength $open]] of [grouped [llength $tracks]]"]]
dict set tables reserved_tracks [table reserved_tracks {item value} $rows]

# Routing over the block by layer, from the obstructions of the abstract and
# the block's own wires
set used {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set item  [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $item]} {
                set shape [$item cget -shape]
                if {![$shape isVia]} { dict set used [[$shape getTechLayer] getName] signals 1 }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { dict set used [[$box getTechLayer] getName] supplies 1 }
        }
    }
}

set rows {}
set full [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    if {$name eq $reserved_layer} {
        set crossing "the reserved tracks alone"
    } elseif {[dict exists $obs $name] && [dict get $obs $name] eq [list $full]} {
        set crossing "nothing"
    } elseif {![dict exists $obs $name]} {
        continue
    } else {
        give_up "$lef leaves part of $name open"
    }
    set kinds [expr {[dict exists $used $name] ? [dict keys [dict get $used $name]] : {}}]
    set use   [expr {[llength $kinds] ? [join [lsort $kinds] " and "] : "pins and cells"}]
    if {[llength $rows] && [lrange [lindex $rows end] 1 end] eq [list $crossing $use]} {
        lset rows end 0 "[lindex [lindex $rows end 0] 0] to $name"
    } else {
        lappend rows [list $name $crossing $use]
    }
}
dict set tables crossing [table crossing {layers {SoC routing over the block} {block's own routing}} $rows]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

proc arc_value {text arc} {
    set pattern [string map [list ARC $arc] {timing_type : ARC;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)}]
    if {![regexp $pattern $text -> value]} {
        return ""
    }
    return $value
}

proc corner_figures {corner} {
    set path $::view_dir/integration_$corner.txt
    set figures {}
    foreach line [split [string trim [read_text $path]] \n] {
        dict set figures [lindex $line 0] [lrange $line 1 end]
    }
    foreach key {setup_in setup_out hold_in mean_arrival} {
        if {![dict exists $figures $key]} { give_up "$path has no $key" }
    }
    return $figures
}

set rows {}
foreach corner $table_corners {
    set lib $view_dir/${design}_$corner.lib
    set text [read_text $lib]
    if {![regexp {\n    pin\("clk"\) \{(.*?)\n    \}} $text -> clock_pin]} { give_up "$lib has no clk pin" }
    set low  [arc_value $clock_pin min_clock_tree_path]
    set high [arc_value $clock_pin max_clock_tree_path]
    if {$low eq "" || $high eq ""} { give_up "$lib has no clock tree path arcs on clk" }
    set mean [dict get [corner_figures $corner] mean_arrival]
    if {$mean < $low || $mean > $high} {
        give_up "the mean arrival $mean ps at $corner lies outside the clock tree paths of $lib"
    }
    lappend rows [list [string toupper $corner] [format "%.1f" $low] [format "%.1f" $high] [format "%.1f" $mean]]
}
dict set tables clock [table clock {corner {min path (ps)} {max path (ps)} {latency to balance (ps)}} $rows]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is walked back from scan_out[i] to scan_in[i] through the
# buffers and inverters that the flow added.
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc pin_x {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { give_up "no pin $name" }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
}

set rows {}
set chained 0
for {set i 0} {$i < $scan_chains} {incr i} {
    set port [$block findBTerm "$scan_out_port\[$i\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { give_up "$scan_out_port\[$i\] is missing or open" }
    set net   [$port getNet]
    set flops {}
    while 1 {
        set iterm [driver $net]
        if {$iterm eq "NULL"} {
            if {"$scan_in_port\[$i\]" in [lmap bterm [$net getBTerms] {$bterm getName}]} break
            give_up "chain $i ends on net [$net getName] without a driver"
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[$inst findITerm SI] ne "NULL"} {
            lappend flops [string map {\\ ""} [$inst getName]]
            set next [$inst findITerm SI]
        } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
            set next [$inst findITerm A]
        } else {
            give_up "chain $i runs through [$inst getName] ($cell)"
        }
        set net [$next getNet]
        if {$net eq "NULL" || [llength $flops] > 100000} { give_up "chain $i is open or loops at [$inst getName]" }
    }
    if {![llength $flops]} { give_up "chain $i holds no flop" }
    incr chained [llength $flops]
    lappend rows [list $i "x = [pin_x $scan_in_port\[$i\]]" "x = [pin_x $scan_out_port\[$i\]]" \
        [grouped [llength $flops]] "``[lindex $flops end]``" "``[lindex $flops 0]``"]
}
set scan_total 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} { incr scan_total }
}
if {$chained != $scan_total} { give_up "$chained of $scan_total scan flops are on a chain" }
dict set tables scan [table scan {chain {scan_in[i]} {scan_out[i]} flops {first flop} {last flop}} $rows]

# ----------------------------------------------------------------------------
# Figures on the macros' typical views
# ----------------------------------------------------------------------------

# Power and drop are taken from the sign-off run, which must have read this
# database.
set report $signoff_dir/report.json
set json   [read_text $report]
set hash   [lindex [exec sha256sum $database] 0]
if {![regexp "\"\[^\"\]*/final/$design.odb\": \"$hash\"" $json]} {
    give_up "$report is not of $database (sha256 [string range $hash 0 11])"
}
foreach key {power_mw macro_power_mw} {
    if {![regexp "\"$key\": (\[0-9.eE+-\]+)," $json -> $key]} { give_up "$report gives no $key" }
}
if {![regexp {"text": "([0-9.]+ mW) on the run ([^,]+), mode (\w+), corner (\w+)"} $json -> - run mode power_corner]} {
    give_up "$report gives no power run"
}

set ss [corner_figures ss]
set ff [corner_figures ff]
set rows {}
foreach {label figures key} [list \
    "setup slack into a macro, SS"    $ss setup_in \
    "setup slack from a macro, SS"    $ss setup_out \
    "hold slack into a macro, FF"     $ff hold_in] {
    lassign [dict get $figures $key] slack pin
    lappend rows [list $label [format "%+.1f ps" $slack] "``$pin``"]
}
lappend rows [list "power of the ten macros, $power_corner" [format "%.1f mW" $macro_power_mw] \
    [format "of %.1f mW for the block, run %s" $power_mw $run]]
foreach rail {VDD VSS} {
    if {![regexp "\"name\": \"drop/$rail\",\\s*\"status\": \"\\w+\",\\s*\"text\": \"(\[0-9.\]+) % \[^,\]*, (\[0-9.\]+ mV) at (\\S+)" \
            $json -> percent volts where]} {
        give_up "$report gives no drop on $rail"
    }
    lappend rows [list "static drop, $rail" [format "%.2f%%" $percent] "$volts at ``$where``"]
}
dict set tables estimates [table estimates {figure estimate where} $rows]

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set commit [exec git rev-parse --short HEAD]
set lines [list \
    ".. Generated by scripts/integration_tables.tcl (make integration-tables), do not edit." \
    ".. Database $database (sha256 [string range $hash 0 11]), sign-off run $signoff_dir, commit $commit." \
    ""]
foreach name {pins reserved_tracks crossing clock scan estimates} {
    lappend lines [dict get $tables $name]
}
set handle [open $out.new w]
puts -nonewline $handle [join $lines \n]
close $handle
file rename -force $out.new $out
puts "integration_tables: $out, [dict size $tables] tables"
