read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells and macros, without the top straps
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
  $::env(IMAGE_FILE)
