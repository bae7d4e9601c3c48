foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells and macros only: no nets, taps or endcaps
save_image -width 600 -display_option {Nets/* false} -display_option {Instances/Physical/* false} $::env(IMAGE_FILE)
