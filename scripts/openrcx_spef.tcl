# OpenRCX's extraction of a stage's DEF, for the stages whose SPEF the timer reads.
# The layout tool's own extraction reads 8 % more capacitance than sign-off's
# (run record Extraction correlation); this one matches it net for net.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(EXTRACT_DEF)

# CUT RESISTANCE
# The technology LEF has none, so the platform's via values are set on the cut
# layers, in ohms.
set tech [ord::get_db_tech]
foreach {layer ohms} {V0 0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# EXTRACTION
# One model of the rules serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
