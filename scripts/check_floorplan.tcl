source flow/izola_rms/setup.tcl

set database build/$design/7_detail_place.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
read_db $database

# A case under tests/cases/floorplan_bad edits the design here.
if {[info exists ::env(CHECK_EDIT)]} { source $::env(CHECK_EDIT) }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set tolerance 0.01

proc microns {value} { return [expr {$value / double($::dbu)}] }

proc rule {passed text} {
  if {$passed} {
    puts "ok:   $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

proc rect_of {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc box_of {object} {
  return [rect_of [$object getBBox]]
}

proc inside {inner outer} {
  lassign $inner x0 y0 x1 y1
  lassign $outer ox0 oy0 ox1 oy1
  expr {$x0 >= $ox0 - $::tolerance && $y0 >= $oy0 - $::tolerance &&
        $x1 <= $ox1 + $::tolerance && $y1 <= $oy1 + $::tolerance}
}

set die [rect_of [$block getDieArea]]
set core [rect_of [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1

# outline
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
rule [expr {abs($die_width / $die_height - $aspect) < 0.01 * $aspect}] \
  [format "die %.2f x %.2f um, aspect %.3f (target %.1f)" $die_width $die_height [expr {$die_width / $die_height}] $aspect]
set margins [list [expr {$core_x0 - $die_x0}] [expr {$core_y0 - $die_y0}] [expr {$die_x1 - $core_x1}] [expr {$die_y1 - $core_y1}]]
rule [expr {[tcl::mathfunc::min {*}$margins] >= $core_margin - $tolerance}] \
  [format "core margins %s um (at least %.0f)" [join [lmap m $margins {format %.2f $m}] " "] $core_margin]

# utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
# The outline was sized at the starting utilization. Repair and ties add
# cells, and routing on Metal2 to Metal5 past 70% is not expected to close.
rule [expr {$placed_utilization <= 0.70}] \
  [format "utilization %.1f%% (outline sized at %.0f%%, cells %.0f um2, macros %.0f um2)" \
    [expr {100 * $placed_utilization}] [expr {100 * $utilization}] $cell_area $macro_area]

# macros
set banks {}
set gains {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  rule [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
  rule [inside [box_of $inst] $core] "$name inside the core"
  if {$master eq $line_macro && [regexp {u_bank_([ab])(\d)\.u_macro$} $name -> half slot]} {
    dict set banks $half$slot $inst
    set wanted [expr {$half eq "a" ? "R0" : "MX"}]
    rule [expr {[$inst getOrient] eq $wanted}] "$name orientation [$inst getOrient] (wanted $wanted)"
  } elseif {$master eq $gain_macro && [regexp {u_sram_gain(\d)\.u_macro$} $name -> index]} {
    dict set gains $index $inst
    set wanted [expr {$index == 0 ? "R0" : "MX"}]
    rule [expr {[$inst getOrient] eq $wanted}] "$name orientation [$inst getOrient] (wanted $wanted)"
  } else {
    rule 0 "$name is no line bank or gain macro"
  }
}
rule [expr {[dict size $banks] == 10 && [dict size $gains] == 2}] \
  "[dict size $banks] line banks and [dict size $gains] gain macros (wanted 10 and 2)"

set macros [concat [dict values $banks] [dict values $gains]]
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    lassign [box_of $first] ax0 ay0 ax1 ay1
    lassign [box_of $second] bx0 by0 bx1 by1
    set overlap [expr {$ax0 < $bx1 - $tolerance && $bx0 < $ax1 - $tolerance && $ay0 < $by1 - $tolerance && $by0 < $ay1 - $tolerance}]
    if {$overlap} { rule 0 "[$first getName] overlaps [$second getName]" }
  }
}

# bank rows and slot columns
if {[dict size $banks] == 10} {
  for {set slot 0} {$slot < 5} {incr slot} {
    lassign [box_of [dict get $banks a$slot]] ax0 ay0 ax1 ay1
    lassign [box_of [dict get $banks b$slot]] bx0 by0 bx1 by1
    rule [expr {abs($ax0 - $bx0) < $tolerance}] [format "slot %d: banks in one column (x %.2f and %.2f)" $slot $ax0 $bx0]
    rule [expr {abs($ay1 - $core_y1) < $tolerance && abs($by0 - $core_y0) < $tolerance}] \
      "slot $slot: half A on the north core edge, half B on the south"
    if {$slot == 0} {
      rule [expr {abs($ax0 - $core_x0) < $tolerance}] [format "slot 0 starts at the west core edge (x %.2f)" $ax0]
    } else {
      set gap [expr {$ax0 - $previous_x1}]
      set least [expr {$slot <= 2 ? $pin_channel : $bank_spacing}]
      rule [expr {$gap >= $least - $tolerance}] [format "gap between slots %d and %d is %.2f um (at least %.0f)" [expr {$slot - 1}] $slot $gap $least]
    }
    set previous_x1 $ax1
  }
}

# gain macros
if {[dict size $banks] == 10 && [dict size $gains] == 2} {
  set north_gap [expr {[lindex [box_of [dict get $banks a0]] 1] - [lindex [box_of [dict get $gains 0]] 3]}]
  set south_gap [expr {[lindex [box_of [dict get $gains 1]] 1] - [lindex [box_of [dict get $banks b0]] 3]}]
  foreach index {0 1} gap [list $north_gap $south_gap] {
    rule [expr {$gap >= $gain_gap - $tolerance}] [format "gain macro %d stands %.2f um clear of slot 0 (at least %.0f)" $index $gap $gain_gap]
    rule [expr {abs([lindex [box_of [dict get $gains $index]] 0] - $core_x0) < $tolerance}] "gain macro $index at the west core edge"
  }
}

# capture registers
# Every capture register must lie within 100 um of its own bank's read pins.
set capture_reach 100.0
proc pin_centers {inst pattern} {
  set centers {}
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend centers [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return $centers
}
set captures {}
foreach inst [$block getInsts] {
  if {[regexp {^u_line_buffer\.capture_([ab])(\d)_q\\\[} [$inst getName] -> half slot]} {
    dict lappend captures $half$slot $inst
  }
}
dict for {key bank} $banks {
  if {![dict exists $captures $key]} {
    rule 0 "bank $key has no capture registers"
    continue
  }
  set pins [pin_centers $bank A_DOUT*]
  set farthest 0.0
  foreach inst [dict get $captures $key] {
    lassign [box_of $inst] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set nearest 1e9
    foreach pin $pins {
      set distance [expr {abs($x - [lindex $pin 0]) + abs($y - [lindex $pin 1])}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $farthest} { set farthest $nearest }
  }
  rule [expr {$farthest <= $capture_reach}] \
    [format "bank %s: %d capture registers, farthest %.1f um from its read pins (at most %.0f)" \
      $key [llength [dict get $captures $key]] $farthest $capture_reach]
}

# pins
proc edge_of {bterm} {
  lassign [box_of $bterm] x0 y0 x1 y1
  lassign $::die dx0 dy0 dx1 dy1
  if {abs($x0 - $dx0) < $::tolerance} { return west }
  if {abs($x1 - $dx1) < $::tolerance} { return east }
  if {abs($y1 - $dy1) < $::tolerance} { return north }
  if {abs($y0 - $dy0) < $::tolerance} { return south }
  return inside
}
if {[dict size $banks] == 10 && [dict size $gains] == 2} {
  set in_channel [list [lindex [box_of [dict get $banks a1]] 2] [lindex [box_of [dict get $banks a2]] 0]]
  set out_channel [list [lindex [box_of [dict get $banks b0]] 2] [lindex [box_of [dict get $banks b1]] 0]]
  set band [list [lindex [box_of [dict get $gains 1]] 3] [lindex [box_of [dict get $gains 0]] 1]]
  set west_third [expr {$die_x0 + $die_width / 3}]
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set name [$bterm getName]
    set edge [edge_of $bterm]
    lassign [box_of $bterm] x0 y0 x1 y1
    if {[string match pix_in_* $name]} {
      set good [expr {$edge eq "north" && $x0 >= [lindex $in_channel 0] && $x1 <= [lindex $in_channel 1]}]
    } elseif {[string match pix_out_* $name]} {
      set good [expr {$edge eq "south" && $x0 >= [lindex $out_channel 0] && $x1 <= [lindex $out_channel 1] && $x1 <= $west_third}]
    } else {
      set good [expr {$edge eq "west" && $y0 >= [lindex $band 0] && $y1 <= [lindex $band 1]}]
    }
    if {!$good} { lappend misplaced "$name ($edge [format %.1f,%.1f $x0 $y0])" }
  }
  rule [expr {[llength $misplaced] == 0}] \
    "$count signal pins on their edges: pix_in north in the slot 1/2 channel, pix_out south in the slot 0/1 channel, the rest west in the middle band[expr {[llength $misplaced] ? ", misplaced: [join [lrange $misplaced 0 9] {, }]" : ""}]"
}

# routing layers
set tech [ord::get_db_tech]
set top_signal [$tech findLayer Metal5]
set top_level [$top_signal getRoutingLevel]
rule [expr {[$block getMaxRoutingLayer] > 0 && [$block getMaxRoutingLayer] <= $top_level}] \
  "signal routing stops at level [$block getMaxRoutingLayer] (Metal5 is level $top_level)"
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { incr high_wires; break }
  }
}
rule [expr {$high_wires == 0}] "$high_wires signal nets routed above Metal5"
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_pins }
    }
  }
}
rule [expr {$high_pins == 0}] "$high_pins signal pin shapes above Metal5"
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
        if {[string match *TopMetal2* [[$via getTopLayer] getName]]} { incr top_metal2 }
      } elseif {[[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
    }
  }
}
rule [expr {$top_metal2 == 0}] "$top_metal2 shapes on TopMetal2"

# spare cells
set spares {}
set cluster_points {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind]} continue
  lassign [box_of $inst] x0 y0 x1 y1
  dict lappend cluster_points $cluster [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  lappend spares [list $inst $cluster $kind]
}

# cluster reach
set spare_reach 250.0
if {![llength $spares]} {
  rule 0 "no spare cell in the database"
} else {
  set centers {}
  dict for {cluster points} $cluster_points {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    lappend centers [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set farthest 0.0
  set farthest_cell none
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match sg13g2_fill_* [$master getName]]} continue
    if {[regexp {^spare_\d+_} [$inst getName]]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set nearest 1e12
    foreach center $centers {
      lassign $center cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell [format "%s at %.1f,%.1f" [$inst getName] $x $y]
    }
  }
  rule [expr {$farthest <= $spare_reach}] \
    [format "%d spare cells in %d clusters, farthest standard cell %s is %.1f um from a cluster center (at most %.0f)" \
      [llength $spares] [llength $centers] $farthest_cell $farthest $spare_reach]
}

# spare ties
# A pin counts as tied only on a net whose one driver is a tie cell of the
# spare's own cluster, so that a flop clocked or stitched by an ECO shows.
proc on_own_tie {iterm cluster} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
  set drivers {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { lappend drivers [[$other getInst] getName] }
  }
  expr {[llength $drivers] == 1 && [regexp "^${cluster}_tie_\\d+\$" [lindex $drivers 0]]}
}
# used spares
# A metal revision names the spares it uses in its patch list. A used flop
# stays out of the chains, so its scan pins stay tied, and its clock pin
# must be on a clock net of the tree; a spare that the list does not name
# must still be free.
set used {}
if {[info exists ::env(CHECK_USED_SPARES)]} {
  set channel [open $::env(CHECK_USED_SPARES)]
  foreach line [split [read $channel] \n] {
    set name [lindex [string trim [regsub {#.*$} $line {}]] 0]
    if {[string match spare_* $name]} { dict set used $name 1 }
  }
  close $channel
}
set flops 0
set scan_faults {}
set clock_faults {}
set used_faults {}
set free 0
set input_faults {}
foreach spare $spares {
  lassign $spare inst cluster kind
  if {$kind eq "tie"} continue
  set name [$inst getName]
  if {[$inst findITerm CLK] ne "NULL"} {
    incr flops
    foreach pin {SCD SCE} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && ![on_own_tie $iterm $cluster]} { lappend scan_faults $name/$pin }
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {[dict exists $used $name]} {
      if {$clock_net eq "NULL" || [$clock_net getSigType] ne "CLOCK"} { lappend clock_faults "$name/CLK off the clock tree" }
    } elseif {![on_own_tie [$inst findITerm CLK] $cluster]} {
      lappend clock_faults $name/CLK
    }
  }
  set open 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]]} { set open 0 }
  }
  if {[dict exists $used $name] == $open} { lappend used_faults "$name [expr {$open ? {named in the patch list but free} : {used but not named in the patch list}}]" }
  if {!$open} continue
  incr free
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![on_own_tie $iterm $cluster]} { lappend input_faults $name/[[$iterm getMTerm] getName] }
  }
}
if {[llength $spares]} {
  rule [expr {![llength $scan_faults]}] \
    "$flops spare flops with scan input and enable on their own tie nets[expr {[llength $scan_faults] ? ", not: [join [lrange $scan_faults 0 9] {, }]" : ""}]"
  rule [expr {![llength $clock_faults]}] \
    "$flops spare flops with the clock pin on their own tie net, or on the tree where the patch list uses them[expr {[llength $clock_faults] ? ", not: [join [lrange $clock_faults 0 9] {, }]" : ""}]"
  rule [expr {![llength $input_faults]}] \
    "$free free spares with every input on their own tie nets[expr {[llength $input_faults] ? ", not: [join [lrange $input_faults 0 9] {, }]" : ""}]"
  rule [expr {![llength $used_faults]}] \
    "[dict size $used] spares used as the patch list names them[expr {[llength $used_faults] ? ", not: [join [lrange $used_faults 0 9] {, }]" : ""}]"
}

# scan chains
# A chain is followed from each scan_in port through buffers and lockup
# latches to the next SCD pin, until it reaches a scan_out port.
proc is_scan_flop {inst} { expr {[[$inst getMaster] findMTerm SCD] ne "NULL"} }
proc is_lockup {inst} { string match sg13g2_dl* [[$inst getMaster] getName] }
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}
proc clock_root {inst} {
  set net [[$inst findITerm [expr {[is_lockup $inst] ? "GATE_N" : "CLK"}]] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "NULL"} { return "" }
    set input [expr {[[$driver getMaster] findMTerm CLK] ne "NULL" ? "CLK" : "A"}]
    if {[$driver findITerm $input] eq "NULL"} { return "" }
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}
# The next scan element after a net: an SCD pin, a lockup latch or scan_out.
# Every buffer and delay cell on the way is followed, since repair leaves a
# flop's Q driving functional buffers beside the scan path, and SCD pins
# are driven only by the chains.
proc chain_next {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] && [llength $seen] < 256} {
    set nets [lassign $nets net]
    if {$net in $seen} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} { return [list flop $inst] }
      if {[is_lockup $inst] && $pin eq "D"} { return [list latch $inst] }
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set output [output_iterm $inst]
        if {$output ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return {}
}
# Spare flops are left out, since their scan pins are tied before any chain
# is stitched.
set stitched 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_} [$inst getName]]} continue
  if {[is_scan_flop $inst] && [[$inst findITerm SCD] getNet] ne "NULL"} { incr stitched }
}
if {$stitched == 0} {
  puts "note: no scan chain is stitched yet, so the chain rules are not judged"
} else {
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set name [$bterm getName]
    set previous_clock ""
    set latched 0
    set last ""
    set length 0
    set ending ""
    while {1} {
      set step [chain_next $net]
      if {$step eq ""} { set ending "lost"; break }
      lassign $step kind element
      if {$kind eq "port"} { set ending $element; break }
      if {$kind eq "latch"} {
        set latched 1
        set net [[output_iterm $element] getNet]
        continue
      }
      set clock [clock_root $element]
      if {$previous_clock ne "" && $clock ne $previous_clock && !$latched} {
        rule 0 "chain $name changes from $previous_clock to $clock at [$element getName] without a lockup latch"
      }
      set previous_clock $clock
      set latched 0
      set last $element
      incr length
      set q [$element findITerm Q]
      if {$q eq "NULL" || [$q getNet] eq "NULL"} { set ending "lost"; break }
      set net [$q getNet]
      if {$length > 100000} { set ending "loop"; break }
    }
    incr chains
    rule [string match scan_out* $ending] "chain $name: $length flops, ends at $ending"
    if {$last ne ""} {
      rule [expr {![regexp {_sync\.stage1_q} [$last getName]]}] \
        "chain $name does not end on a synchronizer's first stage ([$last getName])"
    }
  }
  rule [expr {$chains == 8}] "$chains chains traced from scan_in (wanted 8)"
}

if {$failures} {
  puts "FLOORPLAN FAIL: $failures rules broken in $database"
  exit 1
}
puts "FLOORPLAN PASS: $database"
