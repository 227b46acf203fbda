source $::env(FLOW_DIR)/lib/flow.tcl

foreach name {CORR_DB CORR_SPEF CORR_MODES CORR_CORNER} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL correlation: set $name"
    exit 1
  }
}
set modes $::env(CORR_MODES)
set corner $::env(CORR_CORNER)
if {$corner ni $corner_names} {
  puts "FAIL correlation: CORR_CORNER is $corner, not one of $corner_names"
  exit 1
}
set spef $::env(CORR_SPEF).$corner.spef
set inputs [list $::env(CORR_DB) $spef]
foreach mode $modes { lappend inputs constraints/$design.$mode.sdc }
foreach file $inputs {
  if {![file isfile $file]} {
    puts "FAIL correlation: $file does not exist"
    exit 1
  }
}

# Each mode is timed in a session of its own. A second SDC read into the
# same session keeps the first one's exceptions, and sdc.tcl refuses to
# replace an input delay that has a reference pin.
if {[llength $modes] > 1} {
  set failed 0
  foreach mode $modes {
    set ::env(CORR_MODES) $mode
    if {[catch {exec openroad -no_init -exit -threads $threads [info script] 2>@1} output]} { set failed 1 }
    foreach line [split $output \n] {
      if {[regexp {^(correlation |FAIL |\[ERROR|Error)} $line]} { puts $line }
    }
  }
  exit $failed
}
set mode $modes

read_db $::env(CORR_DB)
read_libraries [list $corner]

# The parasitics go in ahead of the SDC, so that the port budgets count from
# the register nearest the extracted mean arrival, as sign-off chooses it.
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_constraints constraints/$design.$mode.sdc 0

# worst slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "correlation worst %s %s %s setup %.6f hold %.6f" \
  $mode $corner [dict get $corner_cells $corner] $setup $hold]

# ten worst setup endpoints
set ends [sta::find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set listed {}
foreach end $ends {
  set name [string map {\\ ""} [get_full_name [$end pin]]]
  if {[dict exists $listed $name]} continue
  dict set listed $name 1
  puts [format "correlation endpoint %s %s %.6f %s %s" \
    $mode $corner [sta::time_sta_ui [$end slack]] [string map {" " _} [$end check_role]] $name]
  if {[dict size $listed] == 10} break
}

# endpoints named in a file, such as sign-off's worst ones
if {[info exists ::env(CORR_ENDPOINTS)]} {
  set channel [open $::env(CORR_ENDPOINTS)]
  set names [split [string trim [read $channel]] \n]
  close $channel
  foreach name $names {
    set pin [sta::find_pin $name]
    set slack none
    if {$pin ne "NULL"} { set slack [get_property $pin slack_max] }
    if {![string is double -strict $slack] || abs($slack) > 1e6} { set slack none }
    puts "correlation named $mode $corner $slack $name"
  }
}

puts "correlation end $mode $corner"
