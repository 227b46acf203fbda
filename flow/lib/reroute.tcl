# Routing again on a routed database
# Procedures for the stages that route a few nets again on a routed
# database: the post-route repair of the base revision and the ECO.
# Needs diode_cell (route.tcl).

# held nets
# The detailed router takes up every net that has a non-default rule, here
# the clock trunk and its balance nets (rule clock_trunk) and the branch
# nets below them (rule clock_branch): with their rule on, it moved 17 of
# the trunk nets and sinks by up to 0.16 ns. With the rule off it keeps
# their shapes but writes them back without the rule, the wider Metal4 and
# Metal5 segments of the trunk at the default width. So each one's wire and
# rule are saved and put back after routing.
#
# While the router runs, each held net is taken off its pins and its wires,
# and obstructions of the same shapes, its vias included, stand in for it.
# (As a special net with pins it stopped the router with DRT-0300.) The
# first ECO sign-off, with the held nets routed at default width, found new
# routes on Metal5 within the spacing of the restored trunk (9 M5.b), and
# obstructions beside the trunk broke the spacing of its old neighbours.
proc held_shapes {net rule} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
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
        set layer_rule [$rule getLayerRule $layer]
        set half [expr {($layer_rule eq "NULL" ? [$layer getWidth] : [$layer_rule getWidth]) / 2}]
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

# Takes every routed net with a non-default rule off its pins and wires,
# with obstructions in its place, and returns what release_rule_nets needs.
# Shapes below Metal3 are left out: they are the via stacks onto the clock
# cells' pins, where obstructions took the access of neighbouring signal
# pins (DRT-0300).
proc hold_rule_nets {tag} {
  set block [ord::get_db_block]
  set held {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
    set saved [odb::dbWire_create $block]
    $saved append [$net getWire]
    dict set held $net [list $rule $saved]
    $net setNonDefaultRule NULL
  }
  puts "$tag: [dict size $held] nets with a non-default rule held"
  set guards {}
  dict for {net entry} $held {
    foreach shape [held_shapes $net [lindex $entry 0]] {
      if {[[lindex $shape 0] getName] in {Metal1 Via1 Metal2 Via2}} continue
      lappend guards [odb::dbObstruction_create $block {*}$shape]
    }
    odb::dbWire_destroy [$net getWire]
    $net clearGuides
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins $iterm
      $iterm disconnect
    }
    dict lappend held $net $pins
  }
  puts "$tag: [llength $guards] obstructions stand in for the held nets"
  return [list $held $guards]
}

# Puts the held nets' pins, wires and rules back, and stops if the router
# wired one of them meanwhile.
proc release_rule_nets {tag state} {
  lassign $state held guards
  foreach guard $guards { odb::dbObstruction_destroy $guard }
  dict for {net entry} $held {
    lassign $entry rule saved pins
    if {[$net getWire] ne "NULL"} {
      error "$tag: the router wired held net [$net getName]"
    }
    foreach iterm $pins { $iterm connect $net }
    $saved attach $net
    $net setNonDefaultRule $rule
  }
}

# antennas
# Up to three rounds of OpenROAD's repair on the detailed routes, each
# routing the changed nets again.
proc antenna_rounds {tag drc_report} {
  for {set round 0} {$round < 3} {incr round} {
    set violations [check_antennas]
    puts "$tag: antenna round $round, $violations nets over the ratio"
    if {!$violations} break
    repair_antennas $::diode_cell -iterations 1 -ratio_margin 30
    detailed_route -droute_end_iter 20 -output_drc $drc_report -save_guide_updates -verbose 1
  }
}
