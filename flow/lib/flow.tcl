source $::env(BLOCK_DIR)/setup.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $threads
source $::env(FLOW_DIR)/lib/rc.tcl
source $::env(FLOW_DIR)/lib/reroute.tcl

proc read_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::libs($corner) { read_liberty -corner $corner $lib }
  }
}

# The flow reads the functional constraints with scan_en free. A name that
# matches nothing stops the run.
proc read_constraints {{sdc ""} {scan_free 1}} {
  if {$sdc eq ""} { set sdc $::env(FLOW_SDC) }
  if {$scan_free} {
    set ::flow_scan_free 1
  } else {
    unset -nocomplain ::flow_scan_free
  }
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} { error $message }
  set unmatched [regexp -all -line -inline {^\[WARNING STA-\d+\].*not found.*$} $log]
  if {[llength $unmatched]} {
    error "constraints match nothing:\n[join $unmatched \n]"
  }
}

proc load_stage {name {corners {slow fast}}} {
  read_db $::build_dir/$name.odb
  read_libraries $corners
  read_constraints
  source $::platform_dir/setRC.tcl
  rc_estimates $corners
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc report_stage {name {corner slow}} {
  set file $::report_dir/$name.rpt
  report_checks -corner $corner -path_delay max -group_path_count 5 \
    -fields {slew cap fanout} -digits 3 > $file
  report_checks -corner $corner -path_delay min -group_path_count 3 \
    -fields {slew cap fanout} -digits 3 >> $file
  report_tns -digits 3 >> $file
  report_worst_slack -max -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "%s: worst setup %.3f ns, tns %.3f ns, worst hold %.3f ns" $name $setup $tns $hold]
}

# cells that serve one capture band
# The capture bands are regions, and the legalizer keeps every other cell
# out of them. A tie, or a buffer or delay cell within 150 um of the band,
# whose loads all lie in one band or are pins of that band's bank, joins the
# band's group and moves to its loads, so that it is not legalized across a
# macro from them. One pass only, on the groups as they stand, so that the
# repeaters of a long wire are not pulled in one after another. Clock cells
# are left alone.
proc keep_with_loads {} {
  set block [ord::get_db_block]
  set reach [um 150.0]
  set bank_groups {}
  foreach group [$block getGroups] {
    if {[regexp {^capture_([ab])(\d)$} [$group getName] -> half slot]} {
      set bank [$block findInst "u_line_buffer.u_bank_$half$slot.u_macro"]
      if {$bank ne "NULL"} { dict set bank_groups [$bank getName] $group }
    }
  }
  set moves {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
    if {[regexp {^(clock_|clkbuf_|clkload)} [$inst getName]]} continue
    set master [$inst getMaster]
    if {![regexp {^sg13g2_(tie(lo|hi)|buf_\d+|dlygate\w+|inv_\d+)$} [$master getName] -> kind]} continue
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
    }
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} continue
    set group NULL
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      set load [$iterm getInst]
      if {[string match *CLK [[$iterm getMTerm] getName]]} {
        set group NULL
        break
      }
      if {[[$load getMaster] isBlock]} {
        set load_group [expr {[dict exists $bank_groups [$load getName]] ? [dict get $bank_groups [$load getName]] : "NULL"}]
      } else {
        set load_group [$load getGroup]
      }
      if {$load_group eq "NULL" || ($group ne "NULL" && $load_group ne $group)} {
        set group NULL
        break
      }
      set group $load_group
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$group eq "NULL"} continue
    if {[string match capture_* [$group getName]] == 0} continue
    set bounds [lindex [[$group getRegion] getBoundaries] 0]
    if {![string match tie* $kind]} {
      lassign [$inst getLocation] x y
      set dx [expr {max(0, max([$bounds xMin] - $x, $x - [$bounds xMax]))}]
      set dy [expr {max(0, max([$bounds yMin] - $y, $y - [$bounds yMax]))}]
      if {$dx + $dy > $reach} continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set x [expr {max([$bounds xMin], min([$bounds xMax] - [$master getWidth], $x))}]
    set y [expr {max([$bounds yMin], min([$bounds yMax] - [$master getHeight], $y))}]
    lappend moves [list $inst $group [expr {int($x)}] [expr {int($y)}]]
  }
  foreach move $moves {
    lassign $move inst group x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $group addInst $inst
  }
  puts "keep_with_loads: [llength $moves] cells joined a capture band"
}
