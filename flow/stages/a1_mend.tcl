source $::env(FLOW_DIR)/lib/flow.tcl
source $::env(FLOW_DIR)/lib/clock_report.tcl
source $::env(FLOW_DIR)/lib/revision.tcl
source $::env(FLOW_DIR)/lib/rule_nets.tcl
source $::env(FLOW_DIR)/lib/metal_patch.tcl

# The first route could not see the anchors' shapes, so its routes, and
# the base routes that it moved, may cross them. This session holds every
# base net that lies near a changed route, with all its shapes, branches
# included, and the router mends whatever crosses them. It is a session of
# its own because the router reads obstructions only once a session
# (flow/lib/rule_nets.tcl).
load_start a1 constraints/$design.func.sdc a1_route 0
set block [ord::get_db_block]
set frozen_layers {Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
set plan [read_plan $block $::env(BLOCK_DIR)/a1_patch.txt]

# base record
# Every net's wire, guides and pins, and every cell's master and place,
# fillers included, from the base's own database.
set base_block [[[odb::read_db [odb::dbDatabase_create] $build_dir/base.odb] getChip] getBlock]
set base_wires [wires_of [signal_nets $base_block]]
set base_places [cell_places $base_block]
set tech [ord::get_db_tech]
set base_guides {}
foreach net [$base_block getNets] {
  set guides {}
  foreach guide [guide_list $net] {
    lset guide 0 [$tech findLayer [[lindex $guide 0] getName]]
    lset guide 1 [$tech findLayer [[lindex $guide 1] getName]]
    lappend guides $guide
  }
  if {[llength $guides]} { dict set base_guides [$net getName] $guides }
}
set patched {}
set rerouted {}
foreach step $plan {
  lassign $step iterm net_name
  set inst [$base_block findInst [[$iterm getInst] getName]]
  set old [[$inst findITerm [[$iterm getMTerm] getName]] getNet]
  if {$old ne "NULL"} {
    dict set patched [$old getName] 1
    if {![llength [upper [wire_paths [$old getWire]]]]} { dict set rerouted [$old getName] 1 }
  }
  set gain [$base_block findNet $net_name]
  if {$gain ne "NULL"} {
    dict set patched $net_name 1
    # a signal net that gains a pin and has no shape from Via3 up was
    # routed again whole (flow/stages/a1.tcl)
    if {[$gain getSigType] ne "CLOCK" && [$gain getNonDefaultRule] eq "NULL" && ![llength [upper [wire_paths [$gain getWire]]]]} {
      dict set rerouted $net_name 1
    }
  }
}
puts "a1: base has [dict size $base_wires] signal nets and [dict size $base_places] cells"

# changed routes
# Every path that the first session added, with a margin wider than any
# spacing rule, in 20 um tiles.
set signal_nets [signal_nets $block]
set first_wires [wires_of $signal_nets]
set tile [um 20.0]
set margin [um 2.0]
set tiles {}
set created {}
set moved_nets {}
proc item_box {item} {
  if {[lindex $item 0] eq "via"} {
    lassign $item - - x y
    return [list $x $y $x $y]
  }
  lassign $item - x0 x1 y0 y1
  return [list $x0 $y0 $x1 $y1]
}
dict for {name paths} $first_wires {
  if {![dict exists $base_wires $name]} {
    dict set created $name 1
    set added $paths
  } else {
    set before [dict get $base_wires $name]
    if {$paths eq $before} continue
    set added {}
    foreach item $paths {
      if {$item ni $before} { lappend added $item }
    }
    if {![dict exists $patched $name] && ![llength [upper $before]]} { dict set moved_nets $name 1 }
  }
  foreach item $added {
    lassign [item_box $item] x0 y0 x1 y1
    set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    for {set tx [expr {[lindex $box 0] / $tile}]} {$tx <= [lindex $box 2] / $tile} {incr tx} {
      for {set ty [expr {[lindex $box 1] / $tile}]} {$ty <= [lindex $box 3] / $tile} {incr ty} {
        dict lappend tiles "$tx $ty" $box
      }
    }
  }
}
puts "a1: first route: [dict size $created] new nets, [dict size $moved_nets] base nets moved beside the patch: [join [dict keys $moved_nets] {, }]"

proc near_change {paths} {
  foreach item $paths {
    lassign [item_box $item] x0 y0 x1 y1
    for {set tx [expr {$x0 / $::tile}]} {$tx <= $x1 / $::tile} {incr tx} {
      for {set ty [expr {$y0 / $::tile}]} {$ty <= $y1 / $::tile} {incr ty} {
        if {![dict exists $::tiles "$tx $ty"]} continue
        foreach box [dict get $::tiles "$tx $ty"] {
          lassign $box bx0 by0 bx1 by1
          if {$x0 <= $bx1 && $bx0 <= $x1 && $y0 <= $by1 && $by0 <= $y1} { return 1 }
        }
      }
    }
  }
  return 0
}

# held and free nets
# Free are the new nets, the base nets that lose a pin and were routed
# again, and the base nets that the first route moved. Their wires go, so
# that the router routes them afresh round the held shapes: it does not
# look again at a wire that it reads as routed. Held are the other patched
# nets and every other base net near a change.
set free [dict merge $created $moved_nets $rerouted]
foreach name [dict keys $free] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "a1: [dict size $free] nets routed afresh"
set held {}
set guards {}
foreach net $signal_nets {
  set name [$net getName]
  if {[dict exists $free $name]} continue
  if {[$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL" || [llength [$net getBTerms]]} continue
  if {![dict exists $patched $name] && ![near_change [dict get $first_wires $name]]} continue
  hold_net $net
}
puts "a1: [dict size $held] base nets held, [llength $guards] obstructions"

set_routing_layers -signal Metal2-Metal3 -clock Metal2-Metal3
set held_routes [hold_rule_nets a1_mend]
set rule_guards {}
dict for {net entry} [lindex $held_routes 0] {
  foreach shape [wire_shapes [lindex $entry 1]] {
    lassign $shape layer x0 y0 x1 y1
    if {[$layer getName] ni {Metal1 Via1 Metal2 Via2}} continue
    if {![near_change [list [list [$layer getName] $x0 $x1 $y0 $y1]]]} continue
    lappend rule_guards [odb::dbObstruction_create $block {*}$shape]
  }
}
puts "a1: [llength $rule_guards] obstructions below Metal3 for held nets with a rule near the changes"
detailed_route -droute_end_iter 20 \
  -output_drc $report_dir/a1_mend.drc.rpt -save_guide_updates -verbose 1
check_antennas -report_file $report_dir/a1.antenna.rpt
foreach guard $rule_guards { odb::dbObstruction_destroy $guard }
release_rule_nets a1_mend $held_routes
release_held

# Every base net gets the base's guides back, the new nets keep theirs.
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set restored 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $base_guides $name]} continue
  put_guides $net [dict get $base_guides $name]
  incr restored
}
puts "a1: base guides back on $restored nets"
global_connect

# what changed
set after_wires [wires_of $signal_nets]
set rerouted {}
set upper_changed {}
dict for {name paths} $base_wires {
  if {![dict exists $after_wires $name]} { lappend rerouted $name; continue }
  set now [dict get $after_wires $name]
  if {$now eq $paths} continue
  lappend rerouted $name
  if {[upper $now] ne [upper $paths]} { lappend upper_changed $name }
}
puts "a1: base nets with a changed wire [llength $rerouted]: [join $rerouted {, }]"
puts "a1: base nets changed on Via3 or above [llength $upper_changed]: [join $upper_changed {, }]"

# new wires
# Each new net, and each patched base net as the wire that it added.
proc wire_length {paths} {
  set length 0
  foreach item $paths {
    if {[lindex $item 0] eq "via"} continue
    lassign $item layer x0 x1 y0 y1
    incr length [expr {($x1 - $x0) + ($y1 - $y0)}]
  }
  return [microns $length]
}
set new_wires {}
foreach name [dict keys $created] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} { error "a1: new net $name has no wire" }
  dict set new_wires $name [wire_paths $wire]
}
foreach name [dict keys $patched] {
  set added {}
  foreach item [dict get $after_wires $name] {
    if {$item ni [dict get $base_wires $name]} { lappend added $item }
  }
  if {[llength $added]} { dict set new_wires "$name (branch)" $added }
}
set longest 0.0
dict for {name paths} $new_wires {
  set length [wire_length $paths]
  puts [format "a1: new wire %s, %.1f um, %d segments and vias, %d on Via3 or above" $name $length [llength $paths] [llength [upper $paths]]]
  if {$length > $longest} {
    set longest $length
    set longest_name $name
  }
}
puts [format "a1: %d new wires, longest %s at %.1f um" [dict size $new_wires] $longest_name $longest]
set moved {}
set places [cell_places $block]
dict for {name place} $places {
  if {![dict exists $base_places $name] || [dict get $base_places $name] ne $place} { lappend moved $name }
}
if {[dict size $places] != [dict size $base_places] || [llength $moved]} {
  error "a1: cells added, removed or moved: [join [lrange $moved 0 9] {, }]"
}
puts "a1: [dict size $base_places] cells, fillers and diodes included, in their base places"

save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells [list sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8] $build_dir/final.v

# extracted timing
rc_extract $build_dir/final
rc_read $build_dir/final {slow fast}
report_stage a1.final slow
report_stage a1.final.fast fast
report_clock_sinks a1.final

# paths through the patch
# Through every output of a used spare, and into and out of the used flops.
set patch_cells {}
foreach step $plan {
  set name [[[lindex $step 0] getInst] getName]
  if {[string match spare_* $name] && $name ni $patch_cells} { lappend patch_cells $name }
}
set through {}
set flop_d {}
set flop_clk {}
foreach name $patch_cells {
  if {[string match *_dff_* $name]} {
    lappend flop_d [get_pins $name/D]
    lappend flop_clk [get_pins $name/CLK]
  } else {
    lappend through {*}[get_pins -of_objects [get_cells $name] -filter "direction == output"]
  }
}
foreach corner {slow fast} {
  foreach delay {max min} {
    set worst {}
    foreach selection [list [list -through $through] [list -to $flop_d] [list -from $flop_clk]] {
      if {![llength [lindex $selection 1]]} continue
      foreach path [find_timing_paths {*}$selection -path_delay $delay -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
      }
    }
    if {![llength $worst]} { error "a1: no $delay path through the patch at $corner" }
    puts [format "a1: patch %s %s slack %+.3f ns, %s to %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
      [lindex $worst 0] [lindex $worst 1] [lindex $worst 2]]
  }
}

# clock against the base
# Only the leaf nets that the new flops join may change, and only by their
# branch: every other clock net keeps its wire.
set clock_changed {}
foreach net $signal_nets {
  if {[$net getSigType] ne "CLOCK"} continue
  set name [$net getName]
  if {[dict exists $created $name] || [dict get $after_wires $name] eq [dict get $base_wires $name]} continue
  if {[dict exists $patched $name]} {
    foreach item [dict get $base_wires $name] {
      if {$item ni [dict get $after_wires $name]} { error "a1: clock net $name lost part of its wire" }
    }
    continue
  }
  lappend clock_changed $name
}
if {[llength $clock_changed]} { error "a1: clock wires changed: [join [lrange $clock_changed 0 4] {, }]" }
puts "a1: clock nets keep their wires, the leaf nets of the new flops with a branch added"
compare_clock a1 a1.base a1.final
