# The fast corner's cells switch about twice as fast as the slow corner's,
# so a fast model near the slow one's clock-to-output took the wrong corner.
set limit_ratio 0.75

# largest clock-to-output at the smallest load, over every output
proc clock_to_output {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set worst 0.0
  set worst_pin none
  set pin ""
  set clocked 0
  set in_delay 0
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^pin\("?([^")]+)"?\)} $line -> name]} { set pin $name }
    if {[regexp {^timing_type : (rising_edge|falling_edge)} $line]} { set clocked 1 }
    if {[regexp {^timing\(\)} $line]} { set clocked 0 }
    if {[regexp {^cell_(rise|fall)\(} $line]} { set in_delay $clocked }
    if {$in_delay && [regexp {^values\("\s*([-0-9.eE+]+)} $line -> value]} {
      if {$value > $worst} {
        set worst $value
        set worst_pin $pin
      }
      set in_delay 0
    }
  }
  return [list $worst $worst_pin]
}

if {[llength $argv] != 3} {
  puts "FAIL views_clock_to_output: give the slow, typical and fast models"
  exit 1
}
set figures {}
foreach corner {slow typ fast} path $argv {
  if {![file isfile $path]} {
    puts "FAIL views_clock_to_output: $path does not exist"
    exit 1
  }
  lassign [clock_to_output $path] delay pin
  if {$delay <= 0.0} {
    puts "FAIL views_clock_to_output: $path has no clock-to-output arc"
    exit 1
  }
  dict set figures $corner $delay
  puts [format "clock-to-output %-4s %.3f ns (%s, %s)" $corner $delay $pin [file tail $path]]
}
set slow [dict get $figures slow]
set fast [dict get $figures fast]
if {$fast >= $limit_ratio * $slow} {
  puts [format "FAIL views_clock_to_output: fast %.3f ns is not under %.2f of slow %.3f ns" $fast $limit_ratio $slow]
  exit 1
}
puts [format "PASS views_clock_to_output: fast %.3f ns, slow %.3f ns (ratio %.2f)" $fast $slow [expr {$fast / $slow}]]
