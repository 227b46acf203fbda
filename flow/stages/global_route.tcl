source $::env(FLOW_DIR)/lib/flow.tcl
source $::env(FLOW_DIR)/lib/clock_report.tcl

load_stage 9_cts
set ::clock_tree_built 1
read_constraints
set_dont_use [get_lib_cells $dont_use]
source $::env(BLOCK_DIR)/route.tcl

# macro obstructions
# The macros' LEF leaves tracks open on Metal2 to Metal4, where the first
# pass routed signals across a gain macro into its Metal4 supply pins. Every
# routing layer that a macro draws on is closed over it, except a strip
# along its pin edge for pin access. Signals may still cross on Metal5.
# The obstructions are made here because only the routers read them.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pin_access 3.0
set obstructed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set layers {}
  foreach shape [$master getObstructions] { lappend layers [[$shape getTechLayer] getName] }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] { lappend layers [[$shape getTechLayer] getName] }
    }
  }
  set pin_y0 1e12
  set pin_y1 -1e12
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set pin_y0 [expr {min($pin_y0, [$box yMin])}]
    set pin_y1 [expr {max($pin_y1, [$box yMax])}]
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$pin_y1 - $y0 < $y1 - $pin_y0} {
    set y0 [expr {$y0 + [um $pin_access]}]
  } else {
    set y1 [expr {$y1 - [um $pin_access]}]
  }
  foreach layer [lsort -unique $layers] {
    set tech_layer [$tech findLayer $layer]
    if {[$tech_layer getRoutingLevel] < 2} continue
    odb::dbObstruction_create $block $tech_layer $x0 $y0 $x1 $y1
  }
  incr obstructed
}
puts "route: $obstructed macros obstructed on [join [lsort -unique $layers] {, }]"

# clock branch spacing
# Below the trunk, the tree's branch nets (clock nets that drive only clock
# buffers and clock gates) run long on Metal4 and Metal5, and signal wires
# beside them coupled up to 13.7 fF into one of them. The ECO revision
# takes up the base's output-path wires, and the coupling that the branch
# nets lost moved the earliest sink 13.5 ps and the slow skew 12 ps, where
# the specification allows 10 ps between the revisions (runs/19). Each
# branch net gets twice the kit's spacing on Metal4 and Metal5 at the
# default width, so that a neighbour's wire can come no nearer than one
# free track, whichever revision it belongs to. Leaf nets, which reach the
# registers' pins on the lower layers, keep the default rule.
set branch_ndr clock_branch
set spacings {}
foreach layer {Metal4 Metal5} {
  lappend spacings $layer [expr {2 * [microns [[$tech findLayer $layer] getSpacing]]}]
}
create_ndr -name $branch_ndr -spacing $spacings
set branch_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
  set loads 0
  set branch 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {![regexp {^sg13g2_(buf_\d+|slgcp_1)$} [[[$iterm getInst] getMaster] getName]]} { set branch 0 }
  }
  if {!$branch || !$loads} continue
  assign_ndr -ndr $branch_ndr -net [$net getName]
  incr branch_nets
}
if {!$branch_nets} { error "route: no clock branch net found" }
puts "route: $branch_nets clock branch nets get the $branch_ndr rule (spacing [join $spacings { }])"

global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $report_dir/10_global_route.first.rpt
estimate_parasitics -global_routing
report_stage 10_global_route.first

# repair on routed wire lengths
# The reset fanout buffered at placement is too weak once its wires follow
# the routes, so its recovery paths are repaired here.
# The kit's 2.5 ns slew limit lets a buf_1 drive half a millimetre, which
# put the reset's recovery paths 3 ns short at global route. The flow holds
# every net to a tighter limit of its own.
set_max_transition 1.0 [current_design]
repair_design -slew_margin 10 -cap_margin 10

# macro input pins
# The macros' inputs allow 0.595 ns of slew at the slow corner. Global
# routing put four of them at 0.49 to 0.59 ns where sign-off's extraction
# gave 0.68 to 0.76 ns, so every input whose slew here is over 0.3 ns gets
# a sg13g2_buf_4 beside its pin. This follows repair_design, since
# insert_buffer crashed in the legalizer (SIGFPE) ahead of it.
set pin_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match *CLK [[$iterm getMTerm] getName]]} continue
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set slew [get_property [get_pins $name] slew_max]
    if {![string is double -strict $slew]} { error "route: no slew at $name" }
    if {$slew <= 0.3} continue
    set pin [$iterm getBBox]
    set y [expr {[$pin yMin] < $middle ? [$pin yMin] - [um 6.0] : [$pin yMax] + [um 6.0]}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $name -location [list [microns [$pin xMin]] [microns $y]] \
      -buffer_name macro_pin_buffer_$pin_buffers -net_name macro_pin_net_$pin_buffers
    incr pin_buffers
  }
}
puts "route: $pin_buffers macro inputs get a buffer beside the pin"

# macro address and control diodes
# A bank's address and enables are long nets shared by a bank pair across
# the channel. The kit's layer-by-layer antenna reading ('signoff help
# closing') counts a driver only from the layer where it joins, and it put
# A_ADDR[0] of one bank at 243.8 against 200 where the gate's Metal4 run
# reached the driver through a short Metal5 jog, which OpenROAD's checker
# does not see (runs/16, runs/17). So each of these pins that logic drives
# gets a diode beside it, whatever the route. A pin behind its own pin
# buffer has a short net and gets none. A diode beside a line bank joins
# that bank's capture band, which keeps other cells out.
set db [ord::get_db]
set diode_master [$db findMaster $diode_cell]
set macro_diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set group NULL
  if {[regexp {u_bank_([ab])(\d)\.u_macro$} [$inst getName] -> half slot]} {
    set group [$block findGroup capture_$half$slot]
    if {$group eq "NULL"} { error "route: no capture band for [$inst getName]" }
  }
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {![regexp {^A_(ADDR\[\d+\]|MEN|WEN|REN)$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [[$other getInst] getMaster] }
    }
    if {$driver eq "NULL" || [regexp {^sg13g2_tie} [$driver getName]]} continue
    if {[llength [$net getITerms]] == 2 && [regexp {^sg13g2_buf_} [$driver getName]]} {
      set buffer_name ""
      foreach other [$net getITerms] { if {[$other isOutputSignal]} { set buffer_name [[$other getInst] getName] } }
      if {[string match macro_pin_buffer_* $buffer_name]} continue
    }
    set pin [$iterm getBBox]
    set y [expr {[$pin yMin] < $middle ? [$pin yMin] - [um 6.0] : [$pin yMax] + [um 6.0] - [$diode_master getHeight]}]
    set diode [odb::dbInst_create $block $diode_master macro_diode_$macro_diodes]
    [$diode findITerm A] connect $net
    $diode setLocation [$pin xMin] $y
    $diode setPlacementStatus PLACED
    if {$group ne "NULL"} { $group addInst $diode }
    incr macro_diodes
  }
}
global_connect
puts "route: $macro_diodes macro address and control pins get a diode beside the pin"

repair_timing -setup -repair_tns 100 -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
keep_with_loads
detailed_placement

# The incremental router ran over 15 minutes on these changes without
# finishing, so the design is routed again from the start.
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $report_dir/10_global_route.congestion.rpt

# antennas
# Diodes go in on the global routes. A failed repair is logged and the
# stage goes on, so that the router and sign-off report what is left.
if {[catch {repair_antennas $diode_cell -iterations 5 -ratio_margin 30 -allow_congestion} message]} {
  puts "route: repair_antennas stopped: $message"
}

estimate_parasitics -global_routing
report_stage 10_global_route
report_clock_sinks 10_global_route

global_connect

save_stage 10_global_route
