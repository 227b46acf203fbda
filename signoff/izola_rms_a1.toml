include = "signoff/izola_rms.limits.toml"
design = "design_a1.json"
related_clocks = [["pix_clk", "cfg_clk"]]

[vars]
base = "build/izola_rms"
a1 = "build/izola_rms_a1"

# The reference is the A1 RTL synthesized alone, so equivalence proves the
# metal patch against it.
[files]
synth = "$a1/synth.v"
odb = "$a1/final.odb"
gds = "$a1/final.gds"

[frozen]
start = "$base/final.odb"
keep = [
  "base_layers",  # a metal-only change: every cell, filler and diode where the base put it
  "ports",        # the top's netlist and the packer and sequencer see the same ports
  "pins",         # and the same pin shapes, so the top's routing to the block holds
  "outline",      # die and core as the floorplan placed them
  "clock_tree",   # the top balances the block on the signed-off insertion delay and skew
]
# the masks of Via3 and above are reused from the base revision
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_07_dff_0", "spare_08_dff_0", "spare_06_dff_0"]
reason = "revision A1 is a functional change in Metal1 to Metal3, Via1 and Via2 only, on the base's spare cells (flow/izola_rms/a1_patch.txt). The three spare flops that the patch uses join leaf nets of the clock tree as sinks (error_event_q[5] and error_hold_q[5] on the pixel clock, errors_q[5] on the configuration clock), so they are listed as exceptions to the clock tree; every other clock cell, place and sink stays as signed off"

[[mode]]
name = "func"
sdc = ["constraints/izola_rms.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/izola_rms.shift.sdc"]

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
modes = ["func"]
reason = "asynchronous resets from the top, asserted and released through the two-stage izola_reset_sync of their own domain"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement of the base revision"

# scan ports: shift-mode budgets at a fifth of the 40 ns period, and in
# func mode scan_in and scan_out only carry the held scan_en paths
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 1.7]
output_ns = [0.0, 1.7]

[power]
workload = "test=workload"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the byte offset inside a 32-bit word, which the interface ignores for every access"
