# Synthesis of dfs with gatesyn. Inputs come from the environment (see tools.mk).

set top $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)
set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

set_thread_count $env(SYNTH_THREADS)

# Slow corner, all three flavours, macros last
set libs {}
foreach flavour {RVT LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend libs $lib_dir/asap7sc7p5t_[format $group $flavour]
    }
}
foreach macro $env(SYNTH_MACROS) {
    lappend libs $lib_dir/$macro.lib
}
read_liberty {*}$libs

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $env(SYNTH_MACROS) {
    read_lef $platform/lef/$macro.lef
}

# Barred cells
#   The fractional-drive cells (x1p* and xp*) have pins that the router
#   reaches badly, as in the platform's own flow. Flops without a scan twin
#   are barred so that plain flops map to DFFHQN and can be swapped for SDFH
#   after the floorplan. DFFASRHQNx1 stays for the eight asynchronously
#   cleared synchronizer flops.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHL* DLL*}

read_rtl -top $top {*}$env(SYNTH_SOURCES)

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {[info exists env(SYNTH_LEAK_PRICE)] && $env(SYNTH_LEAK_PRICE) ne ""} {
    set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]
}

read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)

# Clock gates stay, also those held open
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gate cells kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

# The stages are kept as hints for the equivalence check
file delete -force $env(SYNTH_STAGES)
synthesize -effort $env(SYNTH_EFFORT) -stages $env(SYNTH_STAGES)

report_results
report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
