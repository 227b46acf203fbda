Clean sign-off with spare cells, sign-off RC and bank diodes
=============================================================

Commit ``8c3a023`` was cloned into an empty folder beside the locked limits,
its ``build/`` linked to an empty folder under /var/cache, and
``make signoff SIGNOFF_FLAGS=--record`` (``NUM_THREADS`` 8) built both
revisions and their views from synthesis on and ran the command and the own
checks. It started at 22:11 and ended at 00:35 (8,603 s) with exit code 2,
because three own checks failed. The base revision is the same as in
``runs/18`` (its ``final.def`` is byte for byte the same).

Verdicts
--------

::

    SIGNOFF PASS izola_rms: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS izola_rms_eco: 30 passed; not applicable: rebuilt, levels, faults, record

drc took 3,533 s (base) and 3,498 s (ECO) of the run, side by side.

Own checks of the run::

    FLOORPLAN PASS: build/izola_rms/final.odb
    FAIL clock_report: insertion 2.703 ns (slow), skew 0.448 ns (slow), limits 3.0 and 0.6 ns; slow: 33 register clock pins not reached from the clock ports, ...
    PASS scan_shift: 8 chains, 4778 flops, lengths 186 to 656, every bit in place
    PASS reset_xcheck: final, no control output unknown after reset
    FAIL eco_clock: insertion or skew moved more than 10 ps from the base: slow insertion -1.5 ps, skew +12.0 ps          (ECO)
    FAIL clock_report: ... 33 register clock pins not reached from the clock ports, ...                                  (ECO)
    PASS scan_shift: 8 chains, 4778 flops, lengths 186 to 656, every bit in place                                          (ECO)
    PASS reset_xcheck: final, no control output unknown after reset                                                        (ECO)

The two ``clock_report`` misses were a fault of the script. It counted the
33 spare flops, whose clock pins are tied low by design, as register clock
pins that no clock reaches. Commit ``8105d9e`` leaves out a spare flop whose
clock sits on its own tie net, and a new bad case moves one off it. Run at
that commit on the same databases in the same build (``make
check-clock-final``, then ``make check-clock-eco``)::

    PASS clock_report: insertion 2.703 ns (slow), skew 0.448 ns (slow), limits 3.0 and 0.6 ns
    PASS clock_report: insertion 2.702 ns (slow), skew 0.460 ns (slow), limits 3.0 and 0.6 ns    (ECO)

The ECO's clock comparison (``eco_clock``) stays a miss and is listed in
``signoff/pending``. Its cause is below.

Spare cells
-----------

33 clusters of 14 cells, 462 spare cells, 1.4% of the 32,610 placed cells.
The floorplan check on the final base database::

    ok:   462 spare cells in 33 clusters, farthest standard cell u_line_buffer.u_bank_a1.u_macro_343 at 1400.2,689.9 is 234.0 um from a cluster center (at most 250)
    ok:   33 spare flops with scan input and enable on their own tie nets
    ok:   33 spare flops with the clock pin on their own tie net
    ok:   330 free spares with every input on their own tie nets

``doc/spares.rst`` lists every spare with its place, written by
``scripts/spares.tcl`` from this database. The ECO stage left all 462 where
they were (``eco: spare cells 462 before, 462 after, moved or removed 0``).

ECO
---

::

    eco: routed: cells added 165 (0 antenna diodes), resized 0, moved 33, removed 65 (32 antenna diodes); 263 disturbed, 0.81% of the base's 32610 standard cells
    eco: nets rerouted 231
    eco: clock nets 1395, wires changed 0
    eco: clock slow, insertion 2.702 ns (base 2.704), skew 0.460 ns (base 0.448), largest sink shift -0.0440 ns (u_line_buffer.capture_b1_q[24]$_DFF_PN0_/CLK)
    eco: clock fast, insertion 1.183 ns (base 1.184), skew 0.185 ns (base 0.181), largest sink shift -0.0143 ns (u_line_buffer.capture_b1_q[20]$_DFF_PN0_/CLK)

Sign-off counts 165 added, 33 moved, 33 removed, 0 resized, 271 nets
rerouted and 0.71% disturbed (goal at most 3%).

The ECO leaves every clock wire and cell as it was, yet the slow skew rises
by 12 ps. The slow SPEFs of the two revisions were compared net by net: the
clock nets that lose the most capacitance are the gated clock of capture band
b1 (``clknet_2_0_0_..._capture_gate_b1_..._gclk``, 13.7 fF of 20.0 fF) and
the trunk-side net ``clknet_1_0_0_clock_tap_3_net`` (8.9 fF of 30.6 fF). Their
lost aggressors are the base's output-path nets, such as ``net15432``
(``wire15433`` to the port buffer ``output2759``) and ``net2740`` (the Q net of
``pix_out_data[10]``), which the ECO takes up to reroute east. The earliest
sink, ``u_direction_select.best_q[3]``, then arrives 13.5 ps earlier. A fix
keeps the base's output nets off the clock nets, for example with a spacing
rule on them, and needs a new base, so it was not tried in this run.

Figures
-------

Slow corner with OCV unless named, from the two ``report.json`` files.

============================ ================================ ================================
figure                       base                             ECO
============================ ================================ ================================
setup (func / func_eco)      +0.432 ns                        +0.433 ns
hold slow / typical / fast   +0.104 / +0.056 / +0.016 ns      +0.105 / +0.056 / +0.016 ns
shift hold, fast             +0.046 ns                        +0.046 ns
pixel outputs (setup)        +2.843 ns at 3.8 ns              +1.791 ns at 4.6 ns
pixel inputs (setup)         +2.685 ns at 3.8 ns              +2.087 ns at 4.4 ns
placed cells                 32,610                           32,710
utilization                  55.9%                            56.0%
power on the workload        64.86 mW                         64.99 mW
static drop                  0.06% (0.754 mV)                 0.06% (0.752 mV)
router and deck violations   0                                0
============================ ================================ ================================

The input figures come from the flow's timing with this run's SPEFs, one
corner a session (``report_checks -from pix_in*``), since the command's
report gives no item for them; the correlation below shows the flow and the
command agreeing on every slack. Views: the fast and slow clock-to-output of
the models is 1.584 / 3.845 ns (base) and 1.693 / 4.023 ns (ECO), both SDC
sets read back alone unchanged.

Antenna, layer by layer
-----------------------

``scripts/strict_antenna`` (the kit's deck edited as the closing notes give
it, gates listed from a ratio of 150) was run by hand on both GDS, the base's
from ``runs/18`` (the same layout), the ECO's from this run::

    scripts/strict_antenna build/izola_rms/final.gds WORK build/izola_rms/final.odb
    scripts/strict_antenna build/izola_rms_eco/final.gds WORK build/izola_rms_eco/final.odb

======== =================================================== ==========================================================
rank     release 1.1 (both revisions)                        this run (both revisions)
======== =================================================== ==========================================================
1        243.79, ``u_bank_a3`` ``A_ADDR[0]`` (Metal4)        201.83, SCD of ``u_line_buffer.capture_b3_q[12]`` (Metal2)
2        200.81, SCD of ``u_xtalk.gain_q[8]`` (Metal3)       199.21, ``u_bank_a4`` ``A_DIN[10]`` (Metal4)
3        197.86, A of ``macro_pin_buffer_21116367`` (Metal4) 199.00, D of ``pix_out_data[14]`` (Metal4)
over 200 4 gates on 2 nets                                   2 gates on 1 net
over 220 2 gates on 1 net                                    none
======== =================================================== ==========================================================

Why ``repair_antennas -ratio_margin 10`` inserted nothing in ``runs/17``:
``check_antennas -net net14314 -verbose`` on release 1.1's routed database
shows that OpenROAD counts the driver's diffusion on that net from Metal4 up
(required cumulative ratio 28272 at Metal4, the value with diffusion), where
the layer-by-layer reading counts it only from Metal5, the layer of the jog.
At Metal4 it reads a cumulative area ratio of 61.8 against that limit, and
the side-area ratios (280.3) have no limit in the kit's LEF, so no margin on
the 200 limit reaches the net. The diode therefore goes in by the pin's
role, not by the checker's figure.

The bank diodes took the address and enable nets off the list. One scan net
(``u_line_buffer.capture_b3_q[13]`` into the next capture register's SCD)
stays at 201.83, between 200 and 220, after two attempts (``runs/17`` and this
one), and is listed in ``signoff/pending``.

Correlation
-----------

``scripts/correlation.py`` on the base's final database and the command's
output folder (the ECO revision's table, made the same way, also agrees to
0.0 ps on every slack and to 0.5 ps on the clock):

Worst slack
~~~~~~~~~~~

Slack in ns, and the flow's figure less sign-off's in ps. The last column marks a difference over 20 ps.

===== ====== ========== ============== ==== ========= ============= ==== ==========
mode  corner setup flow setup sign-off ps   hold flow hold sign-off ps   over 20 ps
===== ====== ========== ============== ==== ========= ============= ==== ==========
func  slow   0.432      0.432          +0.0 0.104     0.104         +0.0 no
func  typ    3.290      3.290          +0.0 0.056     0.056         +0.0 no
func  fast   3.538      3.538          +0.0 0.016     0.016         +0.0 no
shift slow   25.978     25.978         +0.0 0.206     0.206         +0.0 no
shift typ    28.281     28.281         +0.0 0.104     0.104         +0.0 no
shift fast   29.582     29.582         +0.0 0.046     0.046         +0.0 no
===== ====== ========== ============== ==== ========= ============= ==== ==========

Worst setup endpoints
~~~~~~~~~~~~~~~~~~~~~

Sign-off's ten worst endpoints in func at slow_1p08V_125C, with the flow's slack at the same pin. 10 of them are also among the flow's own ten worst.

==== ======================================= ===== ===== ======== ==== ==========
rank endpoint                                check flow  sign-off ps   over 20 ps
==== ======================================= ===== ===== ======== ==== ==========
1    ``u_gradient.score_q[172]$_DFF_PN0_/D`` setup 0.432 0.432    +0.0 no
2    ``u_gradient.score_q[175]$_DFF_PN0_/D`` setup 0.479 0.479    +0.0 no
3    ``u_gradient.score_q[174]$_DFF_PN0_/D`` setup 0.480 0.480    +0.0 no
4    ``u_binner.win_pix[158]$_DFF_PN0_/D``   setup 0.614 0.614    +0.0 no
5    ``u_binner.win_pix[168]$_DFF_PN0_/D``   setup 0.623 0.623    +0.0 no
6    ``u_binner.win_pix[378]$_DFF_PN0_/D``   setup 0.651 0.651    +0.0 no
7    ``u_binner.win_pix[388]$_DFF_PN0_/D``   setup 0.661 0.661    +0.0 no
8    ``u_gradient.score_q[173]$_DFF_PN0_/D`` setup 0.665 0.665    +0.0 no
9    ``u_gradient.score_q[171]$_DFF_PN0_/D`` setup 0.671 0.671    +0.0 no
10   ``u_binner.win_pix[178]$_DFF_PN0_/D``   setup 0.671 0.671    +0.0 no
==== ======================================= ===== ===== ======== ==== ==========

Clock tree
~~~~~~~~~~

Latest sink arrival and spread of each clock in ns. The flow's figures are from ``clock_report.tcl``, which counts the SRAM clock pins and takes the late arrival without derates. Sign-off's are from the sink latencies of its func timing report, which leave the SRAMs out and lie midway between the early and late arrival with the SDC's derates. Sign-off's own figures are a clock latency of 2.656 ns, the largest mean arrival of a clock, and a clock skew of 0.448 ns, the largest spread within one clock.

====== ======= ===================== =========== =============== ==== ========= ============= ==== ==========
corner clock   sinks flow / sign-off latest flow latest sign-off ps   skew flow skew sign-off ps   over 20 ps
====== ======= ===================== =========== =============== ==== ========= ============= ==== ==========
slow   cfg_clk 186 / 186             2.680       2.680           +0.3 0.035     0.035         +0.4 no
slow   pix_clk 4604 / 4592           2.703       2.703           -0.5 0.448     0.448         -0.3 no
slow   both    4790 / 4778           2.703       2.703           -0.5 0.448     0.448         -0.3 no
typ    cfg_clk 186 / 186             1.659       1.659           +0.2 0.021     0.021         -0.5 no
typ    pix_clk 4604 / 4592           1.725       1.725           -0.1 0.276     0.276         +0.2 no
typ    both    4790 / 4778           1.725       1.725           -0.1 0.276     0.276         +0.2 no
fast   cfg_clk 186 / 186             1.115       1.115           -0.3 0.014     0.014         +0.3 no
fast   pix_clk 4604 / 4592           1.184       1.184           +0.3 0.181     0.181         -0.2 no
fast   both    4790 / 4778           1.184       1.184           +0.3 0.181     0.181         -0.2 no
====== ======= ===================== =========== =============== ==== ========= ============= ==== ==========


Flow and sign-off now extract alike and agree to the picosecond. Release
1.1's flow report read +0.546 ns setup and +0.032 ns hold where sign-off read
+0.301 ns and +0.022 ns, because it extracted once at nominal RC with 2-ohm
cuts and loaded both corners in one session.

Release run
-----------

In the same build, with no stage input changed, the checkout was moved to
``1acb6c4`` (records and documents only since ``8c3a023``, and the fixed
``scripts/clock_report.tcl``) and ``make signoff SIGNOFF_FLAGS=--release``
ran the command and the own checks again. No stage was rebuilt::

    SIGNOFF PASS izola_rms: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS izola_rms_eco: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed on both (19 of 19 items). drc took 861 s this time. Own
checks::

    FLOORPLAN PASS: build/izola_rms/final.odb
    PASS clock_report: insertion 2.703 ns (slow), skew 0.448 ns (slow), limits 3.0 and 0.6 ns
    PASS scan_shift: 8 chains, 4778 flops, lengths 186 to 656, every bit in place
    PASS reset_xcheck: final, no control output unknown after reset
    FAIL eco_clock: insertion or skew moved more than 10 ps from the base: slow insertion -1.5 ps, skew +12.0 ps   (ECO)
    PASS clock_report: insertion 2.702 ns (slow), skew 0.460 ns (slow), limits 3.0 and 0.6 ns                       (ECO)
    PASS scan_shift: 8 chains, 4778 flops, lengths 186 to 656, every bit in place                                     (ECO)
    PASS reset_xcheck: final, no control output unknown after reset                                                   (ECO)

The run took 34 minutes and ended with exit code 2 on the one failing own
check, which stays open in ``signoff/pending``. The ECO's clock comparison
is the only own check that fails; the fixed clock report passes on both
revisions in the build of the clean run.
