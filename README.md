# Izola-RMS

Izola-RMS is the front end of the logic die of a stacked 108 MP image sensor with a 3x3 nona colour filter array. It corrects the crosstalk of every raw pixel with per-zone, per-position gains, and then either bins each 3x3 cell to one pixel or remosaics the frame to a full-resolution Bayer pattern, at three pixels per cycle. It is one flat IHP SG13G2 block, `izola_rms`, clocked at 118 MHz, with ten 512x64 line banks, two 256x32 gain macros and an AXI4-Lite configuration port. The die carries two instances, each handling one half-row of up to 6,144 pixels.

The block comes in two revisions with the same ports, function, outline, clock tree and scan chains. The base revision has its pixel outputs on the south edge, under the output packer of the current floorplan, which selects it. The ECO revision, made by a script from the routed base, moves the outputs to the east edge for the next stepping and meets its tighter pixel budgets (4.4 ns input, 4.6 ns output).

<img src="doc/layout.png" alt="layout of the base revision" width="100%">

<img src="doc/layout_eco.png" alt="layout of the ECO revision" width="40%">

The pictures are the GDS of the signed-off revisions (base above, ECO below), drawn by `flow/stages/picture.py`. The global-route congestion map of the base is `doc/congestion.png`.

## Status

Release 1.2 is commit `1acb6c4`. Its base revision is **signed off**. Its ECO revision passes the sign-off command but misses one of the project's own checks, so it is **not signed off in full**: its clock skew at the slow corner moves 12 ps from the base's, where the specification allows 10 ps (`signoff/pending`, row `eco_clock`). Each release is named by its commit.

| release | commit | date | what changed | verdicts with `--release` |
|---|---|---|---|---|
| 1.0 | `7281b33` | 2026-12-20 | first release, with both revisions signed off (the base in `runs/14_release_run.rst`, the ECO revision after its routing fix in `runs/15_eco_routing.rst`) | `SIGNOFF PASS izola_rms: 30 passed`, `SIGNOFF PASS izola_rms_eco: 31 passed` |
| 1.1 | `f8ed0fd` | 2026-12-20 | two bench checks that catch mutants which survived release 1.0 (case `rm_origin`, a direct reset pulse in scan mode) and the clean sign-off of `runs/16_clean_signoff.rst`, with no change to the RTL, constraints or flow | `SIGNOFF PASS izola_rms: 30 passed`, `SIGNOFF PASS izola_rms_eco: 31 passed` |
| 1.2 | `1acb6c4` | 2026-12-21 | spare-cell clusters, the flow's timing and extraction at sign-off's RC, diodes at the bank address and enable pins; both revisions rebuilt, the clean run of `runs/19_clean_signoff.rst`. Own checks all pass but the ECO's clock comparison (`eco_clock`, open) | `SIGNOFF PASS izola_rms: 30 passed`, `SIGNOFF PASS izola_rms_eco: 31 passed` |

### After release 1.2: both open items met, the base not signed off again

Commits `d497418` to `91f8078` change the base's routing and add a stage after routing; the RTL, outline and targets are unchanged. What they gained, from the probes of `runs/20_clock_branch_probes.rst` and the runs of `runs/21_clean_signoff.rst`:

- The clock's branch nets (clock nets that drive only clock buffers and gates) route at twice the spacing on Metal4 and Metal5 (rule `clock_branch`), and the ECO holds them like the trunk. The ECO's clock comparison passes: insertion 2.632 ns and skew 0.410 ns at slow, 1.151 ns and 0.166 ns at fast, the same before and after the ECO to the picosecond (release 1.2: skew +12.0 ps). Row `eco_clock` has left `signoff/pending`.
- A post-route stage (`flow/stages/post_route.tcl`) repairs hold on the routed database's own extraction (flow figure at fast from -0.010 to +0.032 ns) and puts a diode beside each of 40 gate pins that the kit's antenna deck read layer by layer puts at 180 or more. That reading, by hand on both GDS of the third run, gives 182.04 at most on each revision (release 1.2: 201.83). Row `strict_antenna` has left `signoff/pending`.
- Flow figures of the third run's base: hold +0.032 ns at every corner; ECO revision: the same clock, 165 added, 33 moved, 66 removed (264 disturbed, 0.81%).

Sign-off has not passed since release 1.2. The clean run of `d497418` failed `routing`, `lvs` and `drc` on both revisions: three shorts and three Metal2 spaces between clock nets that the new stage held as the ECO does and nets that it routed again. Rebuilt in the same build from the new stage on (`57d7ba4`, then `4457f15`), the ECO revision gave `SIGNOFF PASS izola_rms_eco: 30 passed`, and the base `SIGNOFF FAIL izola_rms (not signed off): 27 passed; failed: routing, drc`, on one place where a new route kept only the default spacing to a restored double-width trunk wire (M4.b, M4.e). The attempted fix, `91f8078` (a second route with the trunk held as full-width obstructions), did not clear the place: in its run the base failed `routing` again on the same two Metal4 spaces, because the router found no violation there (`runs/21`). The base of the current commit is therefore not signed off. No clean run from an empty folder of the current commit has been made, and no release follows 1.2.

Release 1.1 stays at its commit. Release 1.2 puts into the base layers what a metal-only change could no longer mend: 33 spare-cell clusters (462 cells, every standard cell within 234.0 um of one, `doc/spares.rst`), timing and extraction in the flow with the RC that sign-off uses at each corner (`flow/lib/rc.tcl`), and a diode beside every bank address and enable pin. The RTL, outline and targets are unchanged.

One clean `make signoff SIGNOFF_FLAGS=--record` of commit `8c3a023`, in an empty build folder beside the locked limits, built both revisions and their views from synthesis on and gave `SIGNOFF PASS izola_rms: 29 passed` and `SIGNOFF PASS izola_rms_eco: 30 passed` (`runs/19_clean_signoff.rst`, 2 hours 23 minutes). Of its own checks, the floorplan and spare rules, scan shift and reset passed on both revisions. Clock insertion and skew failed on both through a fault of `scripts/clock_report.tcl`, which counted the spare flops' tied clock pins as unreached sinks; fixed at `8105d9e`, it passed on the same databases. The ECO's clock comparison failed as above. A first clean run of the same work (`runs/18_spares_rc_first_run.rst`) had stopped on that comparison before sign-off, which is why it is now an own check of its own.

CI (`.ci/run` with an empty HOME, in a fresh clone) passed at `d497418`, the first commit after release 1.2 (6 passed, 0 failed, 14 minutes), and before that at `5586356` and `c2343ce`. The commits after `d497418` change the post-route stage, which CI does not run, and the records.

The base revision is the one the output packer's current floorplan selects. The ECO revision replaces it when the next stepping's floorplan, with the packer east of the block, is approved (`doc/integration.rst`).

Figures come from the clean run of `8c3a023` (`runs/19_clean_signoff.rst`), whose figures are in `runs/signoff.csv`, unless another source is named. The flow's own timing now agrees with sign-off's to 0.0 ps on every worst slack and on the ten worst endpoints, and to 0.5 ps on the clock tree (`scripts/correlation.py`, table in `runs/19_clean_signoff.rst`).

| target | specification | base revision | ECO revision | source |
|---|---|---|---|---|
| pixel throughput | 3.0 pixels a cycle | 3.0 | 3.0 | bench run `test=workload` |
| latency beyond the row delay | at most 18 cycles | 13 cycles | 13 cycles | bench run `test=workload` |
| bench, RTL and netlists | all pass | 16 of 16 bench items, gate simulation of the synthesized and final netlists | same | `bench`, `gatesim` |
| RTL coverage | 90% of lines and branches | lines 99.7%, branches 99.7% | same RTL | `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 (three survivors, `doc/mutants.rst`) | same RTL | `mutants` |
| equivalence | pass | RTL to final netlist | base final netlist to ECO netlist | `equiv`, `rtl` |
| size | about 32,000 placed cells | 22,780 synthesized, 32,610 placed (462 spares, 418 diodes) with 12 macros | 165 added, 33 moved, 65 removed (0.81% by the script's count, 0.71% by sign-off's; at most 3%) | `size`, `placement`, `frozen`, `eco.tcl` |
| setup, slow corner | 8.47 ns with 5% OCV | +0.432 ns (func), +25.98 ns (shift) | +0.433 ns (func_eco), +25.98 ns (shift) | `slack` |
| hold, every corner | met | +0.104 / +0.056 / +0.016 ns slow / typical / fast (func), +0.046 ns worst in shift | +0.105 / +0.056 / +0.016 ns (func_eco), +0.046 ns in shift | `slack` |
| pixel output budget | 3.8 ns base, 4.6 ns ECO | +2.843 ns at the south pins | +1.791 ns at the east pins | `slack` |
| pixel input budget | 3.8 ns base, 4.4 ns ECO | +2.685 ns | +2.087 ns | flow timing with the run's SPEFs (`runs/19`) |
| outline | 5:1 from 53%, at most 4,133,080 um2 | 4,536.96 x 910.98 um (4,133,079.8 um2), 55.9% routed | unchanged | `size`, `scripts/check_floorplan.tcl` |
| clock insertion delay | at most 3.0 ns at every corner | 2.703 / 1.725 / 1.184 ns slow (maximum RC) / typical / fast (minimum RC) | 2.702 / 1.724 / 1.183 ns | `scripts/clock_report.tcl` at `8105d9e` |
| clock skew | at most 0.6 ns at every corner | 0.448 / 0.276 / 0.181 ns | 0.460 / 0.283 / 0.185 ns | `scripts/clock_report.tcl` at `8105d9e` |
| ECO clock against the base | insertion and skew within 10 ps | (base) | **missed**: skew +12.0 ps slow, +4 ps fast; insertion -1.5 ps | `eco.tcl`, `make check-clock-frozen-eco` |
| static drop per rail | 3% | 0.06% (0.754 mV, block's own grid) | 0.06% | `ir` |
| power | (no limit) | 64.86 mW on the workload, activity without cell delays | 64.99 mW | `power` |
| routing, DRC, LVS, antennas | clean | 0 router violations, DRC, LVS and antenna pass | same | `routing`, `drc`, `lvs`, `antenna` |
| slew, capacitance, fanout | within limits | pass | pass | `electrical` |
| scan shift, reset, floorplan and spare rules | pass | all pass | scan and reset pass (floorplan rules are the base's) | `scripts/scan_shift`, `scripts/reset_xcheck`, `scripts/check_floorplan.tcl` |

Weaknesses that stand:

- Release 1.2's ECO revision moves its clock skew 12 ps at the slow corner against the 10 ps allowed, and its base has one net at 201.83 in the layer-by-layer antenna reading (`scripts/strict_antenna`, by hand; sign-off's own deck passes). Both are met after the release (above), but not yet in a signed-off release.
- The post-route stage's diode does not always lower a gate's layer-by-layer reading: in the probe P4 one gate read 193.66 before its diode and 194.07 after (`runs/20`). Where the router joins such a diode was not traced.
- In the post-route stage the router moved one trunk balance net (`clock_balance_net_21115728`) while the clock nets' rules were off; it keeps the router's wire at the default width, which the final extraction times (`runs/21`).
- Three mutants survive the bench (`u_gradient.masked_q` never reset, bit 4 of the next `u_frame_ctrl.blank_count_q` inverted, and the enable of `u_capture_gate_b4` stuck at 1). `doc/mutants.rst` argues each unobservable at the ports from the RTL, and `make check-mutant-walk` walks the blank counter for the second. The command's proof did not decide them, and no other proof was run.
- The sign-off decks do not check density. The kit's density deck, run by hand on the base GDS of `runs/16_clean_signoff.rst`, puts every layer under its minimum without fill (table in `doc/integration.rst`), so the top must fill over the block.
- Spare clusters spread when legalized. One cluster's centre moved 30 um in a trial placement, and the largest distance to a cluster (234.0 um) leaves 16 um under the 250 um rule.


## Tools

The project needs the machine's `signoff` command, which is its sign-off: only its verdict `SIGNOFF PASS` counts as signed off. The flow uses OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog and KLayout, the IHP SG13G2 kit under `$PDK_ROOT`, the platform files of OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3, GNU make and jq.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the model check, the flow through detailed placement with its checks, the floorplan check on good and bad inputs, and `signoff run --early` on the placed database |
| `make signoff` | everything that is out of date for both revisions: the base from synthesis to GDS, the ECO revision from the base's routed database (`make eco`), the views of both (`make views`) and the layout pictures, then `signoff run` on `signoff/izola_rms.toml` and `signoff/izola_rms_eco.toml` side by side and the project's own checks on both final databases (floorplan and scan rules, clock insertion and skew, scan shift, four-state reset); every part runs even after a failure, and `SIGNOFF_FLAGS=--record` or `SIGNOFF_FLAGS=--release` passes the command's flag through (the command takes one of them in a run) |
| `make signoff-base` | the base revision alone, the command and its own checks |
| `make signoff-eco` | the ECO revision alone, the command and its own checks (clock, scan shift, reset) |
| `make eco` | the ECO revision in `build/izola_rms_eco/`, from a copy of the base's `final.odb` |
| `make views` | the hand-off views of both revisions (`views-base`, `views-eco`), listed below |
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

| view | base revision | ECO revision | target |
|---|---|---|---|
| layout | `build/izola_rms/views/izola_rms.gds` | `build/izola_rms_eco/views/izola_rms.gds` | `views-base`, `views-eco` |
| LEF abstract | `build/izola_rms/views/izola_rms.lef` | `build/izola_rms_eco/views/izola_rms.lef` | same |
| gate netlist | `build/izola_rms/views/izola_rms.v` | `build/izola_rms_eco/views/izola_rms.v` | same |
| SPEF, slow / typical / fast | `build/izola_rms/views/izola_rms.{slow,typ,fast}.spef` | `build/izola_rms_eco/views/izola_rms.{slow,typ,fast}.spef` | same |
| Liberty models, slow / typical / fast | `build/izola_rms/views/izola_rms.{slow,typ,fast}.lib` | `build/izola_rms_eco/views/izola_rms.{slow,typ,fast}.lib` | same |
| standalone SDC per mode | `build/izola_rms/views/izola_rms.{func,shift}.sdc` | `build/izola_rms_eco/views/izola_rms.{func_eco,shift}.sdc` | same |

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
