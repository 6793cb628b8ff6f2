read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set folder $::env(IMAGE_FOLDER)
file mkdir $folder

save_image -width 1600 -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} \
  $folder/placement.png
save_image -width 1600 -display_option {"Heat Maps/Estimated Congestion (RUDY)" true} \
  -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} \
  -display_option {"Instances/*" false} $folder/congestion.png
