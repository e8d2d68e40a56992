# ============================================================================
# views.tcl
# Hand-off abstract, constraints and Liberty of the final block
# ============================================================================

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads

set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "$flow_dir/final"}]
set view_dir  [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$flow_dir/views"}]
set final_db  $final_dir/$design.odb
set spef      $final_dir/$design.spef
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
foreach input [list $final_db $spef] {
    if {![file readable $input]} {
        error "views: cannot read $input"
    }
}
if {$corner ne "" && ![dict exists $corner_tag $corner]} {
    error "views: unknown corner $corner"
}
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

# A Liberty run holds its own corner alone. With several corners loaded,
# write_timing_model gives every corner's view the slowest clock-to-output.
# The constraint run loads the flow's corners, so the port budgets refer to
# the same register as in the flow.
set run_corners [expr {$corner eq "" ? $corners : [list $corner]}]

suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
define_corners {*}$run_corners
foreach name $run_corners {
    foreach lib [concat [cell_libs $name] $macro_libs] {
        read_liberty -corner $name $lib
    }
}
read_db $final_db

# Final extraction
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_spef $spef
set ::clock_tree_built 1

set block [ord::get_db_block]
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set signal_ports [lsort [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
}]]

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

if {$corner eq ""} {

    # ------------------------------------------------------------------------
    # LEF abstract
    # ------------------------------------------------------------------------

    # Every occupied layer, M1 to M9, becomes one obstruction over the whole
    # block, and M7 is then opened at the reserved tracks. The SoC routes
    # nothing else over the block and meets the supplies on M9.
    set lef $view_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # The south pins are centred on the die edge and reach 0.1 um below it.
    # The obstructions are cut back to the die, so that they stay inside SIZE.
    set units [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
        expr {$value / double($units)}
    }] die_x0 die_y0 die_x1 die_y1
    set lines {}
    set in_obs 0
    foreach line [split [read_text $lef] \n] {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
        if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
        if {$in_obs && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
            set line [format "%s%.10g %.10g %.10g %.10g%s" $head [expr {max($x0, $die_x0)}] \
                [expr {max($y0, $die_y0)}] [expr {min($x1, $die_x1)}] [expr {min($y1, $die_y1)}] $tail]
        }
        lappend lines $line
    }
    write_text $lef [join $lines \n]

    # ------------------------------------------------------------------------
    # Reserved M7 tracks
    # ------------------------------------------------------------------------

    # The M7 obstruction is cut into strips between the reserved tracks. Each
    # strip ends one minimum spacing plus half a track width from a reserved
    # centre, so that a minimum-width SoC wire on the track is legal against
    # it. VIEWS_M7_OBS=block keeps the single obstruction and none drops it.
    # Both are bad inputs for the check below and are never handed off.
    set m7_mode [expr {[info exists ::env(VIEWS_M7_OBS)] ? $::env(VIEWS_M7_OBS) : "strips"}]
    if {$m7_mode ni {strips block none}} {
        error "views: VIEWS_M7_OBS is $m7_mode, not strips, block or none"
    }
    set m7       [[ord::get_db_tech] findLayer $reserved_layer]
    set grid     [$block findTrackGrid $m7]
    set tracks   [expr {$grid eq "NULL" ? {} : [$grid getGridX]}]
    set reach    [expr {[$m7 getSpacing] + [$m7 getWidth] / 2}]
    set reserved {}
    for {set k $reserved_phase} {$k < [llength $tracks]} {incr k $reserved_period} {
        lappend reserved [lindex $tracks $k]
    }
    if {![llength $reserved]} {
        error "views: the database has no $reserved_layer tracks to reserve"
    }

    set strips {}
    set x [$die xMin]
    foreach centre $reserved {
        if {$centre - $reach > $x} {
            lappend strips [list $x [expr {$centre - $reach}]]
        }
        set x [expr {$centre + $reach}]
    }
    if {$x < [$die xMax]} {
        lappend strips [list $x [$die xMax]]
    }

    set lines {}
    set obs_layer ""
    foreach line [split [read_text $lef] \n] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set obs_layer "-"
        } elseif {$obs_layer ne "" && [regexp {^\s*END\s*$} $line]} {
            set obs_layer ""
        } elseif {$obs_layer ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> obs_layer]} {
            if {$obs_layer eq $reserved_layer && $m7_mode ne "block"} {
                if {$m7_mode eq "strips"} {
                    lappend lines $line
                    foreach strip $strips {
                        lassign $strip x0 x1
                        lappend lines [format "     RECT  %.10g %.10g %.10g %.10g ;" [expr {$x0 / double($units)}] \
                            $die_y0 [expr {$x1 / double($units)}] $die_y1]
                    }
                }
                continue
            }
        } elseif {$obs_layer eq $reserved_layer && $m7_mode ne "block" && [regexp {^\s*RECT\s} $line]} {
            continue
        }
        lappend lines $line
    }
    write_text $lef [join $lines \n]

    # Size and pins held against the database
    set text [read_text $lef]
    if {![regexp -line {^\s*SIZE (\S+) BY (\S+) ;} $text -> width height]
        || abs($width - ($die_x1 - $die_x0)) > 1e-3 || abs($height - ($die_y1 - $die_y0)) > 1e-3} {
        error "views: $lef does not give the die size"
    }
    set lef_pins [lsort [lmap {match name} [regexp -all -inline -line {^  PIN (\S+)$} $text] {set name}]]
    if {$lef_pins ne $ports} {
        error "views: the pins of $lef differ from the block's [llength $ports] ports"
    }
    foreach supply {VDD VSS} {
        if {![regexp "\n  PIN $supply\n(.*?)\n  END $supply\n" $text -> body]
            || ![regexp "LAYER $supply_pin_layer ;" $body]} {
            error "views: $lef has no $supply pin on $supply_pin_layer"
        }
    }
    puts "views: $lef, $width by $height um, [llength $lef_pins] pins"

    # M7 obstructions of the abstract, in database units
    set obs {}
    set obs_layer ""
    foreach line [split $text \n] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set obs_layer "-"
        } elseif {$obs_layer ne "" && [regexp {^\s*END\s*$} $line]} {
            set obs_layer ""
        } elseif {$obs_layer ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> obs_layer]} {
            continue
        } elseif {$obs_layer eq $reserved_layer && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
            lappend obs [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
        }
    }
    set obs    [lsort -integer -index 0 $obs]
    set starts [lmap rect $obs {lindex $rect 0}]

    # Every reserved track and its spacing on either side stay open
    set covered {}
    foreach centre $reserved {
        foreach rect $obs {
            lassign $rect x0 y0 x1 y1
            if {$x0 < $centre + $reach && $x1 > $centre - $reach && $y0 < [$die yMax] && $y1 > [$die yMin]} {
                lappend covered $centre
                break
            }
        }
    }

    # M7 shapes of the block's own wires, vias and supply stacks
    proc m7_parts {via x y} {
        global m7 via_parts
        if {![info exists via_parts($via)]} {
            set via_parts($via) {}
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] eq $m7} {
                    lappend via_parts($via) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        return [lmap box $via_parts($via) {
            lassign $box x0 y0 x1 y1
            list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        }]
    }

    set shapes {}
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
                    if {[$shape isVia]} {
                        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                        lappend shapes {*}[m7_parts $via {*}[$shape getViaXY]]
                    } elseif {[$shape getTechLayer] eq $m7} {
                        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    lappend shapes {*}[m7_parts $via {*}[$box getViaXY]]
                } elseif {[$box getTechLayer] eq $m7} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    # Every such shape lies inside one M7 obstruction
    set outside {}
    foreach shape $shapes {
        lassign $shape sx0 sy0 sx1 sy1
        set nearest [lsearch -sorted -integer -bisect $starts $sx0]
        set inside 0
        foreach rect [concat [list [lindex $obs $nearest]] $obs] {
            if {$rect eq ""} continue
            lassign $rect x0 y0 x1 y1
            if {$x0 <= $sx0 && $sx1 <= $x1 && $y0 <= $sy0 && $sy1 <= $y1} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend outside $shape
        }
    }

    puts "views: $reserved_layer of $lef is open at [expr {[llength $reserved] - [llength $covered]}] of\
        [llength $reserved] reserved tracks ([llength $tracks] in all), [llength $obs] obstruction rectangles"
    puts "views: [expr {[llength $shapes] - [llength $outside]}] of [llength $shapes] block shapes on\
        $reserved_layer lie inside them"
    if {![llength $shapes]} {
        error "views: the database has no $reserved_layer shapes to hold against $lef"
    }
    if {[llength $covered]} {
        error "views: $lef covers [llength $covered] reserved $reserved_layer tracks or their spacing,\
            first at x = [format %.3f [expr {[lindex $covered 0] / double($units)}]] um"
    }
    if {[llength $outside]} {
        lassign [lindex $outside 0] x0 y0
        error "views: [llength $outside] block shapes on $reserved_layer lie outside the obstructions of $lef,\
            first at ([format %.3f [expr {$x0 / double($units)}]], [format %.3f [expr {$y0 / double($units)}]]) um"
    }

    # ------------------------------------------------------------------------
    # Constraints by mode
    # ------------------------------------------------------------------------

    # OpenSTA holds one constraint set a run, so the timer is cleared
    # between the modes. The clear drops the parasitics, which are read again
    # because the port budgets refer to the mean clock arrival.
    foreach mode {func shift} {
        if {$mode ne "func"} {
            sta::clear_sta
            read_spef $spef
        }
        read_constraints constraints/${design}_$mode.sdc
        write_sdc -no_timestamp $view_dir/${design}_$mode.sdc
        puts "views: $view_dir/${design}_$mode.sdc"
    }

} else {

    # ------------------------------------------------------------------------
    # Liberty timing model
    # ------------------------------------------------------------------------

    # write_timing_model counts the clock port's driving cell into every arc,
    # so the functional SDC is read back without the clock's set_driving_cell.
    set sdc $view_dir/${design}_func.sdc
    if {![file readable $sdc]} {
        error "views: cannot read $sdc, which the run without CORNER writes"
    }
    set removed [regsub -all -line {^set_driving_cell .* \[get_ports \{clk\}\]\n} [read_text $sdc] {} trimmed]
    if {$removed != 1} {
        error "views: $sdc holds $removed driving cells on clk, not one"
    }
    set handle [file tempfile model_sdc ${design}_model.sdc]
    puts -nonewline $handle $trimmed
    close $handle
    read_constraints $model_sdc
    file delete $model_sdc

    # The model times scan_en as a port, as the flow does, so that scan_en and
    # scan_in keep their setup and hold arcs for the SoC's shift mode.
    unset_case_analysis [get_ports $scan_enable_port]

    # Nothing is timed ahead of the model. write_timing_model takes the output
    # arrivals of an earlier update as they are, with the SDC's port loads and
    # derates in them, and adds its own load table on top.
    set lib $view_dir/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $lib

    # The model gives the supplies as plain input pins. They are rewritten as
    # pg_pins at the corner's voltage, as in the macros' Liberty, so that they
    # agree with the LEF supply pins and are never timed as inputs.
    set text [read_text $lib]
    if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
        error "views: $lib gives no nominal voltage"
    }
    set maps {}
    foreach bterm [$block getBTerms] {
        set type [$bterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set name [$bterm getName]
        set level [expr {$type eq "POWER" ? $voltage : 0}]
        set role  [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
        set pin_pattern "\n    pin\\(\"$name\"\\) \\{\n\[^\}\]*\\}"
        set pg_pin "\n    pg_pin ($name) {\n      pg_type : $role;\n      voltage_name : \"$name\";\n    }"
        if {[regsub $pin_pattern $text $pg_pin text] != 1} {
            error "views: $lib has no pin $name to make a supply"
        }
        append maps "  voltage_map ($name, $level);\n"
    }
    regsub -line {^(\s*nom_voltage\s*:.*\n)} $text "\\1$maps" text
    write_text $lib $text

    # Pins and arcs held against the database, and the file read back
    set lib_pins [lsort [lmap {match name} [regexp -all -inline {\spin\("([^"]+)"\)} $text] {set name}]]
    set pg_pins  [lsort [lmap {match name} [regexp -all -inline {\spg_pin \((\S+)\)} $text] {set name}]]
    if {$lib_pins ne $signal_ports} {
        error "views: the pins of $lib differ from the block's [llength $signal_ports] signal ports"
    }
    if {[lsort [concat $lib_pins $pg_pins]] ne $ports} {
        error "views: the supply pins of $lib differ from the block's"
    }
    foreach arc {rising_edge setup_rising hold_rising max_clock_tree_path} {
        if {![regexp "timing_type : $arc;" $text]} {
            error "views: $lib has no $arc arc"
        }
    }
    read_liberty $lib
    puts "views: $lib, [llength $lib_pins] signal pins, supplies [join $pg_pins {, }] at $voltage V"
}
