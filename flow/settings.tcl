# ============================================================================
# settings.tcl
# Flow settings of prase_ltm by stage
# ============================================================================

set design           prase_ltm
set platform_dir     $::env(FLOW_HOME)/platforms/asap7
set flow_dir         [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set threads          [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first flavour gives the flops, clock gates, clock buffers and ties.
set vt_flavours      {L R SL}
set corners          {ss ff}
set corner_tag       {ss SS ff FF tt TT}
set macro_masters    {fakeram7_256x256 fakeram_256x128 fakeram7_64x28}

proc cell_libs {corner} {
    global platform_dir vt_flavours corner_tag
    set tag [dict get $corner_tag $corner]
    set libs {}
    foreach vt $vt_flavours {
        foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                       OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                       SEQ_%sVT_%s_nldm_220123.lib} {
            lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
        }
    }
    return $libs
}

set macro_libs       [lmap m $macro_masters {string cat $platform_dir/lib/NLDM/$m.lib}]
set tech_lef         $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs        [lmap vt $vt_flavours {string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set macro_lefs       [lmap m $macro_masters {string cat $platform_dir/lef/$m.lef}]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set synth_corner     ss
set synth_period_ps  1000
set tie_high         {TIEHIx1_ASAP7_75t_L H}
set tie_low          {TIELOx1_ASAP7_75t_L L}
set port_buffer      {BUFx2_ASAP7_75t_L A Y}
set abc_driver       BUFx2_ASAP7_75t_L
set abc_load_ff      3.9

# DFFHQx4 has no scan twin, and the scan stage swaps DFFHQN alone.
set synth_dont_use   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set plain_flop       DFFHQNx1_ASAP7_75t_L
set scan_flop        SDFHx1_ASAP7_75t_L
set scan_chains      8
set scan_enable_port scan_en
set scan_in_port     scan_in
set scan_out_port    scan_out

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site             asap7sc7p5t
set utilization      0.53
set aspect_ratio     1.25
set margin_y         2.16
set tap_cell         TAPCELL_ASAP7_75t_L
set tap_distance     25

# North macro row from west to east: unit, orientation, gap ahead in um
set macro_row {
    u_rgb_even    MY  0.0
    u_rgb_odd     R0  10.044
    u_vhist_even  MY  0.0
    u_vhist_odd   R0  10.044
}

# East table column from north to south, two tables a channel unit, the pairs
# 28.08 um apart so that the last ends in the north half
set table_units      {u_chan_r u_chan_g u_chan_b}
set table_gap        0.96
set table_pair_pitch 28.08

# Keep-outs in um, across the pin edge and along the macro
set halo_x           1.08
set halo_y           0.54

# Pins by edge, as name patterns
set pins_west        {s_axis_*}
set pins_east        {m_axis_*}
set pins_south       {rst_n scan_en status_*}
set pin_layer_h      M4
set pin_layer_v      M5

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layers    M2-M7
set clock_layers     M4-M7
set reserved_layer   M7
set reserved_period  3
set reserved_phase   2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Straps as width, spacing, pitch and offset of the first centre line, in um
set supply_pin_layer M9
set rail_width       0.018
set rail_pitch       0.54
set m5_strap         {0.12  0.072 2.688 0.240}
set m6_strap         {0.288 0.096 5.4   0.513}
set m8_strap         {1.6   1.1   5.4   2.1}
set m9_strap         {1.6   1.1   5.4   2.0}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.45
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* DHL* DLL* ICG*}
set setup_margin_ps  0
set repair_tns_pct   100

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_buffers    {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_wire_layer M5
set clock_delay_cell BUFx4_ASAP7_75t_L
set gate_window_ps   15
set macro_lead_ps    60
set hold_margin_ps   10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity held back from global routing by layer. M2 carries the rails and
# the pin access, and a crowded M2 slows detailed routing most.
set route_adjustments {M2 0.6 M3 0.45 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set route_end_iter   64

# Fill of every flavour, since the filler must match each neighbour's implant
set fill_cells       [concat {*}[lmap vt $vt_flavours {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
