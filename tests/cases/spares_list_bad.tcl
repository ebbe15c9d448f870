# The output of a level's first spare inverter is joined to a new net, as a
# metal-only change would do. The spare list must refuse the layout, and take
# it once spares may be in use.
read_db $::env(SPARES_DB)
source [file join [file dirname [info script]] .. .. flow spares.tcl]
set block [ord::get_db_block]
set out $::env(SPARES_BAD_DIR)
file mkdir $out

set inverter [lindex [lsort [lmap inst [$block getInsts] {
  if {![string match spare_*_inv_* [$inst getName]]} continue
  $inst getName
}]] 0]
set inst [$block findInst $inverter]
$inst setDoNotTouch 0
[$inst findITerm Y] connect [odb::dbNet_create $block spares_bad_net]
puts "spares-bad: $inverter drives spares_bad_net"

if {![catch {spare_list $out/spares_bad.csv} message]} {
  puts "spares-bad: the list took a spare in use"
  exit 1
}
if {[catch {spare_list $out/spares_allowed.csv 1} message]} {
  puts "spares-bad: the list refused the spare with spares allowed in use ($message)"
  exit 1
}
puts "spares-bad: failed as it must"
