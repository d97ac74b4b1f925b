read_db $::env(INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# A tie cell and a buffer behind it, as a moved scan port used to leave them
set tie_net [odb::dbNet_create $block idle_tie_net]
set out_net [odb::dbNet_create $block idle_out_net]
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] idle_tie]
set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] idle_buffer]
[$tie findITerm L_HI] connect $tie_net
[$buffer findITerm A] connect $tie_net
[$buffer findITerm X] connect $out_net

set core [$block getCoreArea]
$tie setLocation [$core xMin] [$core yMin]
$buffer setLocation [$core xMin] [$core yMin]
$tie setPlacementStatus PLACED
$buffer setPlacementStatus PLACED

write_db $::env(OUTPUT_DB)
puts "idle_cells: idle_tie and idle_buffer added, the buffer's output unloaded"
