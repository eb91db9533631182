# Layout picture of one level from its DEF

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_128x64.lef
foreach block [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
  if {$block ne ""} {
    read_lef $block
  }
}
read_def $::env(PICTURE_DEF)

# draw cells and macros, no routing grid
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution [expr {[info exists ::env(PICTURE_UM_PER_PIXEL)] ? $::env(PICTURE_UM_PER_PIXEL) : 0.1}] $::env(PICTURE_PNG)
