# Digest of a base revision's build: the synthesized netlist, the final
# netlist, and every instance's cell, place, orientation and placement
# status in the final database. Two builds with the same digest have the
# same base layers, cell for cell.
#
#   DIGEST_BUILD=build/izola_rms DIGEST_OUT=FILE openroad -no_init -exit scripts/base_digest.tcl
#
# Compare two digests with diff; scripts/base_digest_compare does so and
# prints a verdict.
set build $::env(DIGEST_BUILD)
set out $::env(DIGEST_OUT)
foreach name {synth.v final.v final.odb} {
  if {![file exists $build/$name]} { error "base_digest: $build/$name not found" }
}

proc sha {path} { return [lindex [exec sha256sum $path] 0] }

read_db $build/final.odb
set block [ord::get_db_block]
set lines {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  lappend lines [format "%s %s %d %d %s %s" [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}
set lines [lsort $lines]
set list_file $out.instances
set file [open $list_file w]
puts $file [join $lines \n]
close $file

set file [open $out w]
puts $file "# base layers digest of [file normalize $build], written by scripts/base_digest.tcl"
puts $file "synth.v [sha $build/synth.v]"
puts $file "final.v [sha $build/final.v]"
puts $file "instances [llength $lines] [sha $list_file]"
close $file
file delete $list_file
puts "base_digest: [llength $lines] instances, written to $out"
