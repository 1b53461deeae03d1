set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The rails and cell pins on M1 and M2 are left out, so that the cells, the straps
# and the reserved M6 bands stand out.
save_image -width 360 \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/V1 false} \
  -display_option {Layers/V2 false} \
  $::env(PICTURE_PNG)
