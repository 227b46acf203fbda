set scan_chains 8
set block [ord::get_db_block]

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  # Spare flops stay out of the chains (their scan pins are tied).
  if {[string match spare_* [$inst getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock ni {pix_clk cfg_clk}} {
    error "chains: [$inst getName] is clocked from '$clock'"
  }
  lassign [center $inst] x y
  dict lappend domains $clock [list $inst $x $y]
}
puts [format "chains: %d pix_clk and %d cfg_clk scan flops" \
  [llength [dict get $domains pix_clk]] [llength [dict get $domains cfg_clk]]]

# chain plan
# Every cfg_clk flop lies in the west end and goes into the last chain, so
# no chain changes clock and none needs a lockup latch. The pix_clk flops are
# cut into horizontal bands of equal count. Each chain runs east along the
# upper half of its band and back west along the lower half, so that both
# of its ends lie near the scan pins on the west edge.
set pix_chains [expr {$scan_chains - 1}]
set flops [lsort -real -decreasing -index 2 [dict get $domains pix_clk]]
set per_chain [expr {int(ceil([llength $flops] / double($pix_chains)))}]
set plan {}
for {set chain 0} {$chain < $pix_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $band] / 2}]
  set out [lsort -real -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set back [lsort -real -decreasing -index 1 [lrange $band $half end]]
  dict set plan $chain [concat $out $back]
}
set cfg_flops [dict get $domains cfg_clk]
set half [expr {[llength $cfg_flops] / 2}]
set cfg_flops [lsort -real -decreasing -index 2 $cfg_flops]
dict set plan $pix_chains [concat \
  [lsort -real -increasing -index 1 [lrange $cfg_flops 0 [expr {$half - 1}]]] \
  [lsort -real -decreasing -index 1 [lrange $cfg_flops $half end]]]

# A chain must not end on a synchronizer's first stage, because the scan
# output would then be a second fanout of an unresolved flop. It also ends on
# a flop with few loads, so that repair leaves the path to scan_out
# unbuffered. The last such flop is moved to the end.
proc load_count {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} { return 0 }
  expr {[llength [$net getITerms]] - 1}
}
# It also needs a reset and must not hold SRAM read data, so that scan_out
# is known once reset ends. Gains and captured line words stay unknown
# until the host has written the tables and a frame has passed.
set sram_data_pattern {column_gains|cache_gains|gain_read_data|capture_}
proc has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return 0 }
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in [list [lindex $::tie_low 0] [lindex $::tie_high 0]]} {
      return 0
    }
  }
  return 1
}
dict for {chain members} $plan {
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $members $index 0]
    if {![regexp {_sync\.stage1_q} [$inst getName]] && [load_count $inst] <= 1 && [has_reset $inst]
        && ![regexp $::sram_data_pattern [$inst getName]]} break
  }
  if {$index < 0} { error "chains: chain $chain has no flop that can end it" }
  set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
  dict set plan $chain $members
}

# stitch
# The RTL ties every scan_out low through its port buffer. The last flop's
# Q takes the tie's place on that buffer, and the tie is removed.
proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

set report [open $::build_dir/scan_chains.txt w]
puts $report "chain order instance clock"
dict for {chain members} $plan {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  set order 0
  foreach member $members {
    set inst [lindex $member 0]
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} { $scd disconnect }
    $scd connect $net
    set net [q_net $inst]
    puts $report "$chain $order [$inst getName] [clock_port [$inst findITerm CLK]]"
    incr order
  }

  set port_buffer NULL
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] }
  }
  if {$port_buffer eq "NULL" || [$port_buffer findITerm A] eq "NULL"} {
    error "chains: scan_out\[$chain\] has no port buffer"
  }
  set input [$port_buffer findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[[$tie getMaster] getName] in [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  puts [format "chains: chain %d, %d flops, last %s" $chain [llength $members] [[lindex $members end 0] getName]]
}
close $report

# scan inputs get a port buffer like every other input
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell sg13g2_buf_2 \
    -location [list [expr {$x + 5.0}] $y] -buffer_name scan_in_buffer_$chain
}
