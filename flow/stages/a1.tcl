source $::env(FLOW_DIR)/lib/flow.tcl
source $::env(FLOW_DIR)/lib/clock_report.tcl
source $::env(FLOW_DIR)/lib/revision.tcl
source $::env(FLOW_DIR)/lib/rule_nets.tcl

load_start a1 constraints/$design.func.sdc
set block [ord::get_db_block]

# base record
# Every net's wire, and every cell's master and place, fillers included,
# for the comparisons after routing.
set frozen_layers {Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}

proc wires_of {nets} {
  set wires {}
  foreach net $nets {
    set wire [$net getWire]
    dict set wires [$net getName] [expr {$wire eq "NULL" ? {} : [wire_paths $wire]}]
  }
  return $wires
}

proc upper {paths} {
  set kept {}
  foreach item $paths {
    set layer [lindex $item 0]
    if {$layer eq "via"} {
      if {[regexp {^(Via[3-9]|TopVia)} [lindex $item 1]]} { lappend kept $item }
    } elseif {$layer in $::frozen_layers} {
      lappend kept $item
    }
  }
  return $kept
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { lappend signal_nets $net }
}
set base_wires [wires_of $signal_nets]
set base_places [cell_places]
puts "a1: base has [dict size $base_wires] signal nets and [dict size $base_places] cells"

# Spares are dont_touch, and so are the nets of their ties.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    $iterm connect $net
  }
  $inst setDoNotTouch $kept
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# shapes of a wire, vias included, as layer and box
proc wire_shapes {wire} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
      set layer [$decoder getLayer]
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $last x y
      foreach box [$via getBoxes] {
        lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      set layer [expr {[$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer]}]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        set half [expr {[$layer getWidth] / 2}]
        lassign $last x0 y0
        lassign $point x1 y1
        lappend shapes [list $layer [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
          [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
      }
      set last $point
    }
  }
  return $shapes
}

# patch
# flow/izola_rms/a1_patch.txt names each pin that changes and its net.
set plan {}
set channel [open $::env(BLOCK_DIR)/a1_patch.txt]
foreach line [split [read $channel] \n] {
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} continue
  set pins [lassign $line name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "a1: cell $name not found" }
  foreach pin $pins {
    if {![regexp {^(\w+)=(\S+)$} $pin -> term net_name]} { error "a1: cannot read '$pin' of $name" }
    set net_name [string map {[ \\[ ] \\]} $net_name]
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL"} { error "a1: $name has no pin $term" }
    lappend plan [list $iterm $net_name]
  }
}
close $channel

# A base net that loses a pin loses its whole wire, which would otherwise
# still reach that pin, and is routed again. A base net that only gains a
# pin keeps its wire, since the router would take up the whole net. Each
# new pin is routed on a branch net of its own to the nearest sink pin of
# that net (the anchor). While the router runs, the net is held: its wire is
# saved, its pins are free, and obstructions of its shapes stand in for it,
# its Metal1, Via1 and Metal2 shapes on the anchor pin left out so that the
# branch can reach the pin. Afterwards the branch's wire joins the net's own wire (merge_branch).
# Obstructing those shapes as well left most branches short of their pins
# (runs/23).
set lost {}
set gained {}
foreach step $plan {
  lassign $step iterm net_name
  set old [$iterm getNet]
  if {$old ne "NULL"} { dict set lost [$old getName] 1 }
}
foreach step $plan {
  lassign $step iterm net_name
  set net [$block findNet $net_name]
  if {$net ne "NULL" && ![dict exists $lost $net_name]} { dict lappend gained $net_name $iterm }
}

set branches {}
dict for {name pins} $gained {
  set net [$block findNet $name]
  foreach pin $pins {
    lassign [centre $pin] x y
    set anchor NULL
    set nearest 1e18
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [centre $iterm] ax ay
      set distance [expr {abs($ax - $x) + abs($ay - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set anchor $iterm
      }
    }
    if {$anchor eq "NULL"} { error "a1: $name has no sink to anchor a branch" }
    lappend branches [list $net $pin $anchor]
    puts [format "a1: branch of %s from %s/%s to %s/%s, %.1f um" $name [[$pin getInst] getName] [[$pin getMTerm] getName] \
      [[$anchor getInst] getName] [[$anchor getMTerm] getName] [microns $nearest]]
  }
}

# A held net's wire is saved and its pins are freed.
set held {}
proc hold_net {net} {
  set saved [odb::dbWire_create [$net getBlock]]
  $saved append [$net getWire]
  odb::dbWire_destroy [$net getWire]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins $iterm
    reconnect $iterm NULL
  }
  dict set ::held $net [list $saved $pins]
}

set guards {}
dict for {name pins} $gained {
  set net [$block findNet $name]
  set keep_out {}
  foreach entry $branches {
    if {[lindex $entry 0] ne $net} continue
    set box [[lindex $entry 2] getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape layer x0 y0 x1 y1
    set near 0
    if {[$layer getName] ni {Metal1 Via1 Metal2}} { set boxes {} } else { set boxes $keep_out }
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x1 >= $bx0 && $x0 <= $bx1 && $y1 >= $by0 && $y0 <= $by1} { set near 1 }
    }
    if {!$near} { lappend guards [odb::dbObstruction_create $block {*}$shape] }
  }
  hold_net $net
}
puts "a1: [dict size $held] base nets held for [llength $branches] branches, [llength $guards] obstructions"

# Every other clock net near the patch is held too, whole, since the router
# moved a gated leaf net beside a new route. So is every signal net with a
# shape from Via3 up there, since the router, bound to Metal2 and Metal3,
# took a Via3 off a neighbour that it moved (runs/23).
set xs {}
set ys {}
foreach step $plan {
  lassign [centre [lindex $step 0]] x y
  lappend xs $x
  lappend ys $y
}
foreach entry $branches {
  lassign [centre [lindex $entry 2]] x y
  lappend xs $x
  lappend ys $y
}
set margin [um 100.0]
set region [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
lassign $region rx0 ry0 rx1 ry1
set held_clocks 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL"} continue
  if {[dict exists $held $net] || [dict exists $gained [$net getName]] || [dict exists $lost [$net getName]]} continue
  if {[$net getSigType] ne "CLOCK" && ![llength [upper [dict get $base_wires [$net getName]]]]} continue
  set shapes [wire_shapes [$net getWire]]
  set inside 0
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$x1 >= $rx0 && $x0 <= $rx1 && $y1 >= $ry0 && $y0 <= $ry1} { set inside 1; break }
  }
  if {!$inside} continue
  foreach shape $shapes { lappend guards [odb::dbObstruction_create $block {*}$shape] }
  hold_net $net
  incr held_clocks
}
puts [format "a1: %d clock nets and nets with shapes from Via3 up held whole within %.0f,%.0f to %.0f,%.0f um, %d obstructions in all" \
  $held_clocks [microns $rx0] [microns $ry0] [microns $rx1] [microns $ry1] [llength $guards]]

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
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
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
foreach name [dict keys $lost] {
  set upper_shapes [upper [dict get $base_wires $name]]
  if {[llength $upper_shapes]} {
    puts "a1: $name loses a pin and has [llength $upper_shapes] shapes on Via3 or above"
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set index 0
foreach entry $branches {
  lassign $entry net pin anchor
  set branch [odb::dbNet_create $block a1_branch_$index]
  $branch setSigType [$net getSigType]
  reconnect $pin $branch
  reconnect $anchor $branch
  lappend entry $branch
  lset branches $index $entry
  incr index
}

global_route -end_incremental -allow_congestion \
  -congestion_report_file $report_dir/a1.congestion.rpt

# The detailed router bounds every route it makes by the layer range, and
# leaves its guides for a layer above where the way is crowded, so the
# range is set to Metal2 and Metal3 while it runs. It stops at any guide
# outside the range (DRT-0155) and at any guide cut off from the rest of
# its net (DRT-0218), so each net's guides above Metal3 are moved down to
# Metal3 meanwhile, and every such net gets its own guides back afterwards.
proc guide_list {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  return $guides
}
proc put_guides {net guides} {
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    odb::dbGuide_create $net $layer $via_layer $rect $congested
  }
}
set metal3 [[ord::get_db_tech] findLayer Metal3]
set moved_guides {}
set lowered 0
foreach net [$block getNets] {
  set guides [guide_list $net]
  set low {}
  set changed 0
  foreach guide $guides {
    if {[[lindex $guide 0] getRoutingLevel] > 3} {
      lset guide 0 $metal3
      lset guide 1 $metal3
      set changed 1
      incr lowered
    }
    lappend low $guide
  }
  if {!$changed} continue
  dict set moved_guides $net $guides
  put_guides $net $low
}
puts "a1: $lowered guides of [dict size $moved_guides] nets moved down to Metal3"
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
    if {$x1 < $rx0 || $x0 > $rx1 || $y1 < $ry0 || $y0 > $ry1} continue
    lappend rule_guards [odb::dbObstruction_create $block {*}$shape]
  }
}
puts "a1: [llength $rule_guards] obstructions below Metal3 for held nets with a rule near the patch"
detailed_route -droute_end_iter 20 \
  -output_drc $report_dir/a1.drc.rpt -save_guide_updates -verbose 1
check_antennas -report_file $report_dir/a1.antenna.rpt
foreach guard $rule_guards { odb::dbObstruction_destroy $guard }
release_rule_nets a1 $held_routes

set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set routed_names [concat [dict keys $created] [dict keys $lost]]
dict for {net guides} $moved_guides {
  if {[$net getName] ni $routed_names} { put_guides $net $guides }
}

# A wire of the detailed router is a set of single segments and single vias,
# each a path of its own. A branch's paths join its net's wire, but for any
# that the net already has at the same place: the router reaches the anchor
# pin by the net's own via, which would stand there twice.
proc router_paths {wire} {
  # the decoder gives no rectangle's offsets, so those are read from the
  # wire's own data: opcode 14, then three operands
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  set paths {}
  set current {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_PATH} {
      if {[llength $current]} { lappend paths $current }
      set current [list [$decoder getLayer] [$decoder getWireType]]
      continue
    }
    if {$opcode == $odb::dbWireDecoder_POINT} {
      set step [list point {*}[lrange [$decoder getPoint] 0 1]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      set step [list point {*}[lrange [$decoder getPoint] 0 1] [$decoder getPoint_ext]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set step [list rect {*}[lindex $rects 0]]
      set rects [lrange $rects 1 end]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set step [list tech_via [$decoder getTechVia]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set step [list via [$decoder getVia]]
    } else {
      error "a1: wire opcode $opcode is not copied"
    }
    lappend current $step
  }
  if {[llength $current]} { lappend paths $current }
  return $paths
}

proc path_key {path} {
  set key [list [[lindex $path 0] getName]]
  foreach step [lrange $path 2 end] {
    if {[lindex $step 0] in {tech_via via}} {
      lappend key [list [lindex $step 0] [[lindex $step 1] getName]]
    } else {
      lappend key $step
    }
  }
  return $key
}

proc merge_branch {net branch} {
  set own {}
  foreach path [router_paths [$net getWire]] { dict set own [path_key $path] 1 }
  set copy [odb::dbWire_create [$net getBlock]]
  set encoder [odb::dbWireEncoder]
  $encoder begin $copy
  set repeated 0
  foreach path [router_paths [$branch getWire]] {
    if {[dict exists $own [path_key $path]]} {
      incr repeated
      continue
    }
    $encoder newPath [lindex $path 0] [lindex $path 1]
    foreach step [lrange $path 2 end] {
      set values [lrange $step 1 end]
      switch [lindex $step 0] {
        point { $encoder addPoint {*}$values }
        rect { $encoder addRect {*}$values }
        tech_via { $encoder addTechVia {*}$values }
        via { $encoder addVia {*}$values }
      }
    }
  }
  $encoder end
  [$net getWire] append $copy
  odb::dbWire_destroy $copy
  return $repeated
}

# branches back into their nets
foreach guard $guards { odb::dbObstruction_destroy $guard }
dict for {net entry} $held {
  lassign $entry saved pins
  if {[$net getWire] ne "NULL"} { error "a1: the router wired held net [$net getName]" }
  foreach iterm $pins { reconnect $iterm $net }
  $saved attach $net
}
foreach entry $branches {
  lassign $entry net pin anchor branch
  set wire [$branch getWire]
  if {$wire eq "NULL"} { error "a1: branch [$branch getName] of [$net getName] was not routed" }
  set paths [wire_paths $wire]
  puts "a1: branch [$branch getName] of [$net getName]: [llength $paths] segments and vias, [llength [upper $paths]] on Via3 or above"
  set repeated [merge_branch $net $branch]
  puts "a1: branch [$branch getName] joined [$net getName], $repeated of its paths already in the net's wire left out"
  reconnect $pin $net
  reconnect $anchor $net
  odb::dbNet_destroy $branch
}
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
# Each new net, and each branch as the wire that it added to its net.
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
foreach entry $branches {
  set name [[lindex $entry 0] getName]
  set added {}
  foreach item [dict get $after_wires $name] {
    if {$item ni [dict get $base_wires $name]} { lappend added $item }
  }
  dict set new_wires "$name (branch)" $added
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
dict for {name place} [cell_places] {
  if {![dict exists $base_places $name] || [dict get $base_places $name] ne $place} { lappend moved $name }
}
if {[dict size [cell_places]] != [dict size $base_places] || [llength $moved]} {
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
  if {[dict get $after_wires $name] eq [dict get $base_wires $name]} continue
  if {[dict exists $gained $name]} {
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
