# Parasitics of a routed stage from the open extractor, as sign-off extracts them

set ::settings_only 1
source [file dirname [info script]]/../$::env(LEVEL)/setup.tcl
set stage $::env(EXTRACT_STAGE)

foreach lef $lef_files {
  read_lef $lef
}
read_def $build_dir/$stage.def

# Via resistance
# The technology LEF gives the cuts none. These are the kit's values from setRC.tcl, in ohms.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage.spef
