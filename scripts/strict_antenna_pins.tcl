read_db $::env(STRICT_ANTENNA_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {20 * $dbu}]

# gate centres by 20 um bin
set bins [dict create]
set indices {}
set points [open $::env(STRICT_ANTENNA_POINTS)]
while {[gets $points line] >= 0} {
  lassign $line index x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" [list $index $x $y]
  lappend indices $index
}
close $points

# smallest instance holding each centre
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      if {![dict exists $bins "$i $j"]} {
        continue
      }
      foreach point [dict get $bins "$i $j"] {
        lassign $point index x y
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
          continue
        }
        if {![info exists holder($index)] || $area < $holder_area($index)} {
          set holder($index) $inst
          set holder_area($index) $area
        }
      }
    }
  }
}

# holders with their input pin shapes in master coordinates
set output [open $::env(STRICT_ANTENNA_PINS) w]
puts $output "dbu $dbu"
foreach index $indices {
  if {![info exists holder($index)]} {
    puts $output "gate $index -"
    continue
  }
  set inst $holder($index)
  puts $output "gate $index [$inst getName]"
  if {[info exists listed($inst)]} {
    continue
  }
  set listed($inst) 1
  puts $output "instance [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [join [$inst getOrigin]]"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ni {INPUT INOUT} || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net "-"
    if {[$iterm getNet] ne "NULL"} {
      set net [[$iterm getNet] getName]
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq "NULL"} {
          continue
        }
        puts $output "pin [$inst getName] [$mterm getName] $net [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
}
close $output
