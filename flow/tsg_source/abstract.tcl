set previous_stage place
source $::env(FLOW_DIR)/read_design.tcl

# ROUTING BLOCKAGE
# The abstract is written before routing, so the partition's signal layers are closed over its
# whole area to keep the top's wires out. TopMetal1 stays open between the supply straps for the
# capture bus.
set die [$block getDieArea]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_factor 1 $stage_dir/tsg_source.lef
}

# TIMING VIEW
# Only this corner's libraries are loaded. The view rests on placement estimates until the
# routed partition replaces it.
estimate_parasitics -placement
write_timing_model -library_name tsg_source -cell_name tsg_source $stage_dir/tsg_source_$::env(CORNER).lib
