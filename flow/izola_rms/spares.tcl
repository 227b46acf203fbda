# spare-cell clusters
# The plan is in the specification (Floorplan, Spare cells). The clusters
# are placed here, after global placement, where every standard cell has a
# place, and are legalized with the rest at detailed placement.
#
# Cluster sites: the core is cut into spare_columns x spare_rows tiles. A
# tile that holds at least spare_min_cells standard cells outside regions
# gets a cluster at the median of those cells, so that the cluster stands
# where logic is. Then, while some standard cell lies further than
# spare_reach from every cluster, one more cluster goes in at the median of
# the uncovered cells within spare_reach of the farthest one. Cells of a
# region (capture bands, output column) count for the distance. A site that
# falls in a macro (with its halo) or in a region, which keeps every other
# cell out, moves out of it by the shortest way.
#
# Every cell of a cluster is named spare_<cluster>_<kind>_<n>. Its inputs are
# tied low by the cluster's own tie cells, at most eight pins a tie cell
# (the kit's fanout limit), its outputs are left open, and the logic cells,
# their ties and tie nets are dont_touch. The flops (sdfrbpq_1, scan flop
# with reset) have their clock, reset and scan pins tied too, so they stay
# out of the clock tree and the scan chains, and are not dont_touch, since a
# dont_touch flop stops the tree builder.

set spare_columns 10
set spare_rows 2
set spare_min_cells 200
set spare_reach 240.0
set spare_prefix spare_

# kind, kit cell, count a cluster
set spare_mix {
  inv   sg13g2_inv_2      2
  nand2 sg13g2_nand2_2    1
  nor2  sg13g2_nor2_2     1
  aoi21 sg13g2_a21oi_2    1
  oai21 sg13g2_o21ai_1    1
  mux2  sg13g2_mux2_2     1
  xor2  sg13g2_xor2_1     1
  buf   sg13g2_buf_4      1
  dff   sg13g2_sdfrbpq_1  1
}
set spare_tie sg13g2_tielo
set spare_tie_pin L_LO
set spare_tie_fanout 8

proc spare_sites {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cx0 [microns [$core xMin]]
  set cy0 [microns [$core yMin]]
  set tile_w [expr {[microns [$core dx]] / $::spare_columns}]
  set tile_h [expr {[microns [$core dy]] / $::spare_rows}]
  set cells {}
  set free {}
  set ::spare_keepouts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      lappend ::spare_keepouts [list [expr {[microns [$box xMin]] - $::macro_halo}] [expr {[microns [$box yMin]] - $::macro_halo}] \
        [expr {[microns [$box xMax]] + $::macro_halo}] [expr {[microns [$box yMax]] + $::macro_halo}]]
      continue
    }
    if {[$master getType] ne "CORE"} continue
    if {[string match $::spare_prefix* [$inst getName]]} continue
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend cells [list $x $y]
    if {[$inst getGroup] eq "NULL" && ![$inst isFixed]} { lappend free [list $x $y] }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend ::spare_keepouts [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  set ::spare_core [list $cx0 $cy0 [microns [$core xMax]] [microns [$core yMax]]]
  if {![llength $free]} { error "spares: no placed standard cell" }

  set sites {}
  for {set row 0} {$row < $::spare_rows} {incr row} {
    for {set column 0} {$column < $::spare_columns} {incr column} {
      set x0 [expr {$cx0 + $column * $tile_w}]
      set y0 [expr {$cy0 + $row * $tile_h}]
      set inside {}
      foreach cell $free {
        lassign $cell x y
        if {$x >= $x0 && $x < $x0 + $tile_w && $y >= $y0 && $y < $y0 + $tile_h} { lappend inside $cell }
      }
      if {[llength $inside] < $::spare_min_cells} continue
      lappend sites [spare_outside [spare_median $inside]]
    }
  }

  # cover what the tiles leave
  while 1 {
    set far {}
    set far_distance 0.0
    set uncovered {}
    foreach cell $cells {
      set distance [spare_distance $cell $sites]
      if {$distance > $::spare_reach} { lappend uncovered $cell }
      if {$distance > $far_distance} {
        set far_distance $distance
        set far $cell
      }
    }
    if {$far_distance <= $::spare_reach} break
    set group {}
    foreach cell $uncovered {
      if {[spare_distance $cell [list $far]] <= $::spare_reach} { lappend group $cell }
    }
    set site [spare_outside [spare_median $group]]
    if {[spare_distance $far [list $site]] > $::spare_reach} { set site [spare_outside $far] }
    if {[spare_distance $far [list $site]] > $::spare_reach} {
      error [format "spares: no free place within %.0f um of the cell at %.1f %.1f" $::spare_reach {*}$far]
    }
    lappend sites $site
  }
  return $sites
}

# The point, moved out of any macro (with its halo) or region that holds it,
# by the shortest way that stays in the core and out of the others.
proc spare_outside {point} {
  set margin 6.0
  for {set pass 0} {$pass < 4} {incr pass} {
    lassign $point px py
    set holder {}
    foreach box $::spare_keepouts {
      lassign $box x0 y0 x1 y1
      if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} { set holder $box; break }
    }
    if {$holder eq ""} { return $point }
    lassign $holder x0 y0 x1 y1
    lassign $::spare_core cx0 cy0 cx1 cy1
    set best {}
    set best_move 1e12
    foreach candidate [list [list [expr {$x0 - $margin}] $py] [list [expr {$x1 + $margin}] $py] \
                            [list $px [expr {$y0 - $margin}]] [list $px [expr {$y1 + $margin}]]] {
      lassign $candidate x y
      if {$x < $cx0 || $x > $cx1 || $y < $cy0 || $y > $cy1} continue
      set blocked 0
      foreach box $::spare_keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} { set blocked 1 }
      }
      set move [expr {abs($x - $px) + abs($y - $py)}]
      if {!$blocked && $move < $best_move} {
        set best $candidate
        set best_move $move
      }
    }
    if {$best eq ""} { error [format "spares: no way out of the keep-out around %.1f %.1f" $px $py] }
    set point $best
  }
  return $point
}

proc spare_median {cells} {
  set xs [lsort -real [lmap cell $cells {lindex $cell 0}]]
  set ys [lsort -real [lmap cell $cells {lindex $cell 1}]]
  set middle [expr {[llength $cells] / 2}]
  list [lindex $xs $middle] [lindex $ys $middle]
}

proc spare_distance {cell sites} {
  lassign $cell x y
  set best 1e12
  foreach site $sites {
    lassign $site sx sy
    set best [expr {min($best, hypot($x - $sx, $y - $sy))}]
  }
  return $best
}

proc place_spares {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set sites [spare_sites]
  set row_height 3.78
  set cells 0
  set index 0
  set touched {}
  foreach site [lsort -real -index 0 $sites] {
    lassign $site sx sy
    set cluster [format "%s%02d" $::spare_prefix $index]
    set logic_pins {}
    set flop_pins {}
    set placed {}
    foreach {kind cell count} $::spare_mix {
      set master [$db findMaster $cell]
      if {$master eq "NULL"} { error "spares: no cell $cell" }
      for {set n 0} {$n < $count} {incr n} {
        set inst [odb::dbInst_create $block $master ${cluster}_${kind}_$n]
        lappend placed $inst
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          if {$kind eq "dff"} { lappend flop_pins $iterm } else { lappend logic_pins $iterm }
        }
        if {$kind ne "dff"} { lappend touched $inst }
      }
    }
    # ties: the logic's first, then the flops', so that no tie net joins both
    set tie_index 0
    foreach {pins touch} [list $logic_pins 1 $flop_pins 0] {
      for {set first 0} {$first < [llength $pins]} {incr first $::spare_tie_fanout} {
        set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] ${cluster}_tie_$tie_index]
        set net [odb::dbNet_create $block ${cluster}_tie_net_$tie_index]
        [$tie findITerm $::spare_tie_pin] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $::spare_tie_fanout - 1}]] { $iterm connect $net }
        if {$touch} { lappend touched $tie $net }
        lappend placed $tie
        incr tie_index
      }
    }
    # three rows around the site, west to east
    set widths {0 0 0}
    foreach inst $placed {
      set row [expr {[lsearch $placed $inst] % 3}]
      lset widths $row [expr {[lindex $widths $row] + [microns [[$inst getMaster] getWidth]]}]
    }
    set x_at [lmap width $widths {expr {$sx - $width / 2}}]
    foreach inst $placed {
      set row [expr {[lsearch $placed $inst] % 3}]
      set y [expr {$sy + ($row - 1) * $row_height}]
      $inst setLocation [um [lindex $x_at $row]] [um $y]
      $inst setPlacementStatus PLACED
      lset x_at $row [expr {[lindex $x_at $row] + [microns [[$inst getMaster] getWidth]]}]
    }
    incr cells [llength $placed]
    incr index
  }
  # supplies first: global_connect skips a dont_touch cell
  global_connect
  foreach object $touched { $object setDoNotTouch 1 }
  puts [format "spares: %d clusters, %d cells, reach %.0f um" $index $cells $::spare_reach]
}

place_spares
