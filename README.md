# Izola-RMS

Izola-RMS is the front end of the logic die of a stacked 108 MP image sensor with a 3x3 nona colour filter array. It corrects the crosstalk of every raw pixel with per-zone, per-position gains, and then either bins each 3x3 cell to one pixel or remosaics the frame to a full-resolution Bayer pattern, at three pixels per cycle. It is one flat IHP SG13G2 block, `izola_rms`, clocked at 118 MHz, with ten 512x64 line banks, two 256x32 gain macros and an AXI4-Lite configuration port. The die carries two instances, each handling one half-row of up to 6,144 pixels.

Release 1.4 hands off two revisions with the same ports, outline, clock tree and scan chains. Revision A1 has its pixel outputs on the south edge, under the output packer of the current floorplan, which selects it. The ECO revision, made by a script from A1's routed database, moves the outputs to the east edge for the next stepping and meets its tighter pixel budgets (4.4 ns input, 4.6 ns output). Both run the same function (`INFO.METAL_REV` = 1), and `doc/integration.rst` gives what the top needs of each.

A1 is made in metal only from the base revision of release 1.3: every cell, filler and diode stays in place, the masks from Via3 up are the base's, and the wiring of 13 spare cells and of six registers' reset pins changes (specification, Revision A1 in metal). The base revision is not handed off: its function (`design.json`, which defines `IZOLA_REV_BASE`) and its flow stay in the tree only as the frozen source of A1's cells and layers, signed off and compared with release 1.3's digest so that A1's reused masks stay exactly those released.

<img src="doc/layout.png" alt="layout of the base revision, which A1 shares from Via3 up" width="100%">

<img src="doc/layout_eco.png" alt="layout of the ECO revision made from A1" width="40%">

The pictures are drawn from GDS by `flow/stages/picture.py`: above the base revision, from which A1 differs only in the Metal1 to Metal3 wiring of its patch, below the ECO revision made from A1. The global-route congestion map of the base is `doc/congestion.png`.

## Status

Release 1.4 is commit `6389f97`, the latest release: revision A1 and the ECO revision made from it, both **signed off**. One clean `make signoff SIGNOFF_FLAGS=--record` of `468bd2f` (fresh clone, empty build folder, 2 hours 55 minutes, `runs/24_clean_signoff_a1.rst`; `6389f97` adds only documents, records and the files that run generated) and then `make signoff SIGNOFF_FLAGS=--release` of `6389f97` in the same build, with no flow stage rebuilt (57 minutes, `runs/25_release_1_4.rst`), gave these verdicts with `--release`:

    SIGNOFF PASS izola_rms_a1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS izola_rms_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS izola_rms: 30 passed; not applicable: frozen, rebuilt, levels, faults

The last is the base revision as A1's frozen source. Every own check passed in both runs. Every figure below is from the clean run, which the release run repeated (`record` passed on all three), unless another source is named.

- Sign-off of the clean run with `--record`: `SIGNOFF PASS izola_rms_a1: 30 passed`, `SIGNOFF PASS izola_rms_eco: 30 passed`, `SIGNOFF PASS izola_rms: 29 passed`. The own checks (floorplan and spare rules, clock limits, clock against the start at both corners, scan shift, four-state reset, base digest, A1's LEF equal to the base's) passed on all three in both runs.
- Function: bench 16 of 16 on A1's RTL, coverage 99.7%, mutants 27 of 30 and 20 of 20; gate simulation of the twelve bench runs passes from four initial states on A1's synthesized and final netlists and on the ECO revision's final netlist. Among the bench's checks, `run_first_access_after_cfg_reset` (run `cfg_reset`: a gain-table write, a gain-table read and a `STATUS` read in the first `cfg_clk` cycle after a configuration reset alone, each answered OKAY with `PIX_RESET` clear) and `run_pixel_reset_fills` (run `pix_reset`: one row 0 fill and `GAINS_READY` within 24 edges after a pixel reset alone, behind an odd and an even number of register writes) pass in each of these.
- The metal patch (`flow/izola_rms/a1_patch.txt`: 13 spares, 6 flops' reset pins moved to tie-high nets, two base cells' inputs) is made in two sessions (`flow/stages/a1.tcl`, `a1_mend.tcl`): no cell, filler or diode moves, no base net changes from Via3 up, and the masks that change are Metal1, Via1, Metal2, Via2 and Metal3. Paths through the patch: slow setup +5.764 / hold +0.537 ns, fast +7.314 / +0.235 ns; clock insertion and skew equal to the base's at both corners (largest sink shift +18.6 ps slow); longest new wire 526.4 um (`runs/23_a1_patch.rst`, run S).
- The ECO revision is made from A1's routed database: 264 cells disturbed (0.81%; sign-off 0.708%), 0 of 1,395 clock wires changed, every spare in place.
- Nothing is open in `signoff/pending`.

| target | specification | revision A1 | ECO revision | source |
|---|---|---|---|---|
| pixel throughput | 3.0 pixels a cycle | 3.0 | 3.0 | bench run `test=workload` |
| latency beyond the row delay | at most 18 cycles | 13 cycles | 13 cycles | bench run `test=workload` |
| bench, RTL and netlists | all pass | 16 of 16 bench items, gate simulation of the synthesized and final netlists | same | `bench`, `gatesim` |
| RTL coverage | 90% of lines and branches | lines 99.7%, branches 99.7% | same RTL | `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 (three survivors, `doc/mutants.rst`) | same RTL | `mutants` |
| equivalence | pass | A1's RTL, synthesized alone, to A1's final netlist | A1's final netlist to the ECO netlist | `equiv`, `rtl` |
| size | about 32,000 placed cells | 22,637 synthesized, 32,669 placed (462 spares, 13 of them used) with 12 macros; no cell added, moved or removed from the base | 165 added, 33 moved, 66 removed (0.81% by the script's count, 0.71% by sign-off's, which leaves out the 33 removed diodes; at most 3%) | `size`, `placement`, `frozen`, `eco.tcl` |
| setup, slow corner | 8.47 ns with 5% OCV | +0.623 ns (func), +25.885 ns (shift) | +0.629 ns (func_eco), +25.884 ns (shift) | `slack` |
| hold, every corner | met | +0.135 / +0.080 / +0.032 ns slow / typical / fast (func), +0.055 ns worst in shift | +0.135 / +0.080 / +0.032 ns (func_eco), +0.055 ns in shift | `slack` |
| pixel output budget | 3.8 ns A1, 4.6 ns ECO | +2.898 ns at the south pins | +1.729 ns at the east pins | `slack` |
| pixel input budget | 3.8 ns A1, 4.4 ns ECO | met in `slack` (no separate figure; release 1.3's base, whose input paths A1 keeps: +2.738 ns, `runs/22`) | +2.138 ns | `slack`; flow timing of the ECO stage |
| outline | 5:1 from 53%, at most 4,133,080 um2 | 4,536.96 x 910.98 um (4,133,079.8 um2), 55.9% placed | unchanged, 56.0% | `size`, `placement`, `scripts/check_floorplan.tcl` |
| clock insertion delay | at most 3.0 ns at every corner | 2.632 / 1.679 / 1.151 ns slow (maximum RC) / typical / fast (minimum RC) | 2.632 / 1.680 / 1.151 ns | `scripts/clock_report.tcl` |
| clock skew | at most 0.6 ns at every corner | 0.410 / 0.254 / 0.166 ns | 0.411 / 0.254 / 0.166 ns | `scripts/clock_report.tcl` |
| clock against the start | insertion and skew within 10 ps | against the base: +0.0 ps at both corners, largest sink shift +18.6 ps | against A1: +0.0 ps at both corners, 0 clock wires changed | `a1.tcl`, `eco.tcl`, `frozen` |
| static drop per rail | 3% | 0.06% (0.750 mV VSS, 0.658 mV VDD, block's own grid) | 0.06% (0.748 mV VSS) | `ir` |
| power | (no limit) | 64.71 mW on the workload, activity without cell delays | 64.86 mW | `power` |
| routing, DRC, LVS, antennas | clean | 0 router violations, DRC, LVS and antenna pass | same | `routing`, `drc`, `lvs`, `antenna` |
| antenna, layer by layer (by hand) | no gate over 200 | 182.04, 179.34, 179.11 | the same three | `scripts/strict_antenna` on this run's GDS |
| scan shift, reset, floorplan and spare rules | pass | all pass | scan and reset pass (floorplan rules are the base's) | `scripts/scan_shift`, `scripts/reset_xcheck`, `scripts/check_floorplan.tcl` |

The ECO's functional mode is `func_eco`, with its tighter pixel budgets.

CI (`.ci/run` with an empty HOME, in a fresh clone) passed at `2ce5a97`, run by hand with eight threads and the machine otherwise idle: 7 passed, 0 failed, 836 s. It passed at the landing of `bf7b440` in 805 s. At release 1.3, `66d400d`: 6 passed, 22 minutes while the clean run shared the machine.

### Releases

Each release is named by its commit, and earlier releases stay at theirs. Releases 1.0 to 1.3 handed off the base revision and an ECO revision made from it, release 1.4 revision A1 and the ECO revision made from A1. Each was signed off by a clean `make signoff SIGNOFF_FLAGS=--record` and then `make signoff SIGNOFF_FLAGS=--release` in the same build, with no flow stage rebuilt, and every own check passing (release 1.2 aside, below).

| release | commit | date | what changed | verdicts with `--release` |
|---|---|---|---|---|
| 1.0 | `7281b33` | 2026-12-20 | first release, with both revisions signed off (the base in `runs/14_release_run.rst`, the ECO revision after its routing fix in `runs/15_eco_routing.rst`) | `SIGNOFF PASS izola_rms: 30 passed`, `SIGNOFF PASS izola_rms_eco: 31 passed` |
| 1.1 | `f8ed0fd` | 2026-12-20 | two bench checks that catch mutants which survived release 1.0 (case `rm_origin`, a direct reset pulse in scan mode) and the clean sign-off of `runs/16_clean_signoff.rst`, with no change to the RTL, constraints or flow | `SIGNOFF PASS izola_rms: 30 passed`, `SIGNOFF PASS izola_rms_eco: 31 passed` |
| 1.2 | `1acb6c4` | 2026-12-21 | spare-cell clusters, the flow's timing and extraction at sign-off's RC, diodes at the bank address and enable pins; both revisions rebuilt, the clean run of `runs/19_clean_signoff.rst`. Own checks all pass but the ECO's clock comparison (`eco_clock`, skew +12.0 ps at slow against 10 ps) | `SIGNOFF PASS izola_rms: 30 passed`, `SIGNOFF PASS izola_rms_eco: 31 passed` |
| 1.3 | `8843191` | 2026-12-21 | the clock branch rule, the post-route stage (hold on the routed extraction, diodes from 180 in the layer-by-layer antenna reading) and the trunk-space stage; both revisions rebuilt, the clean run of `runs/22_trunk_space.rst`. Every own check passes, the ECO's clock comparison included | `SIGNOFF PASS izola_rms: 30 passed`, `SIGNOFF PASS izola_rms_eco: 31 passed` |
| 1.4 | `6389f97` | 2026-12-22 | revision A1 (`ERRORS.SOF_DISABLED`, `INFO.METAL_REV`, the copies of the other clock domain's state without reset), made in Metal1 to Metal3 on the base's spare cells, is handed off in place of the base, and the ECO revision is made from it; the base stays only as A1's frozen source. The clean run of `runs/24_clean_signoff_a1.rst`, the release run of `runs/25_release_1_4.rst` | `SIGNOFF PASS izola_rms_a1: 31 passed`, `SIGNOFF PASS izola_rms_eco: 31 passed` (base as frozen source: `SIGNOFF PASS izola_rms: 30 passed`) |

The flow's own timing agreed with sign-off's to 0.0 ps on every worst slack per mode and corner and on the ten worst endpoints, and to 0.5 ps on the clock tree, on both revisions of release 1.3 (`scripts/correlation.py`, table in `runs/22`); it was not compared on A1. The flow's headline figure at its final stage is lower because its constraints leave `scan_en` live at the functional period, which no sign-off mode times.

Weaknesses that stand:

- The three flops of A1 are outside the scan chains, which leaves about 40 stuck-at faults of the patch unobserved by scan (specification, Revision A1 in metal); no fault simulation was run.
- `flow/lib/metal_patch.tcl` keeps its own wire-to-shape walk beside that of `flow/lib/reroute.tcl`, since that file is an input of the base's stages, which must stay as release 1.3 built them.
- In the post-route stage the router moved one trunk balance net (`clock_balance_net_21115728`) while the clock nets' rules were off; it keeps the router's wire at the default width, which the final extraction and sign-off time (`runs/21`).
- The post-route stage's diode does not always lower a gate's layer-by-layer reading: in the probe P4 one gate read 193.66 before its diode and 194.07 after (`runs/20`). Where the router joins such a diode was not traced.
- The trunk-space stage's search finds nets within the trunk rule's spacing (0.42 um), not the deck's rule; after its route it prints the count again and does not judge it, since the router keeps only the layers' own spacing from an obstruction. Sign-off's `routing` and `drc` are what judge the result.
- Three mutants survive the bench (`u_gradient.masked_q` never reset, bit 4 of the next `u_frame_ctrl.blank_count_q` inverted, and the enable of `u_capture_gate_b4` stuck at 1). `doc/mutants.rst` argues each unobservable at the ports from the RTL, and `make check-mutant-walk` walks the blank counter for the second. The command's proof did not decide them, and no other proof was run.
- The sign-off decks do not check density. The kit's density deck, run by hand on the base GDS of `runs/16_clean_signoff.rst`, puts every layer under its minimum without fill (table in `doc/integration.rst`), so the top must fill over the block. It was not run again on a later layout, A1's and the ECO's included.
- Spare clusters spread when legalized. One cluster's centre moved 30 um in a trial placement, and the largest distance from a standard cell to a cluster centre (234.0 um on the clean run's database, `scripts/check_floorplan.tcl`) leaves 16 um under the 250 um rule.
- A clean `make signoff` takes about three hours on this machine (`runs/24`: 2 hours 55 minutes, three revisions, drc 40 to 43 minutes on each).


## Tools

The project needs the machine's `signoff` command, which is its sign-off: only its verdict `SIGNOFF PASS` counts as signed off. The flow uses OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog and KLayout, the IHP SG13G2 kit under `$PDK_ROOT`, the platform files of OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3, GNU make and jq.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of revision A1 and the bench of the base function through `signoff`, the model check, the flow through detailed placement with its checks, the floorplan check on good and bad inputs, `signoff run --early` on the placed database, the mutant walk and the base-digest comparison on its bad case |
| `make signoff` | everything that is out of date for every revision: the base from synthesis to GDS, A1 from the base's routed database (`make a1`), the ECO revision from A1's (`make eco`), the views of all three (`make views`) and the layout pictures, then `signoff run` on `signoff/izola_rms.toml`, `signoff/izola_rms_a1.toml` and `signoff/izola_rms_eco.toml` side by side (five threads each) and the project's own checks on every final database; every part runs even after a failure, and `SIGNOFF_FLAGS=--record` or `SIGNOFF_FLAGS=--release` passes the command's flag through (the command takes one of them in a run). Its last clean run passed on all three revisions (`runs/24_clean_signoff_a1.rst`) |
| `make signoff-base` | the base revision alone (A1's frozen source), the command and its own checks |
| `make signoff-eco` | the ECO revision alone, the command and its own checks (clock, scan shift, reset) |
| `make a1` | revision A1 in `build/izola_rms_a1/`: the metal patch on a copy of the base's `final.odb`, its GDS, headline timing, layer-by-layer mask comparison with the base (`scripts/mask_compare.py`) and the spare table; `build/izola_rms_a1/synth.v` is the A1 RTL synthesized alone, equivalence's reference |
| `make signoff-a1` | revision A1 alone, the command and its own checks (clock against the base, clock limits, scan shift, reset, floorplan and spare rules with the used spares, LEF equal to the base's) |
| `make check-base-digest` | the base's build against release 1.3's digest (`runs/base_digest_8843191.txt`) |
| `make eco` | the ECO revision in `build/izola_rms_eco/`, from a copy of A1's `final.odb` (release 1.3 made it from the base's) |
| `make views` | the hand-off views of A1 and the ECO revision (`views-a1`, `views-eco`), listed below, and those of the base (`views-base`) |
| `make place`, `make cts`, `make route`, `make gds` | the flow up to one stage, a database per stage under `build/izola_rms/` |
| `make check-floorplan` | the floorplan and scan rules on the placed database |
| `python3 model/check_model.py` | the reference model's own checks and the regeneration of `tests/cases/` |
| `make check-mutant-walk` | the walk of the blank counter that argues one surviving mutant, on the RTL and on its bad case |
| `SPARE_DB=... SPARE_KIND=mux2 SPARE_NEAR=<net or x,y> openroad -no_init -exit scripts/spares.tcl` | the nearest free spare cells of a kind, for a metal-only ECO; `make final` writes the table `doc/spares.rst` |
| `scripts/strict_antenna GDS WORK_DIR [DB]` | the kit's antenna deck read layer by layer, by hand (about 12 minutes); lists every gate from a ratio of 150 and the three highest nets |
| `python3 scripts/correlation.py --signoff build/signoff/izola_rms ...` | the flow's slack per mode and corner, ten worst endpoints and clock tree beside sign-off's (`--help`) |

Stages rerun only when the content of their inputs changes. `build/` may be a link to a folder outside the checkout. The own checks are described in `doc/checks.rst`.

## Views

`make views` writes the hand-off views of each revision beside its routed database. None is committed. `doc/integration.rst` describes them and what the top level must still do.

| view | revision A1 | ECO revision | target |
|---|---|---|---|
| layout | `build/izola_rms_a1/views/izola_rms.gds` | `build/izola_rms_eco/views/izola_rms.gds` | `views-a1`, `views-eco` |
| LEF abstract | `build/izola_rms_a1/views/izola_rms.lef` | `build/izola_rms_eco/views/izola_rms.lef` | same |
| gate netlist | `build/izola_rms_a1/views/izola_rms.v` | `build/izola_rms_eco/views/izola_rms.v` | same |
| SPEF, slow / typical / fast | `build/izola_rms_a1/views/izola_rms.{slow,typ,fast}.spef` | `build/izola_rms_eco/views/izola_rms.{slow,typ,fast}.spef` | same |
| Liberty models, slow / typical / fast | `build/izola_rms_a1/views/izola_rms.{slow,typ,fast}.lib` | `build/izola_rms_eco/views/izola_rms.{slow,typ,fast}.lib` | same |
| standalone SDC per mode | `build/izola_rms_a1/views/izola_rms.{func,shift}.sdc` | `build/izola_rms_eco/views/izola_rms.{func_eco,shift}.sdc` | same |

Each timing model is written in a session of its own, from an SDC without a driving cell on the clock ports, and a check fails the set when the fast model's clock-to-output is not well under the slow one's. The SDC files are read back alone and must come out unchanged.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level bench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated bench cases and bad inputs of the project's own checks |
| `constraints/` | one SDC per mode over a shared file |
| `flow/` | the Tcl flow: shared procedures, per-block setup, floorplan, pins, grid, scan chains, clock tree and routing settings, one script per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | the table of runs, `signoff.csv`, and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, design review, own checks |
