read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# BANK 1 TURNED
set banks [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
if {[llength $banks] != 2} {
  error "misplace_bank_pins: [llength $banks] banks, two expected"
}
set bank1 [$block findInst [lindex $banks 1]]
lassign [$bank1 getLocation] x y
$bank1 setPlacementStatus PLACED
$bank1 setOrient MX
$bank1 setLocation $x $y
$bank1 setPlacementStatus FIRM

# TWO SAMPLE BITS SWAPPED
set dbu [$block getDbUnitsPerMicron]
set places {}
foreach name {smp_i[0] smp_i[1]} {
  set box [[$block findBTerm $name] getBBox]
  lappend places [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}] \
    [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}]]
}
foreach name {smp_i[1] smp_i[0]} place $places {
  lassign $place x y width height
  place_pin -pin_name $name -layer Metal4 -location [list $x $y] -pin_size [list $width $height]
}
write_db $::env(OUTPUT_DB)
puts "misplace_bank_pins: [$bank1 getName] turned to MX, smp_i\[0\] and smp_i\[1\] swapped"
