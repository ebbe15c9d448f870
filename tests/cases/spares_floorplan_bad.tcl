# a live scan flop moved onto a spare group's tie net, so its clock is tied
# low as a spare's is
set block [ord::get_db_block]
set tie_net [lindex [lmap net [$block getNets] {
  if {![string match spare_*_tie*_net [$net getName]]} continue
  set net
}] 0]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $tie_net
    puts "spares bad case: [$inst getName] clocked from [$tie_net getName]"
    break
  }
}
