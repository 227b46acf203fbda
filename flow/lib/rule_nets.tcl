# Nets with a non-default rule on a routed database
# Procedures for the stages after routing that route a few nets again on
# the base: the post-route repair (flow/stages/post_route.tcl) and the
# trunk spacing stage (flow/stages/trunk_space.tcl). Needs held_shapes
# (flow/lib/reroute.tcl).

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
#
# The router reads a routed wire at its layer's default width, whatever
# rule the net has: the rule shapes only what it routes itself. So it reads
# the double-width trunk wires (rule clock_trunk, 0.4 um on Metal4 and
# Metal5) at 0.2 um, and a new route on the next track, 0.48 um off, comes
# 0.18 um from the real wire once it is put back (M4.b and M4.e, runs/21).
# Two stand-ins were tried in a probe (runs/22): a rule of the trunk's
# width and no spacing changed nothing, since the width is not read; a rule
# of the default width and 0.52 um spacing (the rule's spacing and the
# unread half-width) found 283 places where the trunk's old neighbours stood
# nearer, and moved 25 trunk nets to mend them. The trunk spacing stage
# instead finds the signal nets that lie within the trunk rule's spacing of
# a real trunk wire (trunk_neighbours) and routes them again, their wires
# destroyed, with the trunk held as obstructions of its full width
# (hold_rule_nets), as the ECO's routes do. It does so in a session of its
# own: the router reads the database once a session and later takes up
# only changed nets and cells, not new obstructions, so a second route in
# the post-route session passed through the obstructions (runs/22) or left
# a near route alone (runs/21).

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

# The nets, among the given ones, that have a Metal4 or Metal5 segment or
# via shape within the trunk rule's spacing of a trunk wire at its real
# width. Trunk shapes are bucketed by 20 um tiles.
proc trunk_neighbours {nets} {
  set block [ord::get_db_block]
  set tile [um 20.0]
  set buckets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
    foreach shape [held_shapes $net $rule] {
      lassign $shape layer x0 y0 x1 y1
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL" || [$layer_rule getWidth] <= [$layer getWidth]} continue
      set gap [expr {max([$layer_rule getSpacing], [$layer getSpacing])}]
      set box [list [$layer getName] [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}] [$net getName]]
      for {set tx [expr {[lindex $box 1] / $tile}]} {$tx <= [lindex $box 3] / $tile} {incr tx} {
        for {set ty [expr {[lindex $box 2] / $tile}]} {$ty <= [lindex $box 4] / $tile} {incr ty} {
          dict lappend buckets $tx,$ty $box
        }
      }
    }
  }
  # held_shapes draws each segment at its net's rule width: the branch
  # rule has the default widths, which is what a signal net has.
  set default_widths [$block findNonDefaultRule clock_branch]
  set near {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} continue
    foreach shape [held_shapes $net $default_widths] {
      lassign $shape layer x0 y0 x1 y1
      if {[$layer getName] ni {Metal4 Metal5}} continue
      set found ""
      for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile && $found eq ""} {incr tx} {
        for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile && $found eq ""} {incr ty} {
          if {![dict exists $buckets $tx,$ty]} continue
          foreach box [dict get $buckets $tx,$ty] {
            lassign $box name bx0 by0 bx1 by1 trunk
            if {$name eq [$layer getName] && $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
              set found "[$net getName] ($name, near $trunk at [format %.3f [microns $x0]] [format %.3f [microns $y0]] um)"
              break
            }
          }
        }
      }
      if {$found ne ""} {
        dict set near $net $found
        break
      }
    }
  }
  return $near
}
