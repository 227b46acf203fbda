source $::env(FLOW_DIR)/lib/flow.tcl
source $::env(FLOW_DIR)/lib/clock_report.tcl
source $::env(FLOW_DIR)/lib/revision.tcl
source $::env(FLOW_DIR)/lib/metal_patch.tcl
source $::env(FLOW_DIR)/lib/clock_wires.tcl

load_start eco constraints/$design.func_eco.sdc
set block [ord::get_db_block]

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

compare_clock eco eco.base eco.final
