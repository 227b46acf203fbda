source $::env(FLOW_DIR)/lib/flow.tcl
source $::env(FLOW_DIR)/lib/clock_report.tcl
source $::env(FLOW_DIR)/lib/revision.tcl
source $::env(FLOW_DIR)/lib/rule_nets.tcl
source $::env(FLOW_DIR)/lib/metal_patch.tcl

load_start a1 constraints/$design.func.sdc
set block [ord::get_db_block]
set frozen_layers {Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
set plan [read_plan $block $::env(BLOCK_DIR)/a1_patch.txt]

# A base net that loses a pin is routed again, as the router would leave
# it reaching that pin. One with a shape from Via3 up instead keeps its
# wire but for the paths to the pin (prune_pins), held while the router
# runs. Pruning every such net left the spare ties' Metal2 over the cluster
# rows in the way of the new pins there (runs/23). A base net that gains a
# pin keeps its wire too, since the router would take up the whole net.
# Each new pin is routed on a branch net of its own to the nearest other
# pin of that net (the anchor), and the net is held: the wire is saved,
# the pins are free, and obstructions of the shapes stand in for it, but
# for its Metal1, Via1 and Metal2 shapes on the anchor pin, so that the
# branch can reach the pin. Afterwards the branch's wire joins the net's
# own wire (merge_branch). Obstructing those shapes as well left most
# branches short of their pins (runs/23). Routes that cross the shapes
# left out are mended in a second session (flow/stages/a1_mend.tcl).
set lost {}
set gained {}
set old_names {}
foreach step $plan {
  lassign $step iterm net_name
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict lappend lost [$old getName] $iterm
    dict set old_names $iterm [$old getName]
  }
  if {[$block findNet $net_name] ne "NULL"} { dict lappend gained $net_name $iterm }
}
set pruned {}
set rerouted {}
dict for {name pins} $lost {
  set net [$block findNet $name]
  if {[llength [upper [wire_paths [$net getWire]]]]} {
    prune_pins $net $pins
    dict set pruned $name 1
  } else {
    dict set rerouted $name 1
    dict unset gained $name
  }
}

# A base signal net that gains a pin and has no shape from Via3 up is
# routed again whole, as a net that loses one is: its branch would have
# ended beside the anchor's own via, which the branch route cannot see
# (run Q, net1659). Clock nets keep their wires and take branches.
foreach name [dict keys $gained] {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
  if {[llength [upper [wire_paths [$net getWire]]]]} continue
  dict set rerouted $name 1
  dict unset gained $name
}

# New pins of one net that share an anchor share one branch. The anchor is
# the nearest pin that the net's driver reaches on Metal1 to Metal3, so
# that the branch adds no metal to a gate that only a wire from Via3 up
# joins to the driver: a branch to the nearest pin of all broke the
# antenna ratio of such a gate (run Q, _08323_ at _29314_/B1).
set anchored {}
dict for {name pins} $gained {
  set net [$block findNet $name]
  set island [driver_island $net]
  foreach pin $pins {
    lassign [centre $pin] x y
    set anchor NULL
    set nearest 1e18
    foreach iterm [$net getITerms] {
      if {$iterm in $pins} continue
      if {[llength $island] && $iterm ni $island} continue
      lassign [centre $iterm] ax ay
      set distance [expr {abs($ax - $x) + abs($ay - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set anchor $iterm
      }
    }
    if {$anchor eq "NULL"} { error "a1: $name has no pin to anchor a branch" }
    dict lappend anchored [list $net $anchor] $pin
    puts [format "a1: branch of %s from %s/%s to %s/%s, %.1f um" $name [[$pin getInst] getName] [[$pin getMTerm] getName] \
      [[$anchor getInst] getName] [[$anchor getMTerm] getName] [microns $nearest]]
  }
}
set branches {}
dict for {key pins} $anchored {
  lassign $key net anchor
  lappend branches [list $net $pins $anchor]
}

set held {}
set guards {}
foreach name [lsort -unique [concat [dict keys $pruned] [dict keys $gained]]] {
  set net [$block findNet $name]
  set keep_out {}
  foreach entry $branches {
    if {[lindex $entry 0] ne $net} continue
    set box [[lindex $entry 2] getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  hold_net $net $keep_out
}
puts "a1: [dict size $held] base nets held for [llength $branches] branches, [llength $guards] obstructions"

# Every other clock net near the patch is held too, whole, since the router
# moved a gated leaf net beside a new route. So is every signal net with a
# shape from Via3 up there, since the router, bound to Metal2 and Metal3,
# took a Via3 off a neighbour that it moved (runs/23).
# The region is every place within 100 um of a changed pin or of the way
# between a branch's two pins, in 20 um tiles.
set tile [um 20.0]
set region {}
proc mark_region {x0 y0 x1 y1} {
  for {set tx [expr {$x0 / $::tile}]} {$tx <= $x1 / $::tile} {incr tx} {
    for {set ty [expr {$y0 / $::tile}]} {$ty <= $y1 / $::tile} {incr ty} { dict set ::region "$tx $ty" 1 }
  }
}
proc in_region {x0 y0 x1 y1} {
  for {set tx [expr {$x0 / $::tile}]} {$tx <= $x1 / $::tile} {incr tx} {
    for {set ty [expr {$y0 / $::tile}]} {$ty <= $y1 / $::tile} {incr ty} {
      if {[dict exists $::region "$tx $ty"]} { return 1 }
    }
  }
  return 0
}
set margin [um 100.0]
foreach step $plan {
  lassign [centre [lindex $step 0]] x y
  mark_region [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]
}
foreach entry $branches {
  lassign [centre [lindex $entry 2]] x1 y1
  foreach pin [lindex $entry 1] {
    lassign [centre $pin] x0 y0
    mark_region [expr {min($x0, $x1) - $margin}] [expr {min($y0, $y1) - $margin}] [expr {max($x0, $x1) + $margin}] [expr {max($y0, $y1) + $margin}]
  }
}
set held_clocks 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL"} continue
  if {[llength [$net getBTerms]]} continue
  if {[dict exists $held $net] || [dict exists $gained [$net getName]] || [dict exists $lost [$net getName]]} continue
  if {[$net getSigType] ne "CLOCK" && ![llength [upper [wire_paths [$net getWire]]]]} continue
  set inside 0
  foreach shape [wire_shapes [$net getWire]] {
    if {[in_region {*}[lrange $shape 1 4]]} { set inside 1; break }
  }
  if {!$inside} continue
  hold_net $net
  incr held_clocks
}
puts [format "a1: %d clock nets and nets with shapes from Via3 up held whole in %.0f um2 round the patch, %d obstructions in all" \
  $held_clocks [expr {[dict size $region] * [microns $tile] * [microns $tile]}] [llength $guards]]

# The global router takes up the nets that change between its start and
# end calls, so the patch is made between them. Metal4 and Metal5 are given
# no room, so that the new routes stay below Via3. A narrower layer range
# would not serve: the router then fails on the old wires above it.
set_global_routing_layer_adjustment Metal4 1.0
set_global_routing_layer_adjustment Metal5 1.0
global_route -start_incremental -allow_congestion

set created {}
set changed_pins 0
foreach step $plan {
  lassign $step iterm net_name
  set old_name [expr {[dict exists $old_names $iterm] ? [dict get $old_names $iterm] : "-"}]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    dict set created $net_name 1
  }
  reconnect $iterm $net
  incr changed_pins
  puts "a1: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $old_name -> $net_name"
}
puts "a1: $changed_pins pins changed, [dict size $created] nets created, [dict size $gained] base nets gain pins, [dict size $lost] base nets lose pins"
foreach name [dict keys $rerouted] { odb::dbWire_destroy [[$block findNet $name] getWire] }
puts "a1: [dict size $rerouted] base nets that lose a pin, or gain one and have no shape from Via3 up, routed again: [join [dict keys $rerouted] {, }]"
set index 0
foreach entry $branches {
  lassign $entry net pins anchor
  set branch [odb::dbNet_create $block a1_branch_$index]
  $branch setSigType [$net getSigType]
  foreach pin $pins { reconnect $pin $branch }
  reconnect $anchor $branch
  lappend entry $branch
  lset branches $index $entry
  incr index
}

global_route -end_incremental -allow_congestion \
  -congestion_report_file $report_dir/a1.congestion.rpt

# first route
# Guides above Metal3 are moved down to it (lower_guides), and stay there
# until the second session puts the base's guides back.
lower_guides $block
set_routing_layers -signal Metal2-Metal3 -clock Metal2-Metal3

set held_routes [hold_rule_nets a1]

# The held nets with a rule leave their shapes below Metal3 out of the
# obstructions (flow/lib/reroute.tcl). Near the patch they are added, since
# new routes ran into clock branch nets' Metal2 there.
set rule_guards {}
dict for {net entry} [lindex $held_routes 0] {
  foreach shape [wire_shapes [lindex $entry 1]] {
    lassign $shape layer x0 y0 x1 y1
    if {[$layer getName] ni {Metal1 Via1 Metal2 Via2}} continue
    if {![in_region $x0 $y0 $x1 $y1]} continue
    lappend rule_guards [odb::dbObstruction_create $block {*}$shape]
  }
}
puts "a1: [llength $rule_guards] obstructions below Metal3 for held nets with a rule near the patch"
detailed_route -droute_end_iter 20 \
  -output_drc $report_dir/a1.drc.rpt -save_guide_updates -verbose 1
foreach guard $rule_guards { odb::dbObstruction_destroy $guard }
release_rule_nets a1 $held_routes

# A branch's paths join its net's wire, but for any that the net already has
# at the same place: the router reaches the anchor pin by the net's own
# via, which would stand there twice. A branch via whose cut stands on or
# within 0.3 um of a cut of the net's own goes too, where the net stays in
# one piece without it, since the router could not see the net's via there
# (runs/23). Where the branch needs it to reach the pin, a via alone that
# stands in line with such a via of the net's own, both up from the pin's
# layer, gives way to a wire on the upper layer between the two (a bridge),
# so that the two vias' pads no longer stand a notch apart (run R, _08006_:
# Metal1 and Metal2 spacing on one net).
proc bridge_path {path own_paths} {
  if {[llength $path] != 4} { return {} }
  lassign [lrange $path 2 3] point via
  if {[lindex $point 0] ne "point" || [lindex $via 0] ni {tech_via via}} { return {} }
  set cut [lindex $via 1]
  if {[[lindex $path 0] getName] ne [[$cut getBottomLayer] getName]} { return {} }
  lassign [lrange $point 1 2] x y
  set best {}
  foreach own $own_paths {
    set last {}
    foreach step [lrange $own 2 end] {
      if {[lindex $step 0] eq "point"} {
        set last [lrange $step 1 2]
        continue
      }
      if {[lindex $step 0] ni {tech_via via} || ![llength $last]} continue
      set other [lindex $step 1]
      if {[[$other getBottomLayer] getName] ne [[$cut getBottomLayer] getName]} continue
      if {[[$other getTopLayer] getName] ne [[$cut getTopLayer] getName]} continue
      lassign $last u v
      if {($u != $x && $v != $y) || ($u == $x && $v == $y)} continue
      set distance [expr {abs($u - $x) + abs($v - $y)}]
      if {$distance > [um 1.0]} continue
      if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $u $v] }
    }
  }
  if {![llength $best]} { return {} }
  lassign $best - u v
  return [list [$cut getTopLayer] [lindex $path 1] [list point $x $y] [list point $u $v]]
}
proc merge_branch {net branch} {
  set own_paths [router_paths [$net getWire]]
  set own {}
  foreach path $own_paths { dict set own [path_key $path] 1 }
  set added {}
  set repeated 0
  foreach path [router_paths [$branch getWire]] {
    if {[dict exists $own [path_key $path]]} {
      incr repeated
      continue
    }
    lappend added $path
  }

  set spacing [um 0.3]
  set own_shapes [lmap path $own_paths {path_shapes $path}]
  set own_cuts {}
  foreach shapes $own_shapes {
    foreach shape $shapes {
      if {[regexp {^Via} [lindex $shape 0]]} { lappend own_cuts $shape }
    }
  }
  set pins {}
  foreach iterm [concat [$net getITerms] [$branch getITerms]] { lappend pins [iterm_shapes $iterm] }
  set dropped 0
  set bridged 0
  set index 0
  while {$index < [llength $added]} {
    set shapes [path_shapes [lindex $added $index]]
    set close 0
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {![regexp {^Via} $layer]} continue
      if {[touches [list [list $layer [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]] $own_cuts]} { set close 1 }
    }
    if {$close} {
      set rest [concat $own_shapes [lmap path [lreplace $added $index $index] {path_shapes $path}]]
      if {[all_joined $rest $pins]} {
        set added [lreplace $added $index $index]
        incr dropped
        continue
      }
      set bridge [bridge_path [lindex $added $index] $own_paths]
      if {[llength $bridge]} {
        set trial [lreplace $added $index $index $bridge]
        if {[all_joined [concat $own_shapes [lmap path $trial {path_shapes $path}]] $pins]} {
          set added $trial
          incr bridged
          incr index
          continue
        }
      }
    }
    incr index
  }

  set copy [odb::dbWire_create [$net getBlock]]
  encode_paths $copy $added
  [$net getWire] append $copy
  odb::dbWire_destroy $copy
  return [list $repeated $dropped $bridged]
}

# branches back into their nets
release_held
foreach entry $branches {
  lassign $entry net pins anchor branch
  set wire [$branch getWire]
  if {$wire eq "NULL"} { error "a1: branch [$branch getName] of [$net getName] was not routed" }
  set paths [wire_paths $wire]
  puts "a1: branch [$branch getName] of [$net getName]: [llength $paths] segments and vias, [llength [upper $paths]] on Via3 or above"
  lassign [merge_branch $net $branch] repeated dropped bridged
  puts "a1: branch [$branch getName] joined [$net getName], $repeated of its paths already in the net's wire left out, $dropped vias beside the net's own dropped, $bridged bridged to it"
  foreach pin $pins { reconnect $pin $net }
  reconnect $anchor $net
  odb::dbNet_destroy $branch
}
global_connect
save_stage a1_route
