read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

file mkdir [file dirname $::env(IMAGE_FILE)]
save_image -width 1600 $::env(IMAGE_FILE)
