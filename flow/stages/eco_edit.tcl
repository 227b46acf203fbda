set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc pin_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc is_buffer {inst} {
  return [get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]
}

proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# Counts every cell against the base as recorded below, fillers aside. An
# added, moved or resized cell on a clock net, or an added flop, stops the
# run, and so does a sum over 3% of the base's standard cells.
proc count_disturbed {stage} {
  global block before base_cells
  set added 0
  set added_diodes 0
  set moved 0
  set resized 0
  set removed 0
  set removed_diodes 0
  set faults {}
  set present {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} continue
    dict set present $name 1
    if {![dict exists $before $name]} {
      incr added
      if {[$master getName] eq $::diode_cell} { incr added_diodes }
      if {[$master isSequential]} { lappend faults "flop $name added" }
      if {[is_clock_cell $inst]} { lappend faults "clock cell $name added" }
      continue
    }
    lassign [dict get $before $name] location master_name
    if {$location ne [$inst getLocation]} {
      incr moved
      if {[is_clock_cell $inst]} { lappend faults "clock cell $name moved" }
    }
    if {$master_name ne [$master getName]} {
      incr resized
      if {[is_clock_cell $inst]} { lappend faults "clock cell $name resized" }
    }
  }
  dict for {name entry} $before {
    if {[dict exists $present $name]} continue
    incr removed
    if {[lindex $entry 1] eq $::diode_cell} { incr removed_diodes }
  }
  set disturbed [expr {$added + $resized + $moved + $removed}]
  set share [expr {100.0 * $disturbed / $base_cells}]
  puts [format "eco: %s: cells added %d (%d antenna diodes), resized %d, moved %d, removed %d (%d antenna diodes); %d disturbed, %.2f%% of the base's %d standard cells" \
    $stage $added $added_diodes $resized $moved $removed $removed_diodes $disturbed $share $base_cells]
  if {[llength $faults]} { error "eco: [join [lrange $faults 0 9] {, }]" }
  if {$share > 3.0} { error "eco: more than 3% of the base's cells disturbed" }
}

# output paths
# Each output is walked back from its pin: the port buffer, any repeaters
# of the base revision, then the register.
set order {pix_out_valid pix_out_sof pix_out_sol}
for {set bit 0} {$bit < 30} {incr bit} { lappend order "pix_out_data\[$bit\]" }

set paths {}
foreach name $order {
  set port_buffer [net_driver [[$block findBTerm $name] getNet]]
  if {$port_buffer eq "NULL" || ![is_buffer $port_buffer]} {
    error "eco: $name has no port buffer"
  }
  set repeaters {}
  set inst [net_driver [pin_net $port_buffer 0]]
  while {$inst ne "NULL" && ![[$inst getMaster] isSequential]} {
    if {![is_buffer $inst] || [llength $repeaters] > 8} {
      error "eco: $name reaches [$inst getName] before its register"
    }
    lappend repeaters $inst
    set inst [net_driver [pin_net $inst 0]]
  }
  if {$inst eq "NULL"} { error "eco: $name has no register" }
  lappend paths [list $name $inst $port_buffer $repeaters]
}

# base state, for the counts
# Fillers are out of the database by now. Macros are recorded but not
# counted, as sign-off counts standard cells only.
set before {}
set base_cells 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  if {![[$inst getMaster] isBlock]} { incr base_cells }
}
set touched {}

# antenna diodes
# The base revision's diodes on the output nets stand along the old routes
# to the south edge, where a diode left on a register's net would hold its
# wire. They are taken out with the routes.
foreach path $paths {
  lassign $path name register port_buffer repeaters
  set nets [list [[$register findITerm Q] getNet] [[$block findBTerm $name] getNet]]
  foreach repeater $repeaters { lappend nets [pin_net $repeater 1] }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $diode_cell} { odb::dbInst_destroy $inst }
    }
  }
}

# base repeaters
# They lead to the south-edge pins. Each one is taken out and its loads are
# joined to its input net, which keeps the function.
foreach path $paths {
  lassign $path name register port_buffer repeaters
  foreach repeater $repeaters {
    set in_net [pin_net $repeater 0]
    set out_net [pin_net $repeater 1]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] eq $repeater} continue
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbInst_destroy $repeater
    dict unset touched [$out_net getName]
    odb::dbNet_destroy $out_net
    dict set touched [$in_net getName] 1
  }
}

# east-edge pins
# The pins take the rows of the output register column, in the order of
# the packer, on the flow's Metal3 tracks (0.42 um from the die origin) at
# the die edge. The rows are found from the channel as the register column
# was.
set north [[$block findInst u_line_buffer.u_bank_a2.u_macro] getBBox]
set south [[$block findInst u_line_buffer.u_bank_b2.u_macro] getBBox]
set middle [expr {([$south yMax] + [$north yMin]) / 2}]
set first_row [expr {round(($middle - [$core yMin]) / double($row_height) - [llength $order] / 2.0)}]
set track [um 0.42]
set pin_length [um 0.72]
set pin_width [um 0.2]
set index 0
foreach path $paths {
  set name [lindex $path 0]
  set y [expr {[$core yMin] + ($first_row + $index) * $row_height + $row_height / 2}]
  set y [expr {round($y / double($track)) * $track}]
  place_pin -pin_name $name -layer Metal3 -force_to_die_boundary \
    -location [list [microns [expr {[$die xMax] - $pin_length / 2}]] [microns $y]] \
    -pin_size [list [microns $pin_length] [microns $pin_width]]
  dict set touched [[[$block findBTerm $name] getNet] getName] 1
  incr index
}

# port buffers
# Each one moves to the east core edge on its pin's row, out of the group
# that held it at the south edge.
set targets {}
foreach path $paths {
  lassign $path name register port_buffer repeaters
  set pin [[$block findBTerm $name] getBBox]
  set master [$port_buffer getMaster]
  set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
  set y [expr {[$core yMin] + round(($y - [$core yMin]) / double($row_height)) * $row_height}]
  set group [$port_buffer getGroup]
  if {$group ne "NULL"} { $group removeInst $port_buffer }
  set x [expr {[$core xMax] - [$master getWidth]}]
  $port_buffer setLocation $x $y
  $port_buffer setPlacementStatus PLACED
  dict set targets $port_buffer [list $x $y]
  dict set touched [[pin_net $port_buffer 0] getName] 1
}

# repeaters
# A chain of buffers runs from each register along its pin's row to the
# port buffer, one every 500 um from the register's output. Only the port
# buffer moves behind the chain, so the register's net keeps its other
# loads, such as the next flop of its scan chain.
set spacing [um 500.0]
set repeater_master [$db findMaster sg13g2_buf_8]
set index 0
foreach path $paths {
  lassign $path name register port_buffer repeaters
  set net [pin_net $port_buffer 0]
  set end [lindex [[$port_buffer findITerm A] getAvgXY] 1]
  set y [lindex [$port_buffer getLocation] 1]
  set x [expr {[[$register getBBox] xMax] + $spacing}]
  set step 0
  set previous $net
  set chain {}
  while {$x < $end - $spacing / 5} {
    set repeater [odb::dbInst_create $block $repeater_master eco_repeater_${index}_$step]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    dict set targets $repeater [list $x $y]
    lappend chain $repeater
    set x [expr {$x + $spacing}]
    incr step
  }
  [$port_buffer findITerm A] disconnect
  set step 0
  foreach repeater $chain {
    [$repeater findITerm A] connect $previous
    set previous [odb::dbNet_create $block eco_output_${index}_$step]
    [$repeater findITerm X] connect $previous
    incr step
    dict set touched [$previous getName] 1
  }
  [$port_buffer findITerm A] connect $previous
  incr index
}

# legalization
# Only the new and moved cells may move. Every other cell is locked
# around the legalizer and set back to placed after it.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $targets $inst]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# A cell legalized more than 20 um from its place stops the run, because
# its wire would then no longer be the straight row that the budget assumes.
set worst 0
set worst_name none
dict for {inst target} $targets {
  lassign $target x y
  lassign [$inst getLocation] placed_x placed_y
  set distance [expr {abs($placed_x - $x) + abs($placed_y - $y)}]
  if {$distance > $worst} {
    set worst $distance
    set worst_name [$inst getName]
  }
}
puts [format "eco: legalization moved the new and moved cells by at most %.2f um (%s)" [microns $worst] $worst_name]
if {$worst > [um 20.0]} { error "eco: $worst_name legalized more than 20 um from its place" }

count_disturbed placed
