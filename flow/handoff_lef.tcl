read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# ROUTING BLOCKAGE
# Every layer up to the level's highest signal layer is closed over the die, so that the chip's wires
# keep out. The supply layer above it shows only the supply pins, and its tracks between them stay open.
set highest [lindex [split $::env(SIGNAL_LAYERS) -] end]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
set die [$block getDieArea]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level > 0 && $level <= $highest_level} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}

write_abstract_lef -bloat_factor 1 $::env(LEF)
