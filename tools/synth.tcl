# Leveret-LPM synthesis: gatesyn tools/synth.tcl OUT_DIR RTL_FILES..
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
file mkdir $out_dir
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]
set_thread_count $threads

# Slow corner libraries, RVT first so that it sets the units
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
set macro $env(SYNTH_MACRO)
read_liberty $platform/lib/NLDM/$macro.lib

# Wires of the process
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                        $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                        $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                        $platform/lef/$macro.lef]
flow_source $platform/setRC.tcl

# Cells
# DFFHQx4 has no scan twin, so the scan swap after the floorplan could not replace it.
# The rest are the kit's own bars: the xp sizes, and scan flops and clock gates, which only
# the scan swap and the RTL's wrappers place.
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers
# Slices hold equal copies of the row index and key on purpose, one per channel, so
# registers are kept as written and store the value itself, never its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

# Design, flat
set rtl_options {}
foreach define $env(SYNTH_DEFINES) {
    lappend rtl_options -define $define
}
read_rtl -top leveret {*}$rtl_options $rtl_files
read_sdc -read_dir /opt/signoff constraints/leveret_func.sdc

# The wrappers' clock gates stay as instantiated, also where their enable is constant.
set_dont_touch [get_cells *.u_icg]

synthesize -stages $out_dir/stages

# Results
write_netlist $out_dir/leveret.v
report_cell_usage > $out_dir/stat.txt
report_results > $out_dir/results.txt
report_checks -path_count 5 > $out_dir/timing.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
