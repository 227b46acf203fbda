# Bad case of the ECO stage's clock-wire comparison (flow/lib/clock_wires.tcl),
# run by hand on a routed database:
#   CLOCK_DB=build/izola_rms_a1/final.odb openroad -no_init -exit tests/cases/eco_clock_wires_bad.tcl
# A leaf net's wire written again with its paths in reverse order has the
# same shapes and must not count as changed; the same wire with one end of
# a segment moved by 0.48 um must. Prints PASS or stops with an error.
source flow/lib/metal_patch.tcl
source flow/lib/clock_wires.tcl
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
proc changed {before after} {
  set names {}
  dict for {name shapes} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $shapes} { lappend names $name }
  }
  return $names
}
set before [clock_wires]
set name clknet_leaf_31_clock_tap_1_net
set net [$block findNet $name]
set paths [router_paths [$net getWire]]

odb::dbWire_destroy [$net getWire]
encode_paths [odb::dbWire_create $net] [lreverse $paths]
set reordered [changed $before [clock_wires]]
if {[llength $reordered]} { error "clock_wires: a reordered wire counted as changed: $reordered" }

set index 0
foreach path $paths {
  if {[llength [lsearch -all -index 0 [lrange $path 2 end] point]] >= 2} break
  incr index
}
set path [lindex $paths $index]
set step [lindex $path 2]
lset path 2 [list point [expr {[lindex $step 1] + 480}] [lindex $step 2] {*}[lrange $step 3 end]]
lset paths $index $path
odb::dbWire_destroy [$net getWire]
encode_paths [odb::dbWire_create $net] $paths
set moved [changed $before [clock_wires]]
if {$moved ne [list $name]} { error "clock_wires: a moved segment of $name was not found (changed: $moved)" }
puts "PASS eco_clock_wires_bad: a reordered wire is unchanged, a moved segment of $name is found"
