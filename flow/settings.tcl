# dfs layout flow: settings, by stage

# Run
set threads 8
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "dfs"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/dfs.v"}]
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/dfs_flow.sdc"}]
set report_dir $flow_dir/reports
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]

# Kit
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour {R L SL} { string cat $platform/lef/asap7sc7p5t_28_ ${flavour} _1x_220121a.lef }]
set macro_masters {fakeram_256x64 fakeram_256x128 fakeram7_128x64}
set macro_lefs [lmap macro $macro_masters { string cat $platform/lef/ $macro .lef }]
set lib_dir $platform/lib/NLDM
set slow_libs {}
foreach flavour {RVT LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend slow_libs $lib_dir/asap7sc7p5t_[format $group $flavour]
    }
}
foreach macro $macro_masters {
    lappend slow_libs $lib_dir/$macro.lib
}
# The fakerams have one view, which serves both corners
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
set rcx_rules $platform/rcx_patterns.rules
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
# Repair keeps to the cells that synthesis may use
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHL* DLL*}

# Floorplan: outline
#   The core holds the synthesized cells, with the scan flops' extra area, and
#   the macros at 62% utilization, twice as wide as it is tall.
set utilization 0.62
#   The outline was frozen with the RTL of commit d78381c, at 62% of that
#   netlist's cells and macros. Later RTL keeps it, so that the block's
#   footprint, macro places and pins stay as the chip has them.
set frozen_core {351.324 176.040}
set aspect 2.0
set core_margin 1.08

# Floorplan: macro rows
#   Pairs stand at a 42 um pitch from the x given, mirrored so that their pins
#   face a shared channel. South pairs are MY (west) and R0 (east), north
#   pairs R180 (west) and MX (east), which puts the clock, address and control
#   pins at the end nearest the central band. Several names on one side are
#   stacked from the core edge inward.
set pair_pitch 42.0
set channel 7.5
set macro_halo 1.0
set south_pairs {
    {0   {u_channelizer/u_polyphase_filter/u_coefficient_0} {u_channelizer/u_polyphase_filter/u_coefficient_1}}
    {42  {u_channelizer/u_polyphase_filter/u_coefficient_2} {u_channelizer/u_polyphase_filter/u_coefficient_3}}
    {84  {u_channelizer/u_fft/u_stage1_delay} {u_channelizer/u_fft/u_stage3_delay_0 u_channelizer/u_fft/u_stage3_delay_1}}
    {146 {u_pulse_detector/u_state_bank_0} {u_pulse_detector/u_state_bank_1}}
    {188 {u_pulse_detector/u_state_bank_2} {u_pulse_detector/u_state_bank_3}}
    {230 {u_window_confirmer/u_history_bank_0} {u_window_confirmer/u_history_bank_1}}
    {272 {u_window_confirmer/u_history_bank_2} {u_window_confirmer/u_history_bank_3}}
}
set north_pairs {
    {0   {u_channelizer/u_polyphase_filter/u_history_0} {u_channelizer/u_polyphase_filter/u_history_1}}
    {42  {u_channelizer/u_polyphase_filter/u_history_2} {u_channelizer/u_polyphase_filter/u_history_3}}
    {84  {u_channelizer/u_polyphase_filter/u_history_4} {u_channelizer/u_polyphase_filter/u_history_5}}
    {126 {u_channelizer/u_fft/u_twiddle_0} {u_channelizer/u_fft/u_twiddle_1}}
    {168 {u_channelizer/u_fft/u_stage2_delay_0} {u_channelizer/u_fft/u_stage2_delay_1}}
    {210 {u_burst_log/u_log_bank_0} {u_burst_log/u_log_bank_1}}
    {252 {u_burst_log/u_log_bank_2} {u_burst_log/u_log_bank_3}}
}
set macro_leaf u_macro
# Stacked macros stand apart by two rows: abutted, the upper one's first
# read pin lies within M4 spacing of the lower one's obstruction.
set stack_gap 0.54

# Floorplan: bands of the central region, for the density plan
#   Each band is an x range and the share of each unit's cells planned in
#   it; a unit may be a pattern (the track slots are u_track_matcher/g_slot[N]).
#   Cells of the units not listed (resets, top-level glue) are spread over
#   all bands by their free area.
set band_density_limit 0.60
set band_height_min 40.0
set bands {
    {west   0   126 {u_channelizer 1.0 u_channelizer/u_polyphase_filter 1.0 u_channelizer/u_fft 0.58}}
    {gap    126 146 {u_channelizer/u_fft 0.15 u_register_port 1.0 u_register_bridge 1.0}}
    {middle 146 230 {u_channelizer/u_fft 0.10 u_pulse_detector 0.75}}
    {east   230 314 {u_channelizer/u_fft 0.17 u_pulse_detector 0.25 u_burst_log 1.0 u_control_registers 1.0
                     u_track_matcher* 0.4 u_window_confirmer 1.0}}
    {edge   314 -1  {u_track_matcher* 0.6 u_output_pipeline 1.0}}
}

# Floorplan: pins
#   Horizontal pins (west and east) on M4, vertical ones (south) on M5.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set west_pins {clk rst_n s_axis_tdata[*] s_axis_tuser s_axis_tvalid}
set east_pins {m_axis_tdata[*] m_axis_tvalid radar_confirmed}
set register_pins {reg_clk reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}
set scan_pins {scan_en test_mode scan_in[*] scan_out[*]}
set register_gap {126 146}
set scan_pin_start 316

# Floorplan: taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 30.0

# Floorplan: layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_only_layers {M8 M9}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Floorplan: power grid
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.300}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.544 10.8 2.0}
set m8_strap {1.6 1.6 10.8 2.0}
set m9_strap {1.6 1.6 10.8 2.0}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Scan
set scan_pairs {
    {DFFHQNx1 SDFHx1}
    {DFFHQNx2 SDFHx2}
    {DFFHQNx3 SDFHx3}
}
set scan_chains_clk 15
set scan_chains_reg_clk 1
set scan_balance 0.10

# Placement
set place_density 0.68
set place_seed 1
#   The state banks' read pins lie at the far end of their channels, and
#   the placer put the 512 capture registers west of the banks, in the
#   register gap, so that every read net crossed the first bank on M6
#   alone and global routing overflowed there. A fence keeps them at the
#   channels' mouths, above the banks, from where their nets rise over the
#   banks on M5 and M7.
#   The start beat comes from s_axis_tvalid with only 310 ps of budget left
#   after the port's input delay, and it resets the frame index and the
#   sample position. The frame index also feeds the matcher and confirmer,
#   which pulled its registers 280 um east of the pin, so the input side's
#   registers are fenced beside the sample pins (y 74 to 104).
set fences {
    {capture_fence {u_pulse_detector.g_capture*} {148.0 88.0 231.0 124.0}}
    {input_fence {u_channelizer.capture_* u_channelizer.started* u_channelizer.frame_index* u_channelizer.frame_tick*
                  u_channelizer.warm_count* u_channelizer.output_running* u_channelizer.fft_input_position*
                  u_channelizer.frames_done* u_channelizer.previous_flags* u_channelizer.frame_flag*}
     {1.0 64.0 41.0 114.0}}
}
set setup_target -35

# Clock tree
#   Clock wires are estimated as M5, which is what the tree is routed on
#   below the trunk; the platform's default is for M2 and M3.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_slew 50
set clock_max_skew 25
#   A leaf buffer that stands farther than this from the middle of its
#   registers is moved there: one that legalization left at the capture
#   fence's edge, 17 um from its registers, gave them 66 ps of slew once routed.
set leaf_offset_max 5.0
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set trunk_layers M6-M7
#   M6 and M7 take only the widths of their width table (0.032, 0.16, ...
#   um), so the trunk's double width is the next one that the table has;
#   wider, the spacing table asks 0.072 um, which is over double.
set trunk_rule {-width {M6:M7 0.16} -spacing {M6:M7 0.072}}

# Repair after the tree
set tree_setup_margin 10
set tree_hold_margin 10

# Global route
#   Capacity on M2 to M5 is cut by a quarter, as in the platform's own flow,
#   to leave the detailed router room for pin access. M6 and M7 have no cell
#   pins and carry the nets that cross the fakerams, so they keep more.
set routing_adjustments {M2-M5 0.25 M6-M7 0.10}
#   Detailed routing took about 7 ps of hold from the fast corner at global
#   route, so hold is repaired there with twice that in hand; the routed
#   repair mends what detailed routing takes beyond it. Setup keeps
#   15 ps in hand for the kit update, whose 12% more wire capacitance took
#   9 ps from the start-beat port path (s_axis_tvalid to frame_index).
set route_setup_margin 15
set route_hold_margin 15

# Detailed route and fill
set fill_cells [lmap flavour {R L SL} { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]
set fill_cells [concat {*}$fill_cells]

# Trials
#   A file named by FLOW_SETTINGS is read last and may change any value
#   above; check-placed holds the outline and scan values to their targets.
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}
