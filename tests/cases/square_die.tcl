read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx]}]]
write_db $::env(OUTPUT_DB)
puts "square_die: [$die dx] x [$die dx] database units"
