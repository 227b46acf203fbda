source $::env(FLOW_DIR)/lib/flow.tcl
source $::env(FLOW_DIR)/lib/clock_report.tcl

read_db $build_dir/base.odb
set block [ord::get_db_block]
read_libraries {slow fast}
source $platform_dir/setRC.tcl
rc_estimates {slow fast}
source $::env(BLOCK_DIR)/route.tcl

# base clock
# The base's own extraction is read, so that the ECO's clock arrivals can be
# set beside figures of the same kind. Extracting here would rewrite the
# routed wires, which the detailed router then rejects (DRT-1010).
rc_read $build_dir/base {slow fast}

# The ECO repairs nothing, so scan is held as sign-off holds it.
set ::clock_tree_built 1
read_constraints constraints/$design.func_eco.sdc 0
report_stage eco.base
report_stage eco.base.fast fast
report_clock_sinks eco.base

# Every clock net's wire is recorded entry by entry, to show afterwards
# which of them the router took up.
proc clock_wires {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    set entries {}
    if {$wire ne "NULL"} {
      for {set i 0} {$i < [$wire length]} {incr i} { lappend entries [$wire getOpcode $i] [$wire getData $i] }
    }
    dict set wires [$net getName] $entries
  }
  return $wires
}
set base_wires [clock_wires]

# spare cells stay where the base put them
proc spare_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]] }
  }
  return $places
}
set base_spares [spare_places]

# edits
set fillers_removed 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { incr fillers_removed }
}
remove_fillers
global_route -start_incremental -allow_congestion
source $::env(FLOW_DIR)/stages/eco_edit.tcl

# Every net whose pins changed or moved loses its wires, so the
# incremental router takes it up again.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: net $name not found" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco: nets rerouted $rerouted"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $report_dir/eco.congestion.rpt

# Only the rerouted nets have global routes in this session, and the
# others would be timed without wires, so these figures use placement
# estimates for every net.
estimate_parasitics -placement
report_stage eco.placed
report_stage eco.placed.fast fast
report_checks -to [get_ports pix_out*] -path_delay max -format end -group_path_count 40 -endpoint_path_count 1 -digits 3 \
  > $report_dir/eco.outputs.rpt
report_checks -from [get_ports pix_in*] -path_delay max -format end -group_path_count 40 -endpoint_path_count 1 -digits 3 \
  > $report_dir/eco.inputs.rpt

# held clock nets
# The clock nets with a non-default rule keep their wires through the
# ECO's routing (hold_rule_nets, flow/lib/reroute.tcl).
set held_routes [hold_rule_nets eco]
detailed_route -droute_end_iter 20 \
  -output_drc $report_dir/eco.drc.rpt -save_guide_updates -verbose 1

# antennas
# The new routes can break the ratio where the old ones did not, so they
# get the base revision's rounds of repair. The diodes count as added.
antenna_rounds eco $report_dir/eco.drc.rpt
check_antennas -report_file $report_dir/eco.antenna.rpt
release_rule_nets eco $held_routes

count_disturbed routed
set moved_spares {}
set spares [spare_places]
dict for {name place} $base_spares {
  if {![dict exists $spares $name] || [dict get $spares $name] ne $place} { lappend moved_spares $name }
}
puts "eco: spare cells [dict size $base_spares] before, [dict size $spares] after, moved or removed [llength $moved_spares]"
if {[llength $moved_spares]} { error "eco: spare cells moved: [join [lrange $moved_spares 0 4] {, }]" }

# Fillers are counted apart from the disturbed cells, because every one of
# them is taken out and placed again around the new cells.
filler_placement $fill_cells
set fillers_placed 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { incr fillers_placed }
}
puts "eco: fillers removed $fillers_removed, placed $fillers_placed"
check_placement -verbose
global_connect

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells [list sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8] $build_dir/final.v
set final_wires [clock_wires]

# extracted timing
rc_extract $build_dir/final
rc_read $build_dir/final {slow fast}
report_stage eco.final slow
report_stage eco.final.fast fast
report_checks -to [get_ports pix_out*] -path_delay max -format end -group_path_count 40 -endpoint_path_count 1 -digits 3 \
  > $report_dir/eco.final.outputs.rpt
report_checks -from [get_ports pix_in*] -path_delay max -format end -group_path_count 40 -endpoint_path_count 1 -digits 3 \
  > $report_dir/eco.final.inputs.rpt
report_clock_sinks eco.final

# clock against the base
# The tree is frozen, so every clock net keeps its wire, and the latest
# arrival and the skew over both clocks stay within 10 ps of the base's at
# each corner. Single sinks can move more, because leaf nets lose the
# coupling of the old output wires, and their paths are timed with the rest.
set changed {}
dict for {name entries} $final_wires {
  if {![dict exists $base_wires $name] || [dict get $base_wires $name] ne $entries} { lappend changed $name }
}
puts "eco: clock nets [dict size $base_wires], wires changed [llength $changed]"
if {[llength $changed]} { error "eco: clock wires changed: [join [lrange $changed 0 4] {, }]" }

set arrivals {}
foreach stage {eco.base eco.final} {
  set file [open $report_dir/$stage.arrivals.txt]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line pin clock corner time
    dict set arrivals $stage "$pin $clock $corner" $time
  }
  close $file
}
set faults {}
set lines {}
foreach corner {slow fast} {
  set figures {}
  foreach stage {eco.base eco.final} {
    set times {}
    dict for {key time} [dict get $arrivals $stage] {
      if {[lindex $key 2] eq $corner} { lappend times $time }
    }
    if {![llength $times]} { error "eco: no $corner clock arrivals in $stage" }
    set latest [tcl::mathfunc::max {*}$times]
    lappend figures $latest [expr {$latest - [tcl::mathfunc::min {*}$times]}]
  }
  lassign $figures base_insertion base_skew insertion skew
  set shift 0.0
  set sink none
  dict for {key time} [dict get $arrivals eco.base] {
    if {[lindex $key 2] ne $corner} continue
    if {![dict exists $arrivals eco.final $key]} { error "eco: sink $key has no arrival after the ECO" }
    set change [expr {[dict get $arrivals eco.final $key] - $time}]
    if {abs($change) > abs($shift)} {
      set shift $change
      set sink [lindex $key 0]
    }
  }
  set line [format "eco: clock %s, insertion %.3f ns (base %.3f), skew %.3f ns (base %.3f), largest sink shift %+.4f ns (%s)" \
    $corner $insertion $base_insertion $skew $base_skew $shift $sink]
  puts $line
  lappend lines $line
  if {abs($insertion - $base_insertion) > 0.010 || abs($skew - $base_skew) > 0.010} {
    lappend faults [format "%s insertion %+.1f ps, skew %+.1f ps" $corner \
      [expr {1000 * ($insertion - $base_insertion)}] [expr {1000 * ($skew - $base_skew)}]]
  }
}

# The verdict goes to a file of its own, which the ECO's own checks read
# (make check-clock-frozen-eco), so that a miss stops the sign-off verdict
# but not the views and the command's other checks.
if {[llength $faults]} {
  lappend lines "FAIL eco_clock: insertion or skew moved more than 10 ps from the base: [join $faults {; }]"
} else {
  lappend lines "PASS eco_clock: insertion and skew within 10 ps of the base at both corners"
}
puts [lindex $lines end]
set channel [open $report_dir/eco.clock_check.txt w]
puts $channel [join $lines \n]
close $channel
