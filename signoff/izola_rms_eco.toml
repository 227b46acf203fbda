include = "signoff/izola_rms.limits.toml"
design = "design_a1.json"
related_clocks = [["pix_clk", "cfg_clk"]]

[vars]
base = "build/izola_rms_a1"
eco = "build/izola_rms_eco"

# The ECO revision is made from revision A1's routed database, and the
# frozen netlist is A1's final one, so equivalence is proved against it.
[files]
synth = "$base/final.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

[[mode]]
name = "func_eco"
sdc = ["constraints/izola_rms.func_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/izola_rms.shift.sdc"]

[frozen]
start = "$base/final.odb"
keep = [
  "clock_tree",  # the top balances the block on the signed-off insertion delay and skew
  "logic",       # the ECO adds and removes buffers only, and no register changes
  "ports",       # the packer and the sequencer see the same ports, only the output pins move
  "outline",     # die and core stay as the floorplan of the stepping fixed them
]
reason = "the ECO moves the output pins and buffers their wires on the routed revision A1: the clock tree stays as signed off so that the top's balance holds, the logic and ports stay so that A1's verification and the top's netlist still apply, and the outline stays because the top has placed the block"

# Disturbed cells are those added, resized, moved or removed, at most 3% of
# A1's standard cells. These counts leave out fillers and
# removed antenna diodes, so the ECO script's own count, which takes in the
# diodes, is the larger one.
[[goal]]
figure = "eco_disturbed_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 3.0

# pixel stream, ECO revision
[[timing.port]]
name = ["pix_in_*"]
modes = ["func_eco"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["pix_out_*"]
modes = ["func_eco"]
output_ns = [0.0, 4.6]

# scan ports: shift-mode budgets at a fifth of the 40 ns period, and in
# func_eco mode scan_in and scan_out only carry the held scan_en paths
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func_eco"]
input_ns = [0.0, 1.7]
output_ns = [0.0, 1.7]

# the platform's copy of this view gives A_DOUT a max_capacitance of
# 6.4e-14 pF, which no capture net meets, so the kit's own views (0.064 pF)
# are named
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "cfg_rst_n"]
modes = ["func_eco"]
reason = "asynchronous resets from the top, asserted and released through the two-stage izola_reset_sync of their own domain"

# The frozen netlist already holds the chains, so equivalence compares them
# too, in functional mode.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan chains are stitched by the flow after placement of the base revision, which A1 keeps"

[power]
workload = "test=workload"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the byte offset inside a 32-bit word, which the interface ignores for every access"
