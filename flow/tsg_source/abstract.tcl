set previous_stage final
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_design.tcl

# ROUTING BLOCKAGE
# The signal layers are closed over the whole partition to keep the top's wires out. TopMetal1
# holds only the supply straps, which the abstract gives as pins, so the tracks between them stay
# open for the capture bus.
set die [$block getDieArea]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_factor 1 $stage_dir/tsg_source.lef
}

# TIMING VIEW
# Only this corner's libraries are loaded, and the wires are those of the routed partition.
extract_for_timing $::env(RCX_RULES)
write_timing_model -library_name tsg_source -cell_name tsg_source $stage_dir/tsg_source_$::env(CORNER).lib
