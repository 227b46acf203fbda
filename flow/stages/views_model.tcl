source $::env(BLOCK_DIR)/setup.tcl
set_thread_count $threads

# One corner a session. With several corners loaded, the fast model took
# the slow corner's clock-to-output, which would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
read_db $::env(VIEW_DB)
define_corners $corner
foreach lib $libs($corner) { read_liberty -corner $corner $lib }
read_spef -corner $corner $::env(VIEW_SPEF)

# model constraints
# The mode's driving cell on a clock port would be counted into every arc
# of the model, and the top adds its own driver again, so it is dropped.
set channel [open $::env(VIEW_SDC)]
set lines [split [read $channel] \n]
close $channel
set clock_ports [regexp -all -inline -line {^create_clock .*\[get_ports \{(\S+)\}\]$} [join $lines \n]]
set clock_ports [dict values $clock_ports]
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != [llength $clock_ports]} {
  error "views: $dropped driving cells dropped for the clock ports $clock_ports"
}
set model_sdc $::env(VIEW_MODEL_SDC)
set channel [open $model_sdc w]
puts -nonewline $channel [join $kept \n]
close $channel
read_sdc $model_sdc

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_OUT)
