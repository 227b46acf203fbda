# Start of a stage that changes a routed revision in its own folder: the
# copy of the earlier revision's database, with that revision's own
# extraction, so that the clock afterwards is set beside figures of the same
# kind. Extracting here would rewrite the routed wires, which the detailed
# router then rejects (DRT-1010). Scan is held as sign-off holds it, since
# such a stage repairs nothing.
# A later session of the same stage starts from its own database, without
# parasitics (start base 0).
proc load_start {tag sdc {start base} {extracted 1}} {
  read_db $::build_dir/$start.odb
  read_libraries {slow fast}
  source $::platform_dir/setRC.tcl
  rc_estimates {slow fast}
  uplevel #0 source $::env(BLOCK_DIR)/route.tcl
  set ::clock_tree_built 1
  if {!$extracted} {
    read_constraints $sdc 0
    return
  }
  rc_read $::build_dir/$start {slow fast}
  read_constraints $sdc 0
  report_stage $tag.$start
  report_stage $tag.$start.fast fast
  report_clock_sinks $tag.$start
}

# Clock arrivals after a change against those before, from the arrival
# files of report_clock_sinks: the latest arrival and the skew over both
# clocks must stay within 10 ps of the earlier ones at each corner, and the
# sink that moved most is named. Sinks that only the later stage has count
# in its figures. The verdict goes to a file of its own, which the own
# checks read (make check-clock-frozen-eco, check-clock-frozen-a1), so that
# a miss stops the sign-off verdict but not the views and the command's
# other checks.
proc compare_clock {tag base final} {
  set arrivals {}
  foreach stage [list $base $final] {
    set file [open $::report_dir/$stage.arrivals.txt]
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
    foreach stage [list $base $final] {
      set times {}
      dict for {key time} [dict get $arrivals $stage] {
        if {[lindex $key 2] eq $corner} { lappend times $time }
      }
      if {![llength $times]} { error "$tag: no $corner clock arrivals in $stage" }
      set latest [tcl::mathfunc::max {*}$times]
      lappend figures $latest [expr {$latest - [tcl::mathfunc::min {*}$times]}]
    }
    lassign $figures base_insertion base_skew insertion skew
    set shift 0.0
    set sink none
    dict for {key time} [dict get $arrivals $base] {
      if {[lindex $key 2] ne $corner} continue
      if {![dict exists $arrivals $final $key]} { error "$tag: sink $key has no arrival in $final" }
      set change [expr {[dict get $arrivals $final $key] - $time}]
      if {abs($change) > abs($shift)} {
        set shift $change
        set sink [lindex $key 0]
      }
    }
    set line [format "%s: clock %s, insertion %.3f ns (base %.3f), skew %.3f ns (base %.3f), largest sink shift %+.4f ns (%s)" \
      $tag $corner $insertion $base_insertion $skew $base_skew $shift $sink]
    puts $line
    lappend lines $line
    if {abs($insertion - $base_insertion) > 0.010 || abs($skew - $base_skew) > 0.010} {
      lappend faults [format "%s insertion %+.1f ps, skew %+.1f ps" $corner \
        [expr {1000 * ($insertion - $base_insertion)}] [expr {1000 * ($skew - $base_skew)}]]
    }
  }

  if {[llength $faults]} {
    lappend lines "FAIL ${tag}_clock: insertion or skew moved more than 10 ps from the base: [join $faults {; }]"
  } else {
    lappend lines "PASS ${tag}_clock: insertion and skew within 10 ps of the base at both corners"
  }
  puts [lindex $lines end]
  set channel [open $::report_dir/$tag.clock_check.txt w]
  puts $channel [join $lines \n]
  close $channel
}
