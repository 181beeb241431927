# ----------------------------------------------------------------------------
# settings.tcl : libraries, corners and stage settings of the flow
# ----------------------------------------------------------------------------

set design_name  rocroi_ffd
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/rocroi_ffd"}]
set threads      [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first flavour gives the flops and the clock buffers.
set vt_flavours {LVT RVT SLVT}
set vt_suffixes {L R SL}

set lib_dir  $platform_dir/lib/NLDM
set lib_groups {
    AO      211120  lib.gz
    INVBUF  220122  lib.gz
    OA      211120  lib.gz
    SEQ     220123  lib
    SIMPLE  211120  lib.gz
}

foreach corner {SS TT FF} {
    set cell_libs($corner) {}
    foreach vt $vt_flavours {
        foreach {group stamp extension} $lib_groups {
            lappend cell_libs($corner) $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.${extension}
        }
    }
}

# The SRAM views are typical only, so every corner reads the same files.
set macro_names {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64}
set macro_libs  {}
set macro_lefs  {}
foreach macro $macro_names {
    lappend macro_libs $lib_dir/$macro.lib
    lappend macro_lefs $platform_dir/lef/$macro.lef
}

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach suffix $vt_suffixes {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so flops must map to DFFHQN.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tie_high_cell  {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell   {TIELOx1_ASAP7_75t_L L}
set abc_driver     BUFx2_ASAP7_75t_L
set abc_load_ff    3.898
set core_period_ps 888

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline of RTL freeze: 4:1 core sized at 52% from the synthesis of that commit. The check on the
# placed database accepts 1.5 points either side, so synthesis may fill the fixed core up to 53.5%.
set start_utilization     0.52
set max_start_utilization 0.535
set aspect_ratio          4.0
set core_width_um         390.798
set core_height_um        97.740
set core_margin_um     1.08
set site_name          asap7sc7p5t
set macro_halo_um      1.08
set pin_channel_um     10.0
set min_pin_channel_um 8.0
set north_pin_gap_um  20.0
set tap_cell           TAPCELL_ASAP7_75t_L
set tap_distance_um    25
set row_min_width_um   14
set pin_layer_vertical   M5
set pin_layer_horizontal M4
set pin_track_pitch      2
set pin_size_um          {0.024 0.084}
set top_routing_layer    M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_max_chain   600
set scan_limit_chain 700

# Synchronizer first stages and the clock controllers' own flops stay unscanned.
set scan_skip_patterns {*.stage1_reg u_core_ctrl.* u_rx_ctrl.*}

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

set place_density          0.62
set port_region_um         8.0
set repair_max_utilization 70
set repair_setup_margin_ps 30
# Scan flops may be sized within the SDFH family that the scan swap uses.
set repair_dont_use        {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFASRHQN*}
set repair_slew_margin     20
set repair_cap_margin      20
set signal_layers          M2-M7
# The router's clock range holds the nets that drive only clock cells, the trunks among them, whose runs
# along the strip then take M6 and not M4 (run 20).
set clock_layers           M5-M7

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set ocv_derate       0.05
set sram_derate      0.10
set sdc_file         [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]
