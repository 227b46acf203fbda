# output registers
# They are moved after global placement, as the capture registers are, and
# a region keeps them through legalization. The column stands just west of
# slot 2 in the middle of the channel, one register to a row in the pins'
# order, so that the east-edge pins of the ECO revision can sit on the same
# rows and each of its wires runs straight east along one track.
set block [ord::get_db_block]
set order {pix_out_valid pix_out_sof pix_out_sol}
for {set bit 0} {$bit < 30} {incr bit} { lappend order "pix_out_data\[$bit\]" }

set registers {}
set port_buffers {}
foreach name $order {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "outputs: no port $name" }
  set inst NULL
  set net [$bterm getNet]
  for {set hop 0} {$hop < 3} {incr hop} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    if {[[$driver getMaster] isSequential]} {
      set inst $driver
      break
    }
    if {![get_property [get_lib_cells -of_objects [get_cells [$driver getName]]] is_buffer]} break
    if {$hop == 0} { dict set port_buffers $name $driver }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  if {$inst eq "NULL"} { error "outputs: $name is not driven by a register through buffers" }
  lappend registers $inst
}
if {[llength $registers] != 33} {
  error "outputs: [llength $registers] output registers found, 33 expected"
}

# register column
set window [[$block findInst u_line_buffer.u_bank_a2.u_macro] getBBox]
set south [[$block findInst u_line_buffer.u_bank_b2.u_macro] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set middle [expr {([$south yMax] + [$window yMin]) / 2}]
set first_row [expr {round(($middle - [$core yMin]) / double($row_height) - [llength $registers] / 2.0)}]
set y0 [expr {[$core yMin] + $first_row * $row_height}]
set y1 [expr {$y0 + [llength $registers] * $row_height}]

# The column keeps 10 um from the bank halo of slot 2. The region is 40 um
# wide, about two registers, because buffers that repair adds beside the
# registers can join their group and the registers may be sized up. One
# register wide, it left no room at the clock tree (DPL-0016).
set width [[[lindex $registers 0] getMaster] getWidth]
set x1 [expr {[$window xMin] - [um [expr {$macro_halo + 10.0}]]}]
set x0 [expr {$x1 - $width}]
set row 0
foreach inst $registers {
  $inst setLocation $x0 [expr {$y0 + $row * $row_height}]
  $inst setPlacementStatus PLACED
  incr row
}
set region [odb::dbRegion_create $block output_registers]
odb::dbBox_create $region [expr {$x1 - [um 40.0]}] [expr {$y0 - $row_height}] [expr {$x1 + [um 2.0]}] [expr {$y1 + $row_height}]
set group [odb::dbGroup_create $region output_registers]
foreach inst $registers { $group addInst $inst }
puts [format "outputs: %d registers at x %.2f um, y %.2f to %.2f um" \
  [llength $registers] [microns $x0] [microns $y0] [microns $y1]]

# port buffers
# Each buffer that buffer_ports put on an output goes to the core edge
# next to its own pin, where the global placer had left it hundreds of
# microns away. The ECO moves them with the pins.
if {[dict size $port_buffers]} {
  set xs {}
  set ys {}
  dict for {name buffer} $port_buffers {
    set pin [[$block findBTerm $name] getBBox]
    set master [$buffer getMaster]
    set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend xs $x
    lappend ys $y
  }
  set margin [expr {4 * $row_height}]
  set region [odb::dbRegion_create $block output_buffers]
  odb::dbBox_create $region \
    [expr {max([tcl::mathfunc::min {*}$xs] - $margin, [$core xMin])}] \
    [expr {max([tcl::mathfunc::min {*}$ys] - $margin, [$core yMin])}] \
    [expr {min([tcl::mathfunc::max {*}$xs] + $margin, [$core xMax])}] \
    [expr {min([tcl::mathfunc::max {*}$ys] + $margin, [$core yMax])}]
  set group [odb::dbGroup_create $region output_buffers]
  dict for {name buffer} $port_buffers { $group addInst $buffer }
  puts "outputs: [dict size $port_buffers] port buffers beside their pins"
}
