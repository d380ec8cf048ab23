# Cell libraries of one corner (SS or FF) in the three Vts, and the macro's typical view

# The flow writes its constraints with the slow library named in set_driving_cell, which
# the fast corner lacks, so the library is dropped, the cell is found by name, and the
# constraints are read from a copy beside the report
proc read_corner_sdc { sdc report } {
  set file [open $sdc]
  set constraints [regsub -all -line {^(set_driving_cell.*) -library \S+} [read $file] {\1}]
  close $file
  set corner_sdc [file rootname $report].sdc
  set file [open $corner_sdc w]
  puts $file $constraints
  close $file
  read_sdc $corner_sdc
}

# With a timing corner given, the libraries go to that corner of several
proc read_corner_libraries { corner { timing_corner "" } } {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set corner_option {}
  if { $timing_corner != "" } {
    set corner_option [list -corner $timing_corner]
  }
  foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                    SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_$name
    }
  }
  read_liberty {*}$corner_option $lib_dir/$::env(LEVERET_MACRO).lib
}
