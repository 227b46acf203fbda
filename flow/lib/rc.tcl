# Wire RC as sign-off times it
# Sign-off extracts with the kit's OpenRCX rules, which describe the nominal
# corner only, gives every cut layer the resistance that the technology LEF
# states, and scales every capacitance by 1.12 at the slow corner (maximum
# RC) and by 0.88 at the fast corner (minimum RC); resistance is not scaled
# ('signoff help timing', corners and parasitics; the command's parasitics
# folder holds its script and the SPEF headers). The flow does the same:
# its estimates before routing take the platform's per-layer figures with
# the corner's capacitance scale and the LEF's cut resistances, and its
# extractions write one SPEF a corner from one nominal extraction.
#
# Needs platform_dir and tech_lef (setup.tcl).

set rc_cap_scale {slow 1.12 typ 1.0 fast 0.88}
set rc_rules $platform_dir/rcx_patterns.rules

# cut layer -> ohms a cut, as the technology LEF states them
proc rc_cut_resistances {} {
  set channel [open $::tech_lef]
  set text [regsub -all -line {#.*$} [read $channel] ""]
  close $channel
  set cuts {}
  foreach {- name body} [regexp -all -inline -line {^\s*LAYER\s+(\w+)\s*\n((?:.*\n)*?)\s*END\s+\1\M} $text] {
    if {![regexp -line {^\s*TYPE\s+CUT\s*;} $body]} continue
    if {![regexp -line {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $body -> ohms]} continue
    dict set cuts $name $ohms
  }
  if {[dict size $cuts] < 5} { error "rc: cut resistances not found in $::tech_lef ([dict keys $cuts])" }
  return $cuts
}

# the platform's estimate figures, read from its setRC.tcl
proc rc_platform_figures {} {
  set channel [open $::platform_dir/setRC.tcl]
  set lines [split [read $channel] \n]
  close $channel
  set layers {}
  set wires {}
  foreach line $lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $line -> layer r c]} {
      dict set layers $layer [list $r $c]
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$} $line -> kind r c]} {
      dict set wires $kind [list $r $c]
    }
  }
  if {[dict size $layers] < 5 || [dict size $wires] != 2} { error "rc: setRC.tcl not read as expected" }
  return [list $layers $wires]
}

# Estimates for placement and global routing, at each loaded corner.
# set_layer_rc takes kilohms, so a cut's ohms are divided by 1000.
proc rc_estimates {corners} {
  lassign [rc_platform_figures] layers wires
  set cuts [rc_cut_resistances]
  foreach corner $corners {
    set scale [dict get $::rc_cap_scale $corner]
    dict for {layer rc} $layers {
      lassign $rc r c
      set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
    }
    foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
      set_layer_rc -corner $corner -via $via -resistance [expr {[dict get $cuts $via] / 1000.0}]
    }
    dict for {kind rc} $wires {
      lassign $rc r c
      set_wire_rc -corner $corner -$kind -resistance $r -capacitance [expr {$c * $scale}]
    }
  }
}

# One nominal extraction of the routed database, written as one SPEF a
# corner: prefix.slow.spef, prefix.typ.spef, prefix.fast.spef. The cut
# resistances are set in the database first; call it after the database is
# saved, since extraction also drops the router's patches.
proc rc_extract {prefix {corners {slow typ fast}}} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} [rc_cut_resistances] { [$tech findLayer $layer] setResistance $ohms }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rc_rules
  set nominal $prefix.nominal.[pid].spef
  write_spef $nominal
  if {![file exists $nominal] || [file size $nominal] == 0} { error "rc: no parasitics written to $nominal" }
  foreach corner $corners {
    rc_scale_spef $nominal $prefix.$corner.spef [dict get $::rc_cap_scale $corner]
  }
  file delete $nominal
}

# A copy of a SPEF whose capacitance unit is scaled, as sign-off does it.
proc rc_scale_spef {from to scale} {
  set unit "*C_UNIT $scale PF"
  exec sed -e "0,/^\\*C_UNIT 1 PF\$/s//$unit/" $from > $to
  set channel [open $to]
  set head [read $channel 4000]
  close $channel
  if {[string first $unit $head] < 0} { error "rc: $to has no '$unit'" }
}

# Reads each corner's SPEF of a prefix into the loaded corners.
proc rc_read {prefix corners} {
  foreach corner $corners { read_spef -corner $corner $prefix.$corner.spef }
}
