# The spliced DEF as the database that the final report and the GDS merge start from

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach name {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef} {
  read_lef $lef_dir/$name
}
read_def $::env(ECO_SPLICED_DEF)
write_db $::env(ECO_OUT_ODB)
