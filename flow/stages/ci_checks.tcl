source $::env(FLOW_DIR)/lib/flow.tcl

read_db $build_dir/7_detail_place.odb
read_libraries {slow fast}
source $platform_dir/setRC.tcl
rc_estimates {slow fast}
set failures 0

# constraints, as sign-off reads them in this mode
# Scan inputs stay open until the chains are stitched, so their SCD pins
# are no endpoints yet and are counted apart.
set mode $::env(CI_MODE)
read_constraints constraints/$design.$mode.sdc 0

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set report [sta::redirect_string_end]
set open_scan 0
set tied_spares 0
set problems {}
foreach line [split $report \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning:*" $line]} continue
  set pin [get_pins -quiet $line]
  if {[llength $pin] == 1 && [get_property $pin lib_pin_name] eq "SCD" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
    incr open_scan
    continue
  }
  # spare flops have their clock tied low by design
  if {[llength $pin] == 1 && [string match spare_*/CLK [get_full_name $pin]]
      && [string match spare_*_tie_net_* [get_full_name [get_nets -of_objects $pin]]]} {
    incr tied_spares
    continue
  }
  lappend problems $line
}
if {[llength $problems]} {
  puts "ci: FAIL $mode check_setup:\n  [join [lrange $problems 0 20] "\n  "]"
  incr failures
} else {
  puts "ci: $mode check_setup clean ($open_scan open scan inputs, $tied_spares spare flop clocks tied)"
}

if {$mode ne "func"} {
  if {$failures} { error "ci: $failures checks failed" }
  exit
}

# placement, macros included
if {[catch {check_placement -verbose} message]} {
  puts "ci: FAIL check_placement: $message"
  incr failures
} else {
  puts "ci: placement legal"
}

# supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "ci: FAIL power grid $net: $message"
    incr failures
  } else {
    puts "ci: power grid $net connected"
  }
}

# placed timing, functional mode at the slow corner
estimate_parasitics -placement
report_stage 7_detail_place.func

if {$failures} {
  error "ci: $failures checks failed"
}
puts "ci: all checks passed"
