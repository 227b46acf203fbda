source $::env(FLOW_DIR)/lib/flow.tcl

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

# freed nets
# Where the routes change only around a few cells, as after the post-route
# repair of the base, the held nets' shapes below Metal3 that
# hold_rule_nets leaves out are a risk of their own: new routes ran through
# them (3 shorts and 3 Metal2 spaces, runs/21). There, each net with a
# non-default rule instead stays on its pins and wires with the rule taken
# off, so the router sees every shape of it. The router keeps such a net's
# shapes and writes them back without the rule; free_rule_nets saves each
# wire, and restore_rule_nets puts the saved wire and the rule back after
# routing; a net that the router moved keeps its new wire and is named.

# A wire's paths and vias, without widths: layer and end points of each
# segment, via name and place.
proc wire_paths {wire} {
  set items {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lappend items [list via [$via getName] {*}$last]
      set layer [expr {[[$via getTopLayer] getName] eq $layer ? [[$via getBottomLayer] getName] : [[$via getTopLayer] getName]}]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] && $point ne $last} {
        lappend items [list $layer {*}[lsort -integer [list [lindex $last 0] [lindex $point 0]]] {*}[lsort -integer [list [lindex $last 1] [lindex $point 1]]]]
      }
      set last $point
    }
  }
  return [lsort -unique $items]
}

proc free_rule_nets {tag {kept {}}} {
  set block [ord::get_db_block]
  set freed {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL" || [$rule getName] in $kept} continue
    set saved [odb::dbWire_create $block]
    $saved append [$net getWire]
    dict set freed $net [list $rule $saved [wire_paths [$net getWire]]]
    $net setNonDefaultRule NULL
  }
  puts "$tag: [dict size $freed] nets with a non-default rule routed with the rule off"
  return $freed
}

# A net that the router did not move gets its saved wire back, which for
# the trunk rule restores the double width. A net that it moved keeps the
# router's wire, drawn at the default width and clear of every other net,
# and is named: on a trunk-rule net that leaves the moved segments at the
# default width, which the final stage's extraction and clock report then
# time. A net that the router left unrouted stops the stage.
proc restore_rule_nets {tag freed} {
  set unrouted {}
  set moved {}
  dict for {net entry} $freed {
    lassign $entry rule saved paths
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend unrouted [$net getName]
    } elseif {[wire_paths $wire] eq $paths} {
      odb::dbWire_destroy $wire
      $saved attach $net
    } else {
      odb::dbWire_destroy $saved
      lappend moved "[$net getName] ([$rule getName])"
    }
    $net setNonDefaultRule $rule
  }
  if {[llength $unrouted]} {
    error "$tag: the router unrouted [llength $unrouted] nets with a non-default rule: [join [lrange $unrouted 0 4] {, }]"
  }
  puts "$tag: [dict size $freed] nets with a non-default rule back under it, [expr {[dict size $freed] - [llength $moved]}] with their saved wires, [llength $moved] as the router moved them: [join $moved {, }]"
}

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
# the rule off (free_rule_nets, flow/lib/reroute.tcl).
set freed_routes [free_rule_nets post_route]
detailed_route -droute_end_iter 20 \
  -output_drc $report_dir/12_post_route.drc.rpt -save_guide_updates -verbose 1

# OpenROAD's own reading, as after detailed routing
antenna_rounds post_route $report_dir/12_post_route.drc.rpt
check_antennas -report_file $report_dir/12_post_route.antenna.rpt
restore_rule_nets post_route $freed_routes

# The saved trunk wires are twice as wide as the ones that the router saw,
# and a new route kept only the default spacing to one of them (2 Metal4
# spaces against clock_tap_0_net, runs/21). So the router runs once more
# with the trunk-rule nets held as the ECO holds them, whose obstructions
# from Metal3 up have the full width, and the branch nets free as above,
# meant to take up a net that lies too near an obstruction. In runs/21 it
# found no violation there and left the two spaces: this does not work yet.
set freed_routes [free_rule_nets post_route clock_trunk]
set held_routes [hold_rule_nets post_route]
detailed_route -droute_end_iter 20 \
  -output_drc $report_dir/12_post_route.drc.rpt -save_guide_updates -verbose 1
release_rule_nets post_route $held_routes
restore_rule_nets post_route $freed_routes

filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage 12_post_route
