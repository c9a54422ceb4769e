# Skrymir-ICIC layout picture

source flow/settings.tcl
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells and macros with the power grid hidden, to show the placement
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_PNG)
