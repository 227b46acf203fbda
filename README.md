# Izola-RMS

Izola-RMS is the front end of the logic die of a stacked 108 MP image sensor with a 3x3 nona colour filter array. It corrects the crosstalk of every raw pixel with per-zone, per-position gains, and then either bins each 3x3 cell to one pixel or remosaics the frame to a full-resolution Bayer pattern, at three pixels per cycle. It is one flat IHP SG13G2 block, `izola_rms`, clocked at 118 MHz, with ten 512x64 line banks, two 256x32 gain macros and an AXI4-Lite configuration port. The die carries two instances, each handling one half-row of up to 6,144 pixels.

The block comes in two released revisions with the same ports, function, outline, clock tree and scan chains. The base revision has its pixel outputs on the south edge, under the output packer of the current floorplan, which selects it. The ECO revision, made by a script from a routed database (A1's since revision A1, the base's in release 1.3), moves the outputs to the east edge for the next stepping and meets its tighter pixel budgets (4.4 ns input, 4.6 ns output).

A third revision is in work for release 1.4: revision A1, the base with a functional change made in metal only on its spare cells (``ERRORS.SOF_DISABLED`` and ``INFO.METAL_REV``), from which the ECO revision is to be made again. It also mends two faults of a reset of one clock domain alone, which the base revision keeps as released. A1 and the ECO revision made from it are signed off by a clean run (below), but release 1.4 has not been made.

<img src="doc/layout.png" alt="layout of the base revision" width="100%">

<img src="doc/layout_eco.png" alt="layout of the ECO revision" width="40%">

The pictures are the GDS of the signed-off revisions (base above, ECO below), drawn by `flow/stages/picture.py`. The global-route congestion map of the base is `doc/congestion.png`.

## Status

Release 1.3 (`8843191`) is the latest release. Revision A1 and the ECO revision made from it are signed off by the clean run of `runs/24_clean_signoff_a1.rst`, whose figures are given first; no release has been made of them yet.

### Revision A1 and the ECO revision made from it

The RTL describes revision A1 (`ERRORS.SOF_DISABLED`, `INFO.METAL_REV` = 1, and each domain's copies of the other domain's state without reset, which mends a gain-table access refused after a configuration reset alone and a second row 0 fill after a pixel reset alone). `design.json` defines `IZOLA_REV_BASE`, which selects the function that the base revision was released with, faults included; `design_a1.json` builds A1.

- Sign-off: one clean `make signoff SIGNOFF_FLAGS=--record` of `468bd2f` (fresh clone, empty build folder, 2 hours 55 minutes; later commits change only documents and records) gave `SIGNOFF PASS izola_rms: 29 passed`, `SIGNOFF PASS izola_rms_a1: 30 passed` and `SIGNOFF PASS izola_rms_eco: 30 passed`, with every own check passing on all three (floorplan and spare rules, clock limits, clock against the start at both corners, scan shift, four-state reset, base digest, A1's LEF equal to the base's). `--release` was not run.
- The base's layers still build exactly as release 1.3 built them (`make check-base-digest` PASS in that run).
- Function: bench 16 of 16 on both configurations, coverage 99.7%, mutants 27 of 30 and 20 of 20. The checks `run_first_access_after_cfg_reset` (run `cfg_reset`) and `run_pixel_reset_fills` (run `pix_reset`) failed on A1 before the mend and pass after it; on `METAL_REV` 0 they require revision 0's known behaviour.
- The metal patch (`flow/izola_rms/a1_patch.txt`: 13 spares, 6 flops' reset pins moved to tie-high nets, two base cells' inputs) is made in two sessions (`flow/stages/a1.tcl`, `a1_mend.tcl`): no cell, filler or diode moves, no base net changes from Via3 up, and the masks that change are Metal1, Via1, Metal2, Via2 and Metal3. Paths through the patch: slow setup +5.764 / hold +0.537 ns, fast +7.314 / +0.235 ns; clock insertion and skew equal to the base's at both corners (largest sink shift +18.6 ps slow); longest new wire 526.4 um (`runs/23_a1_patch.rst`, run S).
- The ECO revision is made from A1's routed database: 264 cells disturbed (0.81%; sign-off 0.708%), 0 of 1,395 clock wires changed, every spare in place.

| figure (sign-off, ns) | base | A1 | ECO |
|---|---|---|---|
| func setup, slow | +0.623 | +0.623 | +0.629 |
| func hold, fast | +0.032 | +0.032 | +0.032 |
| func setup, fast | +3.536 | +3.536 | +2.896 |
| shift hold, fast | +0.055 | +0.055 | +0.055 |

The ECO's functional mode is `func_eco`, with its tighter pixel budgets. All figures are from the run of `runs/24_clean_signoff_a1.rst`.

### Release 1.3

Release 1.3 is commit `8843191`. Both its revisions are **signed off**: one clean `make signoff SIGNOFF_FLAGS=--record` of `66d400d` (fresh clone, empty build folder; `8843191` adds only that run's records) gave `SIGNOFF PASS izola_rms: 29 passed` and `SIGNOFF PASS izola_rms_eco: 30 passed`, and `make signoff SIGNOFF_FLAGS=--release` of `8843191` in the same build, with no stage rebuilt, gave the verdicts below; every own check passed in both runs (`runs/22_trunk_space.rst`). Nothing is open in `signoff/pending`. Each release is named by its commit, and earlier releases stay at theirs.

| release | commit | date | what changed | verdicts with `--release` |
|---|---|---|---|---|
| 1.0 | `7281b33` | 2026-12-20 | first release, with both revisions signed off (the base in `runs/14_release_run.rst`, the ECO revision after its routing fix in `runs/15_eco_routing.rst`) | `SIGNOFF PASS izola_rms: 30 passed`, `SIGNOFF PASS izola_rms_eco: 31 passed` |
| 1.1 | `f8ed0fd` | 2026-12-20 | two bench checks that catch mutants which survived release 1.0 (case `rm_origin`, a direct reset pulse in scan mode) and the clean sign-off of `runs/16_clean_signoff.rst`, with no change to the RTL, constraints or flow | `SIGNOFF PASS izola_rms: 30 passed`, `SIGNOFF PASS izola_rms_eco: 31 passed` |
| 1.2 | `1acb6c4` | 2026-12-21 | spare-cell clusters, the flow's timing and extraction at sign-off's RC, diodes at the bank address and enable pins; both revisions rebuilt, the clean run of `runs/19_clean_signoff.rst`. Own checks all pass but the ECO's clock comparison (`eco_clock`, skew +12.0 ps at slow against 10 ps) | `SIGNOFF PASS izola_rms: 30 passed`, `SIGNOFF PASS izola_rms_eco: 31 passed` |
| 1.3 | `8843191` | 2026-12-21 | the clock branch rule, the post-route stage (hold on the routed extraction, diodes from 180 in the layer-by-layer antenna reading) and the trunk-space stage, below; both revisions rebuilt, the clean run of `runs/22_trunk_space.rst`. Every own check passes, the ECO's clock comparison included | `SIGNOFF PASS izola_rms: 30 passed`, `SIGNOFF PASS izola_rms_eco: 31 passed` |

### Release 1.3 against release 1.2

Commits `d497418` to `6a9daa0` change the base's routing and add two stages after routing; the RTL, outline, constraints and targets are unchanged.

- The clock's branch nets (clock nets that drive only clock buffers and gates) route at twice the spacing on Metal4 and Metal5 (rule `clock_branch`), and the ECO holds them like the trunk. The ECO's clock comparison passes: the same insertion and skew before and after the ECO to the picosecond (release 1.2: skew +12.0 ps). Probes in `runs/20_clock_branch_probes.rst`.
- A post-route stage (`flow/stages/post_route.tcl`) repairs hold on the routed database's own extraction (flow figure at fast from -0.010 to +0.032 ns) and puts a diode beside each of 40 gate pins that the kit's antenna deck read layer by layer puts at 180 or more. That reading, by hand on both GDS of the clean run, gives 182.04 at most on each revision (release 1.2: 201.83).
- A stage of its own, `13_trunk_space` (`flow/stages/trunk_space.tcl`), routes again, in a new OpenROAD session with the trunk held at its full width, every signal net that lies within the trunk rule's spacing of a trunk wire. It clears the one Metal4 space by which the base failed sign-off in `runs/21_clean_signoff.rst`: the router reads a routed wire at its layer's default width, and reads new obstructions only on its first call in a session (`runs/22`).

The base revision is the one the output packer's current floorplan selects. The ECO revision replaces it when the next stepping's floorplan, with the packer east of the block, is approved (`doc/integration.rst`).

Figures come from the clean run of `66d400d` (`runs/22_trunk_space.rst`), whose figures are in `runs/signoff.csv`, unless another source is named. The flow's own timing agrees with sign-off's to 0.0 ps on every worst slack per mode and corner and on the ten worst endpoints, and to 0.5 ps on the clock tree, on both revisions (`scripts/correlation.py`, table in `runs/22`). The flow's headline figure at its final stage (+0.429 ns) is lower because its constraints leave `scan_en` live at the functional period, which no sign-off mode times.

| target | specification | base revision | ECO revision | source |
|---|---|---|---|---|
| pixel throughput | 3.0 pixels a cycle | 3.0 | 3.0 | bench run `test=workload` |
| latency beyond the row delay | at most 18 cycles | 13 cycles | 13 cycles | bench run `test=workload` |
| bench, RTL and netlists | all pass | 16 of 16 bench items, gate simulation of the synthesized and final netlists | same | `bench`, `gatesim` |
| RTL coverage | 90% of lines and branches | lines 99.7%, branches 99.7% | same RTL | `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 (three survivors, `doc/mutants.rst`) | same RTL | `mutants` |
| equivalence | pass | RTL to final netlist | base final netlist to ECO netlist | `equiv`, `rtl` |
| size | about 32,000 placed cells | 22,780 synthesized, 32,669 placed (462 spares, 40 strict-antenna diodes among them) with 12 macros | 165 added, 33 moved, 66 removed (0.81% by the script's count, 0.71% by sign-off's, which leaves out the 33 removed diodes; at most 3%) | `size`, `placement`, `frozen`, `eco.tcl` |
| setup, slow corner | 8.47 ns with 5% OCV | +0.623 ns (func), +25.885 ns (shift) | +0.629 ns (func_eco), +25.885 ns (shift) | `slack` |
| hold, every corner | met | +0.135 / +0.080 / +0.032 ns slow / typical / fast (func), +0.055 ns worst in shift | +0.135 / +0.080 / +0.032 ns (func_eco), +0.055 ns in shift | `slack` |
| pixel output budget | 3.8 ns base, 4.6 ns ECO | +2.897 ns at the south pins | +1.729 ns at the east pins | `slack` |
| pixel input budget | 3.8 ns base, 4.4 ns ECO | +2.738 ns | +2.138 ns | flow timing with the run's SPEFs (`runs/22`) |
| outline | 5:1 from 53%, at most 4,133,080 um2 | 4,536.96 x 910.98 um (4,133,079.8 um2), 55.9% placed | unchanged, 56.0% | `size`, `placement`, `scripts/check_floorplan.tcl` |
| clock insertion delay | at most 3.0 ns at every corner | 2.632 / 1.679 / 1.151 ns slow (maximum RC) / typical / fast (minimum RC) | 2.632 / 1.680 / 1.151 ns | `scripts/clock_report.tcl` |
| clock skew | at most 0.6 ns at every corner | 0.410 / 0.254 / 0.166 ns | 0.411 / 0.254 / 0.166 ns | `scripts/clock_report.tcl` |
| ECO clock against the base | insertion and skew within 10 ps | (base) | +0.0 ps insertion and skew at both corners, 0 clock wires changed | `eco.tcl`, `make check-clock-frozen-eco`, `frozen` |
| static drop per rail | 3% | 0.06% (0.750 mV VSS, 0.658 mV VDD, block's own grid) | 0.06% (0.748 mV) | `ir` |
| power | (no limit) | 64.70 mW on the workload, activity without cell delays | 64.85 mW | `power` |
| routing, DRC, LVS, antennas | clean | 0 router violations, DRC, LVS and antenna pass | same | `routing`, `drc`, `lvs`, `antenna` |
| antenna, layer by layer (by hand) | no gate over 200 | 182.04, 179.34, 179.11 | the same three | `scripts/strict_antenna` |
| slew, capacitance, fanout | within limits | pass | pass | `electrical` |
| scan shift, reset, floorplan and spare rules | pass | all pass | scan and reset pass (floorplan rules are the base's) | `scripts/scan_shift`, `scripts/reset_xcheck`, `scripts/check_floorplan.tcl` |

CI (`.ci/run` with an empty HOME, in a fresh clone) passed at `b53ab8f` (7 passed, 0 failed, 25 minutes while A1 probes and sign-off runs shared the machine). It is over the 20-minute aim: the bench's build takes longer with the A1 cases in its errors run, and CI now runs the function checks of both configurations. The commit after it changes only the A1 patch list, the A1 stage and the records, which CI does not run. At release 1.3, `66d400d`: 6 passed, 22 minutes while the clean run shared the machine.

Weaknesses that stand (release 1.3, and the work on release 1.4):

- The base revision keeps the two faults of a reset of one domain alone as released (specification, Resets); only A1 and the ECO revision made from it carry the mend.
- The layer-by-layer antenna reading (`scripts/strict_antenna`) was not run on the GDS of A1 or of the ECO revision made from it; sign-off's `antenna` and `drc` passed on both.
- Revision A1 and the ECO made from it are not yet a release: `--release` was not run on them.
- The three flops of A1 are outside the scan chains, which leaves about 40 stuck-at faults of the patch unobserved by scan (specification, Revision A1 in metal); no fault simulation was run.
- `flow/lib/metal_patch.tcl` keeps its own wire-to-shape walk beside that of `flow/lib/reroute.tcl`, since that file is an input of the base's stages, which must stay as release 1.3 built them.

- In the post-route stage the router moved one trunk balance net (`clock_balance_net_21115728`) while the clock nets' rules were off; it keeps the router's wire at the default width, which the final extraction and sign-off time (`runs/21`).
- The post-route stage's diode does not always lower a gate's layer-by-layer reading: in the probe P4 one gate read 193.66 before its diode and 194.07 after (`runs/20`). Where the router joins such a diode was not traced.
- The trunk-space stage's search finds nets within the trunk rule's spacing (0.42 um), not the deck's rule; after its route it prints the count again and does not judge it, since the router keeps only the layers' own spacing from an obstruction. Sign-off's `routing` and `drc` are what judge the result.
- Three mutants survive the bench (`u_gradient.masked_q` never reset, bit 4 of the next `u_frame_ctrl.blank_count_q` inverted, and the enable of `u_capture_gate_b4` stuck at 1). `doc/mutants.rst` argues each unobservable at the ports from the RTL, and `make check-mutant-walk` walks the blank counter for the second. The command's proof did not decide them, and no other proof was run.
- The sign-off decks do not check density. The kit's density deck, run by hand on the base GDS of `runs/16_clean_signoff.rst`, puts every layer under its minimum without fill (table in `doc/integration.rst`), so the top must fill over the block. It was not run again on the current layout.
- Spare clusters spread when legalized. One cluster's centre moved 30 um in a trial placement, and the largest distance from a standard cell to a cluster centre (234.0 um on the clean run's database, `scripts/check_floorplan.tcl`) leaves 16 um under the 250 um rule.
- A clean `make signoff` takes over four hours on this machine when its drc checks share it with other work (`runs/22`: 4 hours 18 minutes, 1 hour 37 of it in drc).


## Tools

The project needs the machine's `signoff` command, which is its sign-off: only its verdict `SIGNOFF PASS` counts as signed off. The flow uses OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog and KLayout, the IHP SG13G2 kit under `$PDK_ROOT`, the platform files of OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3, GNU make and jq.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of revision A1 and the bench of the base function through `signoff`, the model check, the flow through detailed placement with its checks, the floorplan check on good and bad inputs, `signoff run --early` on the placed database, the mutant walk and the base-digest comparison on its bad case |
| `make signoff` | everything that is out of date for every revision: the base from synthesis to GDS, A1 from the base's routed database (`make a1`), the ECO revision from A1's (`make eco`), the views of all three (`make views`) and the layout pictures, then `signoff run` on `signoff/izola_rms.toml`, `signoff/izola_rms_a1.toml` and `signoff/izola_rms_eco.toml` side by side (five threads each) and the project's own checks on every final database; every part runs even after a failure, and `SIGNOFF_FLAGS=--record` or `SIGNOFF_FLAGS=--release` passes the command's flag through (the command takes one of them in a run). Its last clean run passed on all three revisions (`runs/24_clean_signoff_a1.rst`) |
| `make signoff-base` | the base revision alone, the command and its own checks |
| `make signoff-eco` | the ECO revision alone, the command and its own checks (clock, scan shift, reset) |
| `make a1` | revision A1 in `build/izola_rms_a1/`: the metal patch on a copy of the base's `final.odb`, its GDS, headline timing, layer-by-layer mask comparison with the base (`scripts/mask_compare.py`) and the spare table; `build/izola_rms_a1/synth.v` is the A1 RTL synthesized alone, equivalence's reference |
| `make signoff-a1` | revision A1 alone, the command and its own checks (clock against the base, clock limits, scan shift, reset, floorplan and spare rules with the used spares, LEF equal to the base's) |
| `make check-base-digest` | the base's build against release 1.3's digest (`runs/base_digest_8843191.txt`) |
| `make eco` | the ECO revision in `build/izola_rms_eco/`, from a copy of A1's `final.odb` (release 1.3 made it from the base's) |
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
