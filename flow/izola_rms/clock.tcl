set block [ord::get_db_block]
set db [ord::get_db]

# trunk settings
set trunk_cell sg13g2_buf_16
set trunk_step 600.0
set trunk_taps 8
set delay_cell sg13g2_buf_4
set trunk_ndr clock_trunk
set trunk_layers Metal4-Metal5

proc box_um {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc center_x {inst} {
  set box [$inst getBBox]
  microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc clock_buffer {name x y input} {
  set master [$::db findMaster $::trunk_cell]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [um [expr {$x - [microns [$master getWidth]] / 2}]] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::trunk_nets $output
  return $output
}

# channel
# The trunk runs along the middle of the channel between the bank rows.
set north_y 1e9
set south_y -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $line_macro} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {[string match *u_bank_a* [$inst getName]]} {
    set north_y [expr {min($north_y, $y0)}]
  } else {
    set south_y [expr {max($south_y, $y1)}]
  }
}
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set row_height 3.78
set trunk_y [expr {$core_y0 + floor((($north_y + $south_y) / 2 - $core_y0) / $row_height) * $row_height}]

# sinks of pix_clk
set clock_net [$block findNet pix_clk]
set gates {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates [list $iterm $x]
  } else {
    lappend sinks [list $iterm $x]
  }
  $iterm disconnect
}
puts [format "clock: pix_clk has %d sinks and %d clock gates" [llength $sinks] [llength $gates]]

# feed
# Repeaters run from the pin to the middle of the core, about trunk_step
# apart, and the root there starts a balanced binary trunk.
set trunk_nets {}
set pin_box [lindex [[lindex [[$block findBTerm pix_clk] getBPins] 0] getBoxes] 0]
set feed_x [expr {$core_x0 + 5.0}]
set pin_y [microns [$pin_box yMin]]
set feed_y [expr {$core_y0 + round(($pin_y - $core_y0) / $row_height) * $row_height}]
set net [clock_buffer clock_feed_0 $feed_x $feed_y $clock_net]
set root_x [expr {($core_x0 + $core_x1) / 2}]
set steps [expr {int(ceil(($root_x - $feed_x) / $trunk_step))}]
for {set step 1} {$step < $steps} {incr step} {
  set x [expr {$feed_x + $step * ($root_x - $feed_x) / $steps}]
  set net [clock_buffer clock_feed_$step $x $trunk_y $net]
}
set net [clock_buffer clock_root $root_x $trunk_y $net]

# binary trunk
# Every branch is driven from its middle, so every tap lies the same wire
# length from the root. A branch longer than trunk_step gets a repeater.
# The result holds the tap nets and, for each quarter, its node's position,
# net and input net.
set tap_pitch [expr {($core_x1 - $core_x0) / $trunk_taps}]
proc binary_trunk {prefix root_net y} {
  set nodes [list [list $::root_x $root_net]]
  set span [expr {($::core_x1 - $::core_x0) / 4}]
  set level 1
  set quarters {}
  while {$span >= $::tap_pitch / 2 - 0.01} {
    set children {}
    foreach node $nodes {
      lassign $node x parent
      foreach side {-1 1} {
        set child_x [expr {$x + $side * $span}]
        set input $parent
        set index [llength $children]
        if {$span > $::trunk_step} {
          set input [clock_buffer ${prefix}_repeater_${level}_$index [expr {$x + $side * $span / 2}] $y $parent]
        }
        set name [expr {$span < $::tap_pitch - 0.01 ? "${prefix}_tap_$index" : "${prefix}_trunk_${level}_$index"}]
        lappend children [list $child_x [clock_buffer $name $child_x $y $input] $input]
      }
    }
    if {$span < 2 * $::tap_pitch - 0.01 && $span >= $::tap_pitch - 0.01} { set quarters $children }
    set nodes $children
    set span [expr {$span / 2}]
    incr level
  }
  list [lmap node $nodes {lindex $node 1}] $quarters
}

proc tap_index {x} {
  expr {max(0, min($::trunk_taps - 1, int(($x - $::core_x0) / $::tap_pitch)))}
}

lassign [binary_trunk clock $net $trunk_y] tap_nets quarters
set root_net $net

# sinks to taps
# Registers and SRAM clock pins go to the nearest tap, and the tree builder
# makes the leaf levels below it.
# SRAM clock pins join their tap only after the tree is built, so that the
# builder makes no separate macro tree for them.
set macro_pins {}
foreach sink $sinks {
  lassign $sink iterm x
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins [list $iterm [lindex $tap_nets [tap_index $x]]]
  } else {
    $iterm connect [lindex $tap_nets [tap_index $x]]
  }
}

# wide clock gates
# A gate whose registers spread wider than a tap's span is cloned, one copy
# for the registers of each tap, and every copy is then fed like a local
# gate. A gate over the whole channel, fed at the root, put its registers
# about 1.2 ns after the rest, and a wide tree below one gate is deeper.
set gate_nets {}
set local_gates {}
foreach gate $gates {
  lassign $gate iterm x
  set inst [$iterm getInst]
  set gated [[$inst findITerm GCLK] getNet]
  set by_tap {}
  foreach load [$gated getITerms] {
    if {[$load isInputSignal]} { dict lappend by_tap [tap_index [center_x [$load getInst]]] $load }
  }
  set xs {}
  foreach load [concat {*}[dict values $by_tap]] { lappend xs [center_x [$load getInst]] }
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] < $tap_pitch} {
    lappend local_gates $gate
    continue
  }
  set base [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set clone $inst
  dict for {tap loads} $by_tap {
    set load_xs [lmap load $loads {center_x [$load getInst]}]
    set center [expr {[tcl::mathop::+ {*}$load_xs] / [llength $load_xs]}]
    if {$clone eq "NULL"} {
      set clone [odb::dbInst_create $block [$inst getMaster] ${base}_tap_$tap]
      foreach pin {GATE SCE} { [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet] }
      set net [odb::dbNet_create $block ${base}_tap_${tap}_gclk]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
    }
    $clone setLocation [um $center] [um [expr {$trunk_y + $row_height}]]
    $clone setPlacementStatus PLACED
    lappend local_gates [list [$clone findITerm CLK] $center]
    set clone NULL
  }
  puts "clock: [$inst getName] is cloned for [dict size $by_tap] taps"
}

# local clock gates
# A gate is fed by a buffer of its own beside the trunk node of its quarter,
# in parallel with that node's buffer, so the gate's delay replaces one
# trunk level and the gated registers stay close to the others. The gated
# nets lose their brackets, which the tree builder cannot look up.
set by_quarter {}
foreach gate $local_gates {
  lassign $gate iterm x
  set best 0
  for {set index 1} {$index < [llength $quarters]} {incr index} {
    if {abs([lindex $quarters $index 0] - $x) < abs([lindex $quarters $best 0] - $x)} { set best $index }
  }
  dict lappend by_quarter $best [list $iterm $x]
}
dict for {index members} $by_quarter {
  lassign [lindex $quarters $index] x node input
  set members [lsort -real -index 1 $members]
  for {set first 0} {$first < [llength $members]} {incr first 8} {
    set driver_net [clock_buffer clock_gate_driver_${index}_[expr {$first / 8}] $x [expr {$trunk_y + $row_height}] $input]
    foreach member [lrange $members $first [expr {$first + 7}]] {
      [lindex $member 0] connect $driver_net
      set gated [[[[lindex $member 0] getInst] findITerm GCLK] getNet]
      $gated rename [regsub -all {[^A-Za-z0-9_]+} [$gated getName] _]
      lappend gate_nets $gated
    }
  }
}

# unused taps
# Taps without sinks are removed, and so is every trunk buffer left without
# loads by that.
set removed 1
while {$removed} {
  set removed 0
  set kept [lmap entry $macro_pins {lindex $entry 1}]
  foreach net $trunk_nets {
    if {[llength [$net getITerms]] != 1 || $net in $kept} continue
    set driver [[lindex [$net getITerms] 0] getInst]
    set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $net]
    set tap_nets [lsearch -all -inline -not -exact $tap_nets $net]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set removed 1
  }
}

puts [format "clock: %d trunk buffers, %d taps with sinks, %.0f um apart at y %.2f, %d local gated nets" \
  [llength $trunk_nets] [llength $tap_nets] $tap_pitch $trunk_y [llength $gate_nets]]

# trunk wiring
# The trunk nets get double width and spacing on Metal4 and Metal5, and
# non-leaf clock nets route on those layers only.
set tech_layers {Metal4 Metal5}
set widths {}
set spacings {}
foreach layer $tech_layers {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lappend widths $layer [expr {2 * [microns [$tech_layer getWidth]]}]
  lappend spacings $layer [expr {2 * [microns [$tech_layer getSpacing]]}]
}
create_ndr -name $trunk_ndr -width $widths -spacing $spacings
foreach net $trunk_nets { assign_ndr -ndr $trunk_ndr -net [$net getName] }

# legalize the trunk and hold it there
detailed_placement
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { [$iterm getInst] setPlacementStatus FIRM }
  }
}

# leaf levels
# The builder sees only the taps, the gated nets and cfg_clk. Clusters of 8
# keep every clock net within the fanout limit of 8.
# The builder and the balance below see Metal4's RC. The clock wires below
# the trunk route on Metal2 to Metal4, with twice Metal5's capacitance per
# micron, and a tree balanced on Metal5 lost 0.27 ns of skew once extracted.
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
set built_nets cfg_clk
foreach net [concat $tap_nets $gate_nets] {
  if {[llength [$net getITerms]] > 1} { lappend built_nets [$net getName] }
}
clock_tree_synthesis -clk_nets $built_nets \
  -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none -dont_use_dummy_load -no_insertion_delay
set_propagated_clock [all_clocks]

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# wide clock nets
# The builder can leave a root driving more than the fanout limit (16 pins
# below one cloned gate in the first pass). Such a net's loads are split by
# x into groups of at most 8, each behind a buffer of its own, ahead of the
# branch balance below.
set split_added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(clkbuf_|clock_)} [$inst getName]] && [$master getName] ne "sg13g2_slgcp_1"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set box [$load getBBox]
        lappend loads [list $load [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $loads] <= 8} continue
    set loads [lsort -real -index 1 $loads]
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set part [lrange $loads $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / [llength $part]}]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap load $part {pin_name [lindex $load 0]}] \
        -location [list [microns $x] [microns $y]] -buffer_name clock_split_$split_added -net_name clock_split_net_$split_added
      incr split_added
    }
  }
}
puts "clock: $split_added buffers split wide clock nets"

# clock cells of the capture bands
# A clock buffer or gate whose loads all lie in one capture band joins the
# band's group, from the leaves up, so that the legalizer keeps it in the
# band instead of in the single row between gain macro 0 and bank a0.
set banded 0
for {set pass 0} {$pass < 8} {incr pass} {
  set added 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
    set master [$inst getMaster]
    if {![string match clkbuf_* [$inst getName]] && [$master getName] ne "sg13g2_slgcp_1"} continue
    set group NULL
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm} continue
        set load_group [[$load getInst] getGroup]
        if {$load_group eq "NULL" || ($group ne "NULL" && $load_group ne $group) \
          || ![string match capture_* [$load_group getName]]} {
          set group NULL
          break
        }
        set group $load_group
      }
    }
    if {$group ne "NULL"} {
      $group addInst $inst
      incr added
    }
  }
  incr banded $added
  if {!$added} break
}
puts "clock: $banded clock cells kept in the capture bands"
detailed_placement
estimate_parasitics -placement

proc pin_arrival {iterm {clock pix_clk}} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  sta::time_sta_ui [dict get $times $clock slow]
}

# branch balance
# The builder balances each net it was given on its own, and the branches
# differ by up to 0.4 ns in depth and gate delay. Each branch's registers
# are brought to the latest branch's mean at the slow corner by buffers in
# front of it, one a round: before a gate's clock pin, or before the tap
# net's loads.
proc branch_sinks {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend pins $iterm
      }
    }
  }
  return $pins
}
set branches {}
foreach net [concat $tap_nets $gate_nets] {
  set sinks [branch_sinks $net]
  if {![llength $sinks]} continue
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      set gate_input [[$iterm getInst] findITerm CLK]
    }
  }
  if {[info exists gate_input]} {
    set inputs [list $gate_input]
    unset gate_input
  }
  lappend branches [list $sinks $inputs]
}
proc branch_means {branches} {
  lmap branch $branches {
    set times [lmap iterm [lindex $branch 0] {pin_arrival $iterm}]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
  }
}

# The target stays fixed, since a moving one (the latest branch of each
# round) climbed by 0.7 ns in an earlier run.
set balance_added 0
proc balance {name branches target} {
  set means [branch_means $branches]
  set first [tcl::mathfunc::min {*}$means]
  for {set round 0} {$round < 16} {incr round} {
    set added 0
    foreach branch $branches mean $means {
      if {$target - $mean < 0.05} continue
      set inputs [lindex $branch 1]
      set box [[lindex $inputs 0] getBBox]
      set x [microns [$box xMin]]
      set y [microns [$box yMin]]
      if {[[[[lindex $inputs 0] getInst] getMaster] isBlock]} {
        set y [expr {$y > ($::core_y0 + $::core_y1) / 2 ? $y - 6.0 : $y + 6.0}]
      }
      insert_buffer -buffer_cell $::delay_cell -load_pins [lmap iterm $inputs {pin_name $iterm}] \
        -location [list $x $y] -buffer_name clock_balance_$::balance_added -net_name clock_balance_net_$::balance_added
      # A buffer at a bank's clock pin stands in the bank's capture band,
      # which the legalizer keeps for the band's group. Outside the group
      # it went across the gain macro from bank a0 (0.18 ns late).
      set owner [[lindex $inputs 0] getInst]
      if {[regexp {u_bank_([ab]\d)\.u_macro$} [$owner getName] -> bank]} {
        set group [$::block findGroup capture_$bank]
        if {$group ne "NULL"} {
          foreach iterm [[[lindex $inputs 0] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { $group addInst [$iterm getInst] }
          }
        }
      }
      incr ::balance_added
      incr added
    }
    if {!$added} break
    estimate_parasitics -placement
    set means [branch_means $branches]
  }
  puts [format "clock: %s, %d branches, earliest mean %.3f ns, now %.3f to %.3f ns against %.3f ns" $name \
    [llength $branches] $first [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target]
}
set means [branch_means $branches]
balance registers $branches [tcl::mathfunc::max {*}$means]
detailed_placement
estimate_parasitics -placement

# SRAM clock delay
# Each SRAM clock pin joins its tap and gets buffers in front of it until
# it arrives with the registers' mean at the slow corner. The macros' input
# hold is then met with delay cells.
set times {}
foreach branch $branches {
  foreach iterm [lindex $branch 0] { lappend times [pin_arrival $iterm] }
}
set register_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set sram_branches {}
foreach entry $macro_pins {
  lassign $entry iterm net
  $iterm connect $net
  lappend sram_branches [list [list $iterm] [list $iterm]]
}
estimate_parasitics -placement
set register_buffers $balance_added
balance "SRAM clock pins" $sram_branches $register_mean
puts [format "clock: %d balance buffers, %d of them on SRAM clock pins" $balance_added [expr {$balance_added - $register_buffers}]]
detailed_placement
estimate_parasitics -placement

# cfg_clk delay
# cfg_clk has a short tree in the west end. A chain of buffers after its pin
# brings its mean arrival to pix_clk's at the slow corner, so paths between
# the two clocks see no more skew than paths inside pix_clk.
set cfg_pin [lindex [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBoxes] 0]
set cfg_y [microns [$cfg_pin yMin]]
set cfg_added 0
set cfg_pins {}
sta::worst_slack_cmd max
foreach iterm [$block getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
    set pin [sta::find_pin [[$iterm getInst] getName]/CLK]
    if {[dict exists [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] cfg_clk]} {
      lappend cfg_pins $iterm
    }
  }
}
set pix_mean [mean_clock_arrival pix_clk slow]
if {![llength $cfg_pins]} { error "clock: no register is clocked by cfg_clk" }
proc clock_gap {} {
  set total 0.0
  foreach iterm $::cfg_pins { set total [expr {$total + [pin_arrival $iterm cfg_clk]}] }
  expr {$::pix_mean - $total / [llength $::cfg_pins]}
}
proc add_cfg_delay {count} {
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -net cfg_clk -buffer_cell $::delay_cell \
      -location [list [expr {$::core_x0 + 8.0 + 4.0 * $::cfg_added}] $::cfg_y] \
      -buffer_name clock_cfg_delay_$::cfg_added -net_name clock_cfg_delay_net_$::cfg_added
    incr ::cfg_added
  }
  estimate_parasitics -placement
}
set gap [clock_gap]
set first_gap $gap
set step 0.1
while {$gap > $step / 2 && $cfg_added < 40} {
  add_cfg_delay 1
  set next [clock_gap]
  set step [expr {$gap - $next}]
  set gap $next
}
detailed_placement
estimate_parasitics -placement
puts [format "clock: cfg_clk gets %d delay buffers, gap to pix_clk %.3f ns before, %.3f ns after" \
  $cfg_added $first_gap [clock_gap]]
