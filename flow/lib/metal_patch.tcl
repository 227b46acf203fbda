# Wiring changes on a routed database, for revision A1's two sessions
# (flow/stages/a1.tcl, flow/stages/a1_mend.tcl). Needs wire_paths
# (flow/lib/rule_nets.tcl) and ::frozen_layers.

# every net's wire as paths and vias, for comparisons
proc wires_of {nets} {
  set wires {}
  foreach net $nets {
    set wire [$net getWire]
    dict set wires [$net getName] [expr {$wire eq "NULL" ? {} : [wire_paths $wire]}]
  }
  return $wires
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { lappend nets $net }
  }
  return $nets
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

proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# patch list
# flow/izola_rms/a1_patch.txt names each pin that changes and its net.
proc read_plan {block file} {
  set plan {}
  set channel [open $file]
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
  return $plan
}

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

# shapes of a wire, vias and the router's patches included, as layer and
# box
proc wire_shapes {wire} {
  set tech [ord::get_db_tech]
  set shapes {}
  foreach path [router_paths $wire] {
    foreach shape [path_shapes $path] {
      lset shape 0 [$tech findLayer [lindex $shape 0]]
      lappend shapes $shape
    }
  }
  return $shapes
}

# A held net's wire is saved, its pins are freed, and obstructions of its
# shapes stand in for it while the router runs. The router fails on a port
# that is cut from its net, so a net with a port is never held.
proc hold_net {net {keep_out {}}} {
  set block [$net getBlock]
  if {[llength [$net getBTerms]]} { error "a1: [$net getName] has a port and cannot be held" }
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape layer x0 y0 x1 y1
    set near 0
    if {[$layer getName] in {Metal1 Via1 Metal2}} {
      foreach box $keep_out {
        lassign $box bx0 by0 bx1 by1
        if {$x1 >= $bx0 && $x0 <= $bx1 && $y1 >= $by0 && $y0 <= $by1} { set near 1 }
      }
    }
    if {!$near} { lappend ::guards [odb::dbObstruction_create $block {*}$shape] }
  }
  set saved [odb::dbWire_create $block]
  $saved append [$net getWire]
  odb::dbWire_destroy [$net getWire]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins $iterm
    reconnect $iterm NULL
  }
  dict set ::held $net [list $saved $pins]
}

proc release_held {} {
  foreach guard $::guards { odb::dbObstruction_destroy $guard }
  set ::guards {}
  dict for {net entry} $::held {
    lassign $entry saved pins
    if {[$net getWire] ne "NULL"} { error "a1: the router wired held net [$net getName]" }
    foreach iterm $pins { reconnect $iterm $net }
    $saved attach $net
  }
  set ::held {}
}

# The detailed router bounds every route it makes by the layer range, and
# leaves its guides for a layer above where the way is crowded, so the
# range is set to Metal2 and Metal3 while it runs. It stops at any guide
# outside the range (DRT-0155) and at any guide cut off from the rest of
# its net (DRT-0218), so each net's guides above Metal3 are moved down to
# Metal3 meanwhile.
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

proc lower_guides {block} {
  set metal3 [[ord::get_db_tech] findLayer Metal3]
  set lowered 0
  set nets 0
  foreach net [$block getNets] {
    set low {}
    set changed 0
    foreach guide [guide_list $net] {
      if {[[lindex $guide 0] getRoutingLevel] > 3} {
        lset guide 0 $metal3
        lset guide 1 $metal3
        set changed 1
        incr lowered
      }
      lappend low $guide
    }
    if {!$changed} continue
    incr nets
    put_guides $net $low
  }
  puts "a1: $lowered guides of $nets nets moved down to Metal3"
}

# A wire of the detailed router is a set of single segments and single vias,
# each a path of its own.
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
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
      if {[llength $current]} { lappend paths $current }
      set current [list [$decoder getLayer] [$decoder getWireType]]
      continue
    }
    if {$opcode == $odb::dbWireDecoder_ITERM || $opcode == $odb::dbWireDecoder_BTERM || $opcode == $odb::dbWireDecoder_RULE} continue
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

proc encode_paths {wire paths} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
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
}

# shapes of one router path, as layer name and box
proc path_shapes {path} {
  set layer [lindex $path 0]
  set shapes {}
  set last {}
  foreach step [lrange $path 2 end] {
    switch [lindex $step 0] {
      point {
        set point [lrange $step 1 2]
        if {[llength $last]} {
          set half [expr {[$layer getWidth] / 2}]
          lassign $last x0 y0
          lassign $point x1 y1
          lappend shapes [list [$layer getName] [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
            [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
        }
        set last $point
      }
      rect {
        lassign [lrange $step 1 4] dx0 dy0 dx1 dy1
        lassign $last x y
        lappend shapes [list [$layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
      }
      tech_via - via {
        set via [lindex $step 1]
        lassign $last x y
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        set layer [expr {[$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer]}]
      }
    }
  }
  return $shapes
}

proc iterm_shapes {iterm} {
  set shapes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  if {![llength $shapes]} { error "a1: no shapes for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return $shapes
}

# whether the paths' shapes join every pin into one
# The pins that a net's driver reaches through Metal1 to Metal3 and Via1 and
# Via2 alone, the driver included; none where a port drives the net.
proc driver_island {net} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver $iterm }
  }
  if {$driver eq "NULL"} { return {} }
  set rest {}
  foreach path [router_paths [$net getWire]] {
    foreach shape [path_shapes $path] {
      if {[lindex $shape 0] in {Metal1 Via1 Metal2 Via2 Metal3}} { lappend rest $shape }
    }
  }
  set reached [iterm_shapes $driver]
  set grew 1
  while {$grew} {
    set grew 0
    set left {}
    foreach shape $rest {
      if {[touches [list $shape] $reached]} {
        lappend reached $shape
        set grew 1
      } else {
        lappend left $shape
      }
    }
    set rest $left
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[touches [iterm_shapes $iterm] $reached]} { lappend pins $iterm }
  }
  return $pins
}
proc all_joined {shapes pins} {
  if {[llength $pins] < 2} { return 1 }
  set count [llength $shapes]
  set reached {}
  set front {}
  for {set i 0} {$i < $count} {incr i} {
    if {[touches [lindex $shapes $i] [lindex $pins 0]]} {
      dict set reached $i 1
      lappend front $i
    }
  }
  while {[llength $front]} {
    set next {}
    foreach i $front {
      for {set j 0} {$j < $count} {incr j} {
        if {[dict exists $reached $j]} continue
        if {![touches [lindex $shapes $i] [lindex $shapes $j]]} continue
        dict set reached $j 1
        lappend next $j
      }
    }
    set front $next
  }
  foreach pin [lrange $pins 1 end] {
    set joined 0
    foreach i [dict keys $reached] {
      if {[touches [lindex $shapes $i] $pin]} { set joined 1; break }
    }
    if {!$joined} { return 0 }
  }
  return 1
}

proc touches {shapes others} {
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    foreach other $others {
      lassign $other other_layer u0 v0 u1 v1
      if {$layer eq $other_layer && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} { return 1 }
    }
  }
  return 0
}

# A pin leaves a routed net without a new route for the net: the paths
# that reach the pin go, and so does every path that is left hanging from
# them, back to the first path that still joins two others or a pin. The
# rest must still join every remaining pin. Paths from Via3 up stay, so
# their masks stay as they are, and so does the path under such a path, so
# that a stub from them keeps its landing.
proc prune_pins {net iterms} {
  set paths [router_paths [$net getWire]]
  set shapes [lmap path $paths {path_shapes $path}]
  set count [llength $paths]
  set cut {}
  set names {}
  foreach iterm $iterms {
    lappend cut {*}[iterm_shapes $iterm]
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {$iterm ni $iterms} { lappend pins [iterm_shapes $iterm] }
  }

  # paths that touch, and pins that each path touches
  set near {}
  set pinned {}
  for {set i 0} {$i < $count} {incr i} {
    dict set near $i {}
    dict set pinned $i 0
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[touches [lindex $shapes $i] [lindex $shapes $j]]} {
        dict lappend near $i $j
        dict lappend near $j $i
      }
    }
    foreach pin $pins {
      if {[touches [lindex $shapes $i] $pin]} { dict incr pinned $i }
    }
  }

  set frozen {}
  for {set i 0} {$i < $count} {incr i} {
    foreach shape [lindex $shapes $i] {
      if {[lindex $shape 0] ni {Metal1 Via1 Metal2 Via2 Metal3}} { dict set frozen $i 1 }
    }
  }
  set kept_under {}
  dict for {i -} $frozen {
    dict set kept_under $i 1
    foreach j [dict get $near $i] { dict set kept_under $j 1 }
  }

  set gone {}
  for {set i 0} {$i < $count} {incr i} {
    if {[touches [lindex $shapes $i] $cut]} { dict set gone $i 1 }
  }
  if {![dict size $gone]} { error "a1: no path of [$net getName] reaches [join $names {, }]" }
  set front [dict keys $gone]
  while {[llength $front]} {
    set next {}
    foreach i $front {
      foreach j [dict get $near $i] {
        if {[dict exists $gone $j] || [dict exists $kept_under $j]} continue
        set contacts [dict get $pinned $j]
        foreach k [dict get $near $j] {
          if {![dict exists $gone $k]} { incr contacts }
        }
        if {$contacts <= 1} {
          dict set gone $j 1
          lappend next $j
        }
      }
    }
    set front $next
  }

  set kept {}
  set removed {}
  for {set i 0} {$i < $count} {incr i} {
    if {[dict exists $gone $i]} {
      if {[dict exists $frozen $i]} { error "a1: [$net getName] would lose a shape from Via3 up to free [join $names {, }]" }
      lappend removed [lindex $paths $i]
    } else {
      lappend kept $i
    }
  }

  if {![all_joined [lmap i $kept {lindex $shapes $i}] $pins]} {
    error "a1: [$net getName] would fall apart without the paths to [join $names {, }]"
  }

  set block [$net getBlock]
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  encode_paths $wire [lmap i $kept {lindex $paths $i}]
  foreach iterm $iterms { reconnect $iterm NULL }
  puts "a1: [join $names {, }] left [$net getName]: [llength $removed] of $count paths removed"
}
