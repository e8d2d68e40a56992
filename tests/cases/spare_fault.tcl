# ============================================================================
# spare_fault.tcl
# A spared database made bad, for the spare report to fail on
# ============================================================================

# Run as: IN_DB=ODB OUT_DB=ODB openroad -exit tests/cases/spare_fault.tcl
# Copies a database that holds spare groups and breaks two spares: the output
# of spare_g00_inv_0 drives a new net with a buffer's input on it, and input B
# of spare_g01_nand2_1 is taken off its tie net and left open.
# scripts/spare_report.tcl must name both faults and fail.

foreach name {IN_DB OUT_DB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "spare_fault: $name is not set"
    }
}
if {![file readable $::env(IN_DB)]} {
    error "spare_fault: cannot read $::env(IN_DB)"
}

read_db $::env(IN_DB)
set block [ord::get_db_block]

set driver [$block findInst spare_g00_inv_0]
set open   [$block findInst spare_g01_nand2_1]
if {$driver eq "NULL" || $open eq "NULL"} {
    error "spare_fault: $::env(IN_DB) lacks spare_g00_inv_0 or spare_g01_nand2_1"
}

# odb refuses to connect a pin of a dont_touch instance, so the flag is
# lifted for the change and given back
set touched [dict create]
foreach inst [list $driver $open] {
    dict set touched [$inst getName] [$inst isDoNotTouch]
    $inst setDoNotTouch 0
}

# Fault 1: a spare output with a load. The buffer stands on the inverter's
# place, since only the report reads this copy.
set net [odb::dbNet_create $block fault_spare_net]
[$driver findITerm Y] connect $net
set load [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] fault_spare_load]
$load setLocation {*}[$driver getLocation]
$load setPlacementStatus PLACED
[$load findITerm A] connect $net

# Fault 2: a spare input off its tie net
[$open findITerm B] disconnect

foreach inst [list $driver $open] {
    $inst setDoNotTouch [dict get $touched [$inst getName]]
}

file mkdir [file dirname $::env(OUT_DB)]
write_db $::env(OUT_DB)
puts "spare_fault: spare_g00_inv_0/Y drives fault_spare_net into fault_spare_load/A, spare_g01_nand2_1/B is open"
