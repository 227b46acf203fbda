source flow/izola_rms/setup.tcl
source flow/lib/rc.tcl

set max_insertion 3.0
set max_skew 0.6
set max_fanout 8

if {![info exists ::env(CLOCK_DB)]} {
  puts "FAIL clock_report: set CLOCK_DB to the database to report"
  exit 1
}
set database $::env(CLOCK_DB)
if {![file isfile $database]} {
  puts "FAIL clock_report: $database does not exist"
  exit 1
}
set work_dir build/checks/clock_report
file mkdir $work_dir
set run_name [file rootname [file tail $database]]
if {[info exists ::env(CLOCK_EDIT)]} {
  append run_name _[file rootname [file tail $::env(CLOCK_EDIT)]]
}

# Each corner is timed in a session of its own, because a pin's arrival
# property is the worst over every corner loaded.
if {![info exists ::env(CLOCK_CORNER)]} {
  set failures {}
  set worst_insertion {0.0 none}
  set worst_skew {0.0 none}
  foreach corner $corner_names {
    set ::env(CLOCK_CORNER) $corner
    set log $work_dir/${run_name}_$corner.log
    catch {exec timeout 1200 openroad -no_init -exit -threads 4 [info script] >& $log}
    set channel [open $log]
    set lines [split [read $channel] \n]
    close $channel

    set verdict ""
    set shown 0
    foreach line $lines {
      if {[string match "corner $corner *" $line]} { set shown 1 }
      if {$shown || [regexp {^(\[ERROR|Error)} $line]} { puts $line }
      if {[string match "verdict $corner *" $line]} {
        set verdict $line
        set shown 0
      }
    }
    if {$verdict eq ""} {
      lappend failures "$corner gave no verdict (see $log)"
      continue
    }
    if {![regexp {^verdict \S+ (PASS|FAIL) insertion (\S+) ns, skew (\S+) ns(.*)$} $verdict -> result insertion skew reason]} {
      lappend failures "$corner: $verdict"
      continue
    }
    if {$result ne "PASS"} { lappend failures "$corner[string trimright $reason]" }
    if {$insertion > [lindex $worst_insertion 0]} { set worst_insertion [list $insertion $corner] }
    if {$skew > [lindex $worst_skew 0]} { set worst_skew [list $skew $corner] }
    puts ""
  }
  set figures [format "insertion %.3f ns (%s), skew %.3f ns (%s), limits %.1f and %.1f ns" \
    {*}$worst_insertion {*}$worst_skew $max_insertion $max_skew]
  if {[llength $failures]} {
    puts "FAIL clock_report: $figures; [join $failures {; }]"
    exit 1
  }
  puts "PASS clock_report: $figures"
  exit 0
}

# one corner
set corner $::env(CLOCK_CORNER)
read_db $database
define_corners $corner
foreach lib $libs($corner) { read_liberty -corner $corner $lib }
read_sdc constraints/$design.func.sdc
source $platform_dir/setRC.tcl
rc_estimates [list $corner]

# A case under tests/cases/clock_report_bad edits the design here.
if {[info exists ::env(CLOCK_EDIT)]} { source $::env(CLOCK_EDIT) }

# The limits apply to the tree itself, so the SDC's derates are taken off.
unset_timing_derate
set_propagated_clock [all_clocks]

# parasitics
set block [ord::get_db_block]
set routed 0
foreach port {pix_clk cfg_clk} {
  if {[[$block findNet $port] getWire] ne "NULL"} { set routed 1 }
}
if {$routed} {
  # sign-off's RC at this corner (flow/lib/rc.tcl)
  rc_extract $work_dir/$run_name [list $corner]
  read_spef $work_dir/$run_name.$corner.spef
  set parasitics "extracted with sign-off's RC at this corner (capacitance x[dict get $rc_cap_scale $corner])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "corner $corner ([dict get $corner_cells $corner]), $parasitics"

# tree
# The tree is traced through buffers, inverters, delay cells and clock gates.
# A net that drives more pins than the kit's fanout limit has no tree built.
# Antenna diodes are not counted, since they add capacitance and no load,
# as sign-off counts them too.
proc passes_clock {inst pin} {
  set master [[$inst getMaster] getName]
  if {[string match *lgcp* $master]} { return [expr {$pin eq "CLK"}] }
  return [expr {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && $pin eq "A"}]
}

set fanout_faults {}
set loop_faults {}
set clock_cells 0
foreach port {pix_clk cfg_clk} {
  set nets [list [list [$block findNet $port] 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    if {[info exists visited([$net getId])]} {
      lappend loop_faults "net [$net getName] is reached twice"
      continue
    }
    set visited([$net getId]) 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr loads }
    }
    if {$loads > $max_fanout} {
      lappend fanout_faults "net [$net getName] drives $loads pins"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[passes_clock $inst $pin]} {
        incr clock_cells
        set flip [string match sg13g2_inv* [[$inst getMaster] getName]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$inverted ^ $flip}]]
          }
        }
      } else {
        set traced([string map {\\ ""} [$inst getName]]/$pin) $inverted
      }
    }
  }
}

# sinks
# Every register clock pin counts, SRAM clock pins included. The pins behind
# a clock gate are reached through it, so the gate itself is not a sink.
# Spare flops have their clock pin tied low on their cluster's tie net, so
# they are left out and counted; one joined to any other net stays a sink.
set sinks {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set net [get_nets -quiet -of_objects $pin]
  if {[string match spare_* $name] && [llength $net] == 1 && [string match spare_*_tie_net_* [get_full_name $net]]} {
    incr spare_flops
    continue
  }
  lappend sinks $pin
}
set clock_names [lmap clock [all_clocks] {get_name $clock}]
foreach clock $clock_names {
  set arrivals($clock) {}
}
set sink_faults {}
set arrivals_all {}
set untraced 0
foreach pin $sinks {
  set name [string map {\\ ""} [get_full_name $pin]]
  set sink_names($name) 1
  if {![info exists traced($name)]} { incr untraced }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    lappend sink_faults "$name is reached by [llength $clocks] clocks"
    continue
  }
  if {![info exists traced($name)]} {
    lappend sink_faults "$name is not reached through the clock tree"
    continue
  }
  # a sink below an odd number of inverters sees the port's rise as a fall
  set arrival [get_property $pin [expr {$traced($name) ? "arrival_max_fall" : "arrival_max_rise"}]]
  if {![string is double -strict $arrival] || $arrival < 0.0} {
    lappend sink_faults "$name has no arrival ($arrival)"
    continue
  }
  lappend arrivals($clocks) [list $arrival $name]
  lappend arrivals_all [list $arrival $name $clocks]
}

puts [format "clock     %6s %9s %9s %9s" sinks "min (ns)" "max (ns)" "skew (ns)"]
foreach clock [concat $clock_names both] {
  set list [expr {$clock eq "both" ? $arrivals_all : $arrivals($clock)}]
  if {![llength $list]} {
    puts [format "%-9s %6d" $clock 0]
    continue
  }
  set sorted [lsort -real -index 0 $list]
  set low [lindex $sorted 0 0]
  set high [lindex $sorted end 0]
  puts [format "%-9s %6d %9.3f %9.3f %9.3f" $clock [llength $list] $low $high [expr {$high - $low}]]
}

puts "tree: $clock_cells clock cells, [array size traced] pins reached from the clock ports, [llength $sinks] register clock pins, $spare_flops spare flops tied off"
foreach name [lsort [array names traced]] {
  if {![info exists sink_names($name)]} { puts "note: the clock also reaches $name" }
}
foreach fault [concat [lrange $fanout_faults 0 4] [lrange $loop_faults 0 4] [lrange $sink_faults 0 9]] {
  puts "error: $fault"
}

if {![llength $arrivals_all]} {
  puts "verdict $corner FAIL insertion 0 ns, skew 0 ns: no sink has an arrival"
  exit 0
}
set sorted [lsort -real -index 0 $arrivals_all]
lassign [lindex $sorted end] insertion latest latest_clock
lassign [lindex $sorted 0] earliest_arrival earliest earliest_clock
set skew [expr {$insertion - $earliest_arrival}]
puts [format "worst sink: %s (%s) %.3f ns" $latest $latest_clock $insertion]
puts [format "earliest sink: %s (%s) %.3f ns" $earliest $earliest_clock $earliest_arrival]

set reasons {}
if {[llength $fanout_faults]} {
  lappend reasons "no built tree, [lindex $fanout_faults 0] ([llength $fanout_faults] nets over $max_fanout)"
}
if {[llength $loop_faults]} { lappend reasons "the clock network loops ([lindex $loop_faults 0])" }
if {$untraced} { lappend reasons "$untraced register clock pins not reached from the clock ports" }
if {[llength $sink_faults]} { lappend reasons "[llength $sink_faults] sinks without a clean arrival" }
if {$insertion > $max_insertion} { lappend reasons [format "insertion %.3f ns over %.1f ns" $insertion $max_insertion] }
if {$skew > $max_skew} { lappend reasons [format "skew %.3f ns over %.1f ns" $skew $max_skew] }
set result [expr {[llength $reasons] ? "FAIL" : "PASS"}]
puts [format "verdict %s %s insertion %.3f ns, skew %.3f ns%s" $corner $result $insertion $skew \
  [expr {[llength $reasons] ? ": [join $reasons {, }]" : ""}]]
