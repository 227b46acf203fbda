source $::env(FLOW_DIR)/lib/flow.tcl
source $::env(FLOW_DIR)/lib/rule_nets.tcl

# post-route repair
# Two things are mended on the routed database, with only the nets they
# touch routed again: hold at the extracted corners, and gates that the
# kit's antenna deck read layer by layer puts near its limit.
#
# Hold: the repairs at global route estimate wire RC, and the detailed
# routes and their coupling then move the clock and the data: a bank
# address path that global route had left repaired read -0.010 ns at the
# fast corner once routed and extracted (runs/20). Here the routed database's own extraction (detail_route.tcl
# writes it, with sign-off's RC at each corner) is read, and hold is
# repaired to a margin of hold_margin_routed.
#
# Antennas: OpenROAD's antenna check credits a gate with its driver
# wherever the two join, and the flow's repair follows that reading. The
# kit's deck read layer by layer (scripts/strict_antenna, 'signoff help
# closing') counts a driver or diode only from the layer at which it joins
# the gate, so a gate whose long Metal2 run reaches its driver only through
# Metal3 or higher read 201.83 against 200 while OpenROAD passed it
# (runs/17 to runs/19). The make recipe takes that reading of the routed
# database into 11_route.antenna.txt, and every gate pin from
# strict_diode_floor, a tenth under the limit, gets a diode beside it.

load_stage 11_route
set ::clock_tree_built 1
read_constraints
source $::env(BLOCK_DIR)/route.tcl
rc_read $build_dir/11_route {slow fast}
set block [ord::get_db_block]
set db [ord::get_db]
report_stage 12_post_route.before slow
report_stage 12_post_route.before.fast fast

# Each net's pins before the repairs, to find the nets that they change.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins]
set insts_before {}
foreach inst [$block getInsts] { dict set insts_before [$inst getName] 1 }

remove_fillers
global_route -start_incremental -allow_congestion

# hold
repair_timing -hold -hold_margin $hold_margin_routed -verbose

# the list
set list_file $build_dir/11_route.antenna.txt
set channel [open $list_file]
set lines [split [string trim [read $channel]] \n]
close $channel
if {![regexp {^# end, (\d+) gates$} [lindex $lines end] -> count] || [llength $lines] != $count + 2} {
  error "post_route: $list_file is not a whole list"
}
set strict_pins {}
foreach line [lrange $lines 1 end-1] {
  if {[llength $line] != 7 || ![string is double -strict [lindex $line 0]]} { error "post_route: line not understood: $line" }
  lassign $line ratio layer instance master pin net method
  if {$ratio < $strict_diode_floor} continue
  if {$method ne "traced"} { error "post_route: gate at $instance/$pin ($ratio) was not traced to its pin" }
  set key [list $instance $pin]
  if {![dict exists $strict_pins $key] || [dict get $strict_pins $key] < $ratio} { dict set strict_pins $key $ratio }
}
puts [format "post_route: %d gates in the strict reading, %d gate pins from %g" $count [dict size $strict_pins] $strict_diode_floor]

# diodes
# Each diode goes beside its pin: a standard cell's diode at the cell, in
# the cell's own region if it has one, a macro pin's 6 um off the pin edge
# in the macro's capture band, as at global route. Every other cell is held
# while the diodes are legalized.
set diode_master [$db findMaster $diode_cell]
set diodes {}
dict for {key ratio} $strict_pins {
  lassign $key name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "post_route: no instance $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} { error "post_route: $name/$pin is no connected input" }
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set group NULL
  if {[[$inst getMaster] isBlock]} {
    set macro [$inst getBBox]
    set middle [expr {([$macro yMin] + [$macro yMax]) / 2}]
    set x [$box xMin]
    set y [expr {[$box yMin] < $middle ? [$box yMin] - [um 6.0] - [$diode_master getHeight] : [$box yMax] + [um 6.0]}]
    if {[regexp {u_bank_([ab])(\d)\.u_macro$} $name -> half slot]} {
      set group [$block findGroup capture_$half$slot]
      if {$group eq "NULL"} { error "post_route: no capture band for $name" }
    }
  } else {
    set x [$box xMin]
    set y [[$inst getBBox] yMin]
    set group [$inst getGroup]
  }
  set diode [odb::dbInst_create $block $diode_master strict_diode_[llength $diodes]]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  if {$group ne "NULL"} { $group addInst $diode }
  lappend diodes $diode
}
# The new cells, hold buffers and diodes, are legalized with every other
# cell held.
set held {}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $insts_before [$inst getName]]} {
    incr added
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
puts "post_route: [expr {$added - [llength $diodes]}] hold buffers and [llength $diodes] diodes added"
# The legalizer can push a diode away from its pin, where it would join
# the gate through more metal: the farthest one is reported.
set far 0.0
dict for {key ratio} $strict_pins {
  lassign $key name pin
  set pin_box [[[$block findInst $name] findITerm $pin] getBBox]
  set diode [lindex $diodes [lsearch -exact [dict keys $strict_pins] $key]]
  set box [$diode getBBox]
  set dx [expr {max(0, max([$pin_box xMin] - [$box xMax], [$box xMin] - [$pin_box xMax]))}]
  set dy [expr {max(0, max([$pin_box yMin] - [$box yMax], [$box yMin] - [$pin_box yMax]))}]
  set far [expr {max($far, [microns [expr {$dx + $dy}]])}]
}
puts [format "post_route: farthest diode %.1f um from its pin" $far]
global_connect

# Every net whose pins changed, and every new net, loses its wires, so
# that the incremental router takes it up again.
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  set names {}
  foreach iterm [$net getITerms] { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [lsort $names]} continue
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "post_route: $rerouted nets routed again"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $report_dir/12_post_route.congestion.rpt
# The clock nets with a non-default rule stay connected and routed with
# the rule off (free_rule_nets, flow/lib/rule_nets.tcl).
set freed_routes [free_rule_nets post_route]
detailed_route -droute_end_iter 20 \
  -output_drc $report_dir/12_post_route.drc.rpt -save_guide_updates -verbose 1

# OpenROAD's own reading, as after detailed routing
antenna_rounds post_route $report_dir/12_post_route.drc.rpt
check_antennas -report_file $report_dir/12_post_route.antenna.rpt
restore_rule_nets post_route $freed_routes

# The new routes that lie within the trunk rule's spacing of a trunk wire
# are routed again by the next stage (flow/stages/trunk_space.tcl), in a
# session of its own; that stage places the fillers.
save_stage 12_post_route
