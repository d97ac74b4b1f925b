# The last placed database of the level goes out as DEF for the early sign-off run and pictures.
set stage_dir $::env(BUILD_DIR)/early
read_db $::env(BUILD_DIR)/place/place.odb
write_def $stage_dir/$::env(DESIGN).def
