source $::env(BLOCK_DIR)/setup.tcl

read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# supply pins
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} { error "views: no $net pin" }
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        error "views: $net pin on [[$box getTechLayer] getName]"
      }
      incr shapes
    }
  }
  if {$shapes == 0} { error "views: $net has no pin shape" }
  puts "views: $net $shapes pin shapes on TopMetal1"
}

# The block owns every layer up to TopMetal1, so each one it uses is
# blocked whole and only TopMetal2 stays open to the top.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)

set channel [open $::env(VIEW_OUT)]
set lef [read $channel]
close $channel
if {[regexp {LAYER TopMetal2} $lef]} { error "views: the abstract blocks TopMetal2" }
foreach net {VDD VSS} {
  if {![regexp "PIN $net\\M.*?USE (POWER|GROUND) ;.*?LAYER TopMetal1 ;.*?END $net" $lef]} {
    error "views: $net is no supply pin on TopMetal1 in the abstract"
  }
}
