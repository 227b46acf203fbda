source flow/izola_rms/setup.tcl

set sdc $::env(CHECK_SDC)
if {![file isfile $sdc]} {
  puts "FAIL views_sdc_check: $sdc does not exist"
  exit 1
}
set channel [open $sdc]
set text [read $channel]
close $channel

# resolved numbers only
if {[regexp -line {^[ \t]*(source|read_sdc)\M.*$} $text line]} {
  puts "FAIL views_sdc_check: $sdc reads another file: $line"
  exit 1
}
if {[regexp -line {^.*((^|[ \t\[])\$[A-Za-z_:\{]|\[(expr|at_mean_arrival|mean_clock_arrival)\M).*$} $text line]} {
  puts "FAIL views_sdc_check: $sdc computes a value: $line"
  exit 1
}

# read back alone
read_db $::env(CHECK_DB)
define_corners slow
foreach lib $libs(slow) { read_liberty -corner slow $lib }
utl::teeStringBegin
set failed [catch {read_sdc $sdc} message]
set log [utl::teeStringEnd]
if {$failed} {
  puts "FAIL views_sdc_check: $sdc does not read alone: $message"
  exit 1
}
set warnings [regexp -all -line -inline {^\[(?:WARNING|ERROR) STA-\d+\].*$} $log]
if {[llength $warnings]} {
  puts "FAIL views_sdc_check: $sdc reads with warnings:\n  [join [lrange $warnings 0 9] "\n  "]"
  exit 1
}

# A constraint lost or changed on the way shows as a difference when the
# file is written again.
close [file tempfile again .sdc]
write_sdc -no_timestamp -digits 4 $again
set channel [open $again]
set text_again [read $channel]
close $channel
file delete $again
if {$text_again ne $text} {
  puts "FAIL views_sdc_check: $sdc reads back differently"
  exit 1
}
puts "PASS views_sdc_check: $sdc stands alone, [llength [split $text \n]] lines"
