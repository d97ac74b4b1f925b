# ROUTED PICTURE
# The DEF is read here with the same LEFs, because the layout tool draws none. Fill cells and the
# grid are hidden, so the partitions, the spine and arm and their wiring stand out.
set out_dir [file normalize $::env(BUILD_DIR)/pictures]
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set picture $out_dir/$::env(DESIGN)_routed.png
save_image -resolution 5.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} $picture
if {![file exists $picture]} {
  error "routed picture of $::env(DESIGN) was not written"
}
