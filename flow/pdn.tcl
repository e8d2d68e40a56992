# ============================================================================
# pdn.tcl
# Power grid from the M1 rails to the M9 supply pins
# ============================================================================

source flow/load.tcl
load_stage floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $flow_dir/pdn

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

lassign $m5_strap m5_width m5_spacing m5_pitch m5_offset
lassign $m6_strap m6_width m6_spacing m6_pitch m6_offset
lassign $m8_strap m8_width m8_spacing m8_pitch m8_offset
lassign $m9_strap m9_width m9_spacing m9_pitch m9_offset

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M8 runs parallel to M6, so it is reached from M5 by a stack of one cut column
# whose M7 pad is a single track wide. The M8 straps avoid the M6 straps of
# the other net, which the stack's M6 pad would short. Cut pitches keep the
# V6 and V8 spacing of the DRC deck. Four cut rows at most keep the stack's M6
# pad under the deck's 640 nm (M6.W.2), which the full width of M8 breaks.
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -max_rows 6 -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The macros' M4 supply pins are reached from the core M5 straps over them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macros -layers {M4 M5}

file delete $flow_dir/pdn/failed_vias.txt
pdngen -failed_via_report $flow_dir/pdn/failed_vias.txt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Each M7 pad is centred on its M5 strap, and must keep the minimum spacing to
# the reserved tracks on both sides. VDD and VSS straps stand one reservation
# period apart and the pitch is a whole number of periods, so one strap
# decides for all. The M5 offset in the settings is chosen for the core origin.
set layer    [[ord::get_db_tech] findLayer $reserved_layer]
set tracks   [[$block findTrackGrid $layer] getGridX]
set period   [expr {[lindex $tracks $reserved_period] - [lindex $tracks 0]}]
set reserved [expr {[lindex $tracks $reserved_phase] % $period}]
set pad      [$layer getWidth]
set space    [$layer getSpacing]
if {round(($m5_width + $m5_spacing) * $dbu) != $period || round($m5_pitch * $dbu) % $period} {
    error "pdn: M5 straps ($m5_width + $m5_spacing, pitch $m5_pitch) do not follow the M7 reservation period"
}
set phase {}
foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
        if {$phase eq "" && ![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
            set phase [expr {(([$box xMin] + [$box xMax]) / 2 - $reserved) % $period}]
        }
    }
}
if {$phase eq "" || $phase - $pad < $space || $period - $phase - $pad < $space} {
    error "pdn: M5 strap centres lie $phase dbu past a reserved M7 track, too close for a pad"
}
puts "pdn: M5 strap centres lie [expr {$phase / double($dbu)}] um past each reserved M7 track"

# A grid that fails is kept beside the stage's database for inspection.
if {[catch {
    check_supplies
    foreach net {VDD VSS} { check_power_grid -net $net }
} message]} {
    write_db $flow_dir/pdn/$design-failed.odb
    error $message
}

write_db [stage_db pdn]
