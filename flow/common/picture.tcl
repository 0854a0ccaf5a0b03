# Layout picture from a DEF, run in OpenROAD

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width 1200 $::env(PICTURE_PNG)
