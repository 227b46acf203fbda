# Izola-RMS

Izola-RMS is the front end of the logic die of a stacked 108 MP image sensor with a 3x3 nona colour filter array. It corrects the crosstalk of every raw pixel with per-zone, per-position gains, and then either bins each 3x3 cell to one pixel or remosaics the frame to a full-resolution Bayer pattern, at three pixels per cycle. It is one flat IHP SG13G2 block, `izola_rms`, clocked at 118 MHz, with ten 512x64 line banks, two 256x32 gain macros and an AXI4-Lite configuration port. The die carries two instances, each handling one half-row of up to 6,144 pixels.

The block comes in two revisions with the same ports, function, outline, clock tree and scan chains. The base revision has its pixel outputs on the south edge, under the output packer of the current floorplan, which selects it. The ECO revision, made by a script from the routed base, moves the outputs to the east edge for the next stepping and meets its tighter pixel budgets (4.4 ns input, 4.6 ns output).

<img src="doc/layout.png" alt="layout of the base revision" width="100%">

<img src="doc/layout_eco.png" alt="layout of the ECO revision" width="40%">

The pictures are the GDS of the signed-off revisions (base above, ECO below), drawn by `flow/stages/picture.py`. The global-route congestion map of the base is `doc/congestion.png`.

## Status

Both revisions are **signed off**. Each release is named by its commit.

| release | commit | date | what changed | verdicts with `--release` |
|---|---|---|---|---|
| 1.0 | `7281b33` | 2026-12-20 | first release, with both revisions signed off (the base in `runs/14_release_run.rst`, the ECO revision after its routing fix in `runs/15_eco_routing.rst`) | `SIGNOFF PASS izola_rms: 30 passed`, `SIGNOFF PASS izola_rms_eco: 31 passed` |
| 1.1 | `f8ed0fd` | 2026-12-20 | two bench checks that catch mutants which survived release 1.0 (case `rm_origin`, a direct reset pulse in scan mode) and the clean sign-off of `runs/16_clean_signoff.rst`, with no change to the RTL, constraints or flow | `SIGNOFF PASS izola_rms: 30 passed`, `SIGNOFF PASS izola_rms_eco: 31 passed` |

The project's own checks passed on both revisions in the runs behind each release. CI (`.ci/run` with an empty HOME, in a fresh clone) passed at `7281b33` (5 passed, 0 failed) and at `c8137e0`, the commit that names release 1.1 (5 passed, 0 failed, 8 minutes).

One clean `make signoff SIGNOFF_FLAGS=--record` of commit `17ec23e`, in an empty build folder beside the locked limits, built both revisions and their views from synthesis on and gave `SIGNOFF PASS izola_rms: 29 passed` and `SIGNOFF PASS izola_rms_eco: 30 passed`, with every own check passing (`runs/16_clean_signoff.rst`, 1 hour 46 minutes). Its figures equal those already in `runs/signoff.csv` from the runs before release 1.0 (`runs/14_release_run.rst`, `runs/15_eco_routing.rst`), and `signoff/pending` is empty. The `--release` runs of release 1.1 were made in the same build after it, at `f8ed0fd`, where no stage input had changed.

The base revision is the one the output packer's current floorplan selects. The ECO revision replaces it when the next stepping's floorplan, with the packer east of the block, is approved (`doc/integration.rst`).

Figures come from the clean sign-off run of `17ec23e` (`runs/16_clean_signoff.rst`), whose figures are in `runs/signoff.csv`, unless another source is named.

| target | specification | base revision | ECO revision | source |
|---|---|---|---|---|
| pixel throughput | 3.0 pixels a cycle | 3.0 | 3.0 | bench run `test=workload` |
| latency beyond the row delay | at most 18 cycles | 13 cycles | 13 cycles | bench run `test=workload` |
| bench, RTL and netlists | all pass | 16 of 16 bench items, gate simulation of the synthesized and final netlists | same | `bench`, `gatesim` |
| RTL coverage | 90% of lines and branches | lines 99.7%, branches 99.7%, from the release run of `f8ed0fd` | same RTL | `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 (three survivors, `doc/mutants.rst`), from the release run of `f8ed0fd` | same RTL | `mutants` |
| equivalence | pass | RTL to final netlist | base final netlist to ECO netlist | `equiv`, `rtl` |
| size | about 32,000 placed cells | 22,780 synthesized, 31,941 placed (318 diodes) with 12 macros | 165 added, 33 moved, 59 removed (0.80% by the script's count, 0.72% by sign-off's; at most 3%) | `size`, `placement`, `frozen`, `eco.tcl` |
| setup, slow corner | 8.47 ns with 5% OCV | +0.301 ns (func), +26.53 ns (shift) | +0.301 ns (func_eco), +26.62 ns (shift) | `slack` |
| hold, every corner | met | +0.070 / +0.040 / +0.022 ns slow / typical / fast (func), +0.048 ns worst in shift | +0.072 / +0.042 / +0.022 ns (func_eco), +0.048 ns in shift | `slack` |
| pixel output budget | 3.8 ns base, 4.6 ns ECO | +2.977 ns at the south pins | +1.976 ns at the east pins | `slack` |
| pixel input budget | 3.8 ns base, 4.4 ns ECO | +2.731 ns | +2.133 ns | `slack` |
| outline | 5:1 from 53%, at most 4,133,080 um2 | 4,536.96 x 910.98 um (4,133,079.8 um2), 55.7% routed | unchanged | `size`, `scripts/check_floorplan.tcl` |
| clock insertion delay | at most 3.0 ns | 2.557 / 1.630 / 1.160 ns slow / typical / fast | 2.557 / 1.624 / 1.159 ns | `scripts/clock_report.tcl` |
| clock skew | at most 0.6 ns | 0.387 / 0.192 / 0.131 ns | 0.394 / 0.191 / 0.133 ns | `scripts/clock_report.tcl` |
| static drop per rail | 3% | VDD 0.05%, VSS 0.06% (block's own grid) | same | `ir` |
| power | (no limit) | 64.87 mW on the workload, activity without cell delays | 65.01 mW | `power` |
| routing, DRC, LVS, antennas | clean | 0 router violations, DRC, LVS and antenna pass | same | `routing`, `drc`, `lvs`, `antenna` |
| slew, capacitance, fanout | within limits | pass | pass | `electrical` |
| scan shift, reset, floorplan rules | pass | all pass | scan and reset pass (floorplan rules are the base's) | `scripts/scan_shift`, `scripts/reset_xcheck`, `scripts/check_floorplan.tcl` |

Weaknesses that stand: three mutants survive the bench (`u_gradient.masked_q` never reset, bit 4 of the next `u_frame_ctrl.blank_count_q` inverted, and the enable of `u_capture_gate_b4` stuck at 1). `doc/mutants.rst` gives for each the reasoning, from the RTL, that no input sequence at the ports tells it from the design; the sign-off command's proof did not decide them and no other proof was run, so they stay listed. The two other survivors of release 1.0 now fail bench runs (case `rm_origin`, and a direct reset pulse in scan mode). The sign-off decks do not check density: the kit's density deck, run by hand on the base GDS of `runs/16_clean_signoff.rst`, puts every layer under its minimum without fill (Metal5 11.5% against 35%, table in `doc/integration.rst`) and none over a maximum, so the top must fill over the block. The kit's antenna deck, changed to count a diode or driver only from the layer where it joins, flags two nets inside the block on the same GDS (`A_ADDR[0]` of line bank `u_bank_a3`, whose 193 um of Metal4 on the pin side reach the driver only through a Metal5 jog, at a ratio of 243.8 against 200, and an input of `u_xtalk.gain_q[8]` at 200.8), which the deck that sign-off runs passes; neither is repaired. OpenROAD's own check, from the kit's LEF antenna data, reads the first at 198.2 of 200, so the flow's repair after detailed routing, which acts only on nets over the limit, left it; a trial of `repair_antennas -ratio_margin 10` after those rounds inserted no diode (`runs/17_antenna_margin.rst`), so a fix needs a diode chosen from the flow's own reading of each net's ratio, or a route without the jog. The SPEF of the slow and fast views scales the nominal extraction by the spread of the kit's other rule sets, so their timing is an estimate.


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
