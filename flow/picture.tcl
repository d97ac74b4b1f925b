# PICTURES
# The layout tool draws none, so its DEF is read here with the same LEFs. Without a window the
# display settings go with each image.
set out_dir [file normalize $::env(BUILD_DIR)/pictures]
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/early/$::env(DESIGN).def

save_image -resolution 1.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out_dir/$::env(DESIGN)_placement.png
save_image -resolution 1.0 -display_option {Instances/StdCells/* false} $out_dir/$::env(DESIGN)_grid.png

foreach view {placement grid} {
  if {![file exists $out_dir/$::env(DESIGN)_$view.png]} {
    error "picture $view of $::env(DESIGN) was not written"
  }
}
