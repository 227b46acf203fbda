yosys -import
source $::env(BLOCK_DIR)/setup.tcl
set out $::env(BUILD_DIR)

set lib_args {}
foreach lib $libs(slow) { lappend lib_args -liberty $lib }
set dont_use_args {}
foreach cell $synth_dont_use { lappend dont_use_args -dont_use $cell }

# read
foreach lib $libs(slow) { read_liberty -lib $lib }
set define_args {}
foreach define $::env(RTL_DEFINES) { lappend define_args -D $define }
read_slang -j $threads -D SYNTHESIS {*}$define_args --ignore-assertions --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# generic synthesis, flat
synth -flatten -top $design -run :fine
synth -top $design -noabc -run fine:check
opt_clean -purge

# Registers are named after the wires they drive before mapping, so the
# netlist keeps the RTL's register names for equivalence and for the floorplan.
splitnets
yosys rename -wire t:*DFF*

# mapping
dfflibmap {*}$lib_args {*}$dont_use_args
opt
abc -script $::env(FLOW_DIR)/lib/abc.script {*}$lib_args {*}$dont_use_args -D $pix_period_ps
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# reports
tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$lib_args

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
