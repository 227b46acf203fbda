# Insertion delay and skew over every register and SRAM clock pin of each
# clock, midway between early and late arrival, at each loaded corner.
proc report_clock_sinks {name} {
  sta::worst_slack_cmd max
  set pins [sta::all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [string match *CLK* [[$iterm getMTerm] getName]]} {
          lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  set times {}
  foreach pin [lsort -unique $pins] {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
      dict for {corner time} $corners { dict lappend times "$clock $corner" [sta::time_sta_ui $time] }
    }
  }
  set file [open $::report_dir/$name.arrivals.txt w]
  foreach pin [lsort -unique $pins] {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
      dict for {corner time} $corners {
        puts $file [format "%s %s %s %.4f" [get_full_name $pin] $clock $corner [sta::time_sta_ui $time]]
      }
    }
  }
  close $file
  set file [open $::report_dir/$name.clock.rpt w]
  set all {}
  dict for {key values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%s: clock %s corner %s sinks %d insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
      $name {*}$key [llength $values] $low $mean $high [expr {$high - $low}]]
    puts $line
    puts $file $line
    dict lappend all [lindex $key 1] {*}$values
  }
  dict for {corner values} $all {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set line [format "%s: both clocks corner %s insertion max %.3f ns, skew %.3f ns" $name $corner $high [expr {$high - $low}]]
    puts $line
    puts $file $line
  }
  close $file
}
