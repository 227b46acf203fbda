# A spare flop clocked from pix_clk, as a fix would do if it forgot to take
# the flop's clock from a leaf net of the tree.
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_dff_\d+$} [$inst getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} { error "no spare flop" }

set clock [$flop findITerm CLK]
$clock disconnect
$clock connect [$block findNet pix_clk]
