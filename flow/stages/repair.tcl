source $::env(FLOW_DIR)/lib/flow.tcl

load_stage 11_route
source $::env(BLOCK_DIR)/route.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# extracted parasitics
# Global routing underestimates a few long nets into the macros' pins, whose
# slew limit is 0.595 ns at the slow corner. They are repaired here on the
# routes as extracted at the end of detailed routing. Sign-off times the
# slow corner with 1.12 times the extracted capacitance and via resistance
# besides, so the margins are 20%.
foreach corner {slow fast} { read_spef -corner $corner $build_dir/11_route.spef }
remove_fillers

# Every placed cell is locked, so that only new and resized cells move.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental
# The tree is left as built. Repair counts antenna diodes as fanout, and
# sign-off does not, so clock nets whose diodes take them over 8 would get
# buffers. Every net of the tree, traced from the clock ports through
# buffers and gates, is marked dont_touch for the repair.
set clock_nets {}
set pending [list [$block findNet pix_clk] [$block findNet cfg_clk]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {!([regexp {^sg13g2_(buf|inv|dlygate)} $master] && $pin eq "A") && !([string match *lgcp* $master] && $pin eq "CLK")} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}
set_dont_touch [get_nets [dict keys $clock_nets]]
puts "repair: [dict size $clock_nets] clock nets held"
repair_design -slew_margin 20 -cap_margin 20
unset_dont_touch [get_nets [dict keys $clock_nets]]
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Nets of added, resized or moved cells lose their wires and are routed
# again.
set added 0
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  } else {
    incr changed
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts [format "repair: %d cells added, %d resized or moved, %d nets routed again" $added $changed [dict size $nets]]
global_route -end_incremental
route_again -droute_end_iter 20 -output_drc $report_dir/12_repair.drc.rpt -save_guide_updates -verbose 1
set violations [check_antennas]
puts "repair: $violations nets over the antenna ratio"
if {$violations} {
  repair_antennas $diode_cell -iterations 1 -ratio_margin 30
  route_again -droute_end_iter 20 -output_drc $report_dir/12_repair.drc.rpt -save_guide_updates -verbose 1
}
check_antennas -report_file $report_dir/12_repair.antenna.rpt

filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage 12_repair
