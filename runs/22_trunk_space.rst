Trunk spacing after the post-route stage, and a clean run
=========================================================

``runs/21`` left the base revision failing sign-off's ``routing`` and
``drc`` at one place: ``net14368``, routed again by the post-route stage
because a strict-antenna diode joined it, ran on the Metal4 track next to
the double-width trunk wire of ``clock_tap_0_net``, 0.18 um from it (M4.b
0.21 um, M4.e 0.24 um). This record finds why the router put it there and
why the second route of ``91f8078`` left it, tries three fixes on a probe,
and runs the one that worked from an empty folder.

Cause
-----

Geometry, read from the fourth run's ``12_post_route.odb`` (written out as
DEF): the trunk segment of ``clock_tap_0_net`` runs up Metal4 at x 439.20
um, 0.4 um wide (rule ``clock_trunk``), so its west edge is at 439.00 um;
``net14368`` runs up the next Metal4 track, x 438.72 um, 0.2 um wide, from
y 388.80 um, its east edge at 438.82 um.

Two properties of OpenROAD's detailed router, read from its source
(``src/drt/src/io/io.cpp`` and ``src/drt/src/TritonRoute.cpp`` of
OpenROAD) and then seen in the probes below:

1. It reads a routed wire's segments at the layer's default width,
   whatever rule the net has. A rule shapes only the wires that the router
   makes itself. With the clock rules off (post-route stage, ``4457f15``),
   it read the trunk at 0.2 um and kept the default spacing to that, which
   is the next track.
2. It reads the database on its first call in a session; later calls in
   the same session update the nets and cells that changed, not new
   obstructions. The second route of ``91f8078``, in the same session,
   therefore never saw the trunk obstructions, and found nothing to mend.

Probe P5: three attempts on the fourth run's build
--------------------------------------------------

A copy of the build of ``runs/21``'s fourth run (stages up to routing and
the strict-antenna list reused by content), with each change to the
post-route stage in turn. Each was judged by the stage's log and, where it
got that far, by ``signoff run signoff/izola_rms.toml --only
routing,lvs,antenna`` on the probe's GDS in a folder of its own.

P5a, a stand-in rule of the trunk's width (0.4 um, no added spacing) on
the trunk nets while the router runs: no trunk net moved, and sign-off's
``routing`` failed on five Metal4 spaces, the two old ones and three new
(``clock_balance_net_17515692`` and ``net16035`` at 408.67, 688.80 to
689.64 um). The width of a rule is not read for a routed wire (cause 1).

P5b, a stand-in of the default width and 0.52 um spacing (the rule's 0.42
um and the half-width that the router does not read): the router found 283
violations on its first pass, against 221 without it, and moved 25 trunk
nets to mend them, ``clock_root_net`` and the four ``clock_feed`` nets
among them. A moved trunk net keeps the router's wire at the default width,
so this was rejected at the stage's log, without sign-off.

P5c, in the post-route session, after the rules are put back: every signal
net that the stage routed anew (37) is searched for a Metal4 or Metal5
shape within the trunk rule's spacing (0.42 um) of a trunk wire at its real
width (one: ``net14368``), its wires destroyed, and routed again with the
trunk held as full-width obstructions. The router put it straight through
the obstructions: the new ``net14368`` overlapped the trunk's jog at x
438.52 to 439.40 um, y 365.62 to 368.54 um (cause 2). Rejected at the
database, without sign-off.

P5d, commit ``6a9daa0``: the same search and route in a stage of its own,
``13_trunk_space`` (``flow/stages/trunk_space.tcl``), which loads the
post-route database in a new session; the search covers every signal net::

    trunk_space: 32031 signal nets, 1 within the trunk rule's spacing of a trunk wire: net14368 (Metal4, near clock_tap_0_net at 438.620 388.700 um)
    trunk_space: 248 nets with a non-default rule held
    trunk_space: 2328 obstructions stand in for the held nets
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    trunk_space: antenna round 0, 0 nets over the ratio
    trunk_space: after routing, 0 of them within the trunk rule's spacing:
    12_final: worst setup 0.429 ns, tns 0.000 ns, worst hold 0.032 ns
    12_final: both clocks corner slow insertion max 2.632 ns, skew 0.410 ns
    12_final: both clocks corner fast insertion max 1.151 ns, skew 0.166 ns

Sign-off on the probe's GDS (``--only routing,lvs,antenna``)::

    PASS  antenna      1 of 1 items passed, 45 s
    PASS  routing      6 of 6 items passed, 290 s
    PASS  lvs          11 of 11 items passed, 514 s

The same search over every signal net of the fourth run's post-route
database found ``net14368`` alone, the net that sign-off had named there.
The search is not a spacing check: it finds nets within the rule's spacing
(0.42 um), wider than the deck's 0.21 and 0.24 um, and after the new route
its count is printed and not judged, since the router keeps only the
layers' own spacing from an obstruction.

Clean run: commit ``66d400d``
-----------------------------

Commit ``66d400d`` (the flow of ``6a9daa0``; ``66d400d`` adds only the
probes' record) was cloned into an empty folder beside the locked limits,
its ``build/`` linked to an empty folder under /var/cache, and
``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` started at 10:15 and
ended at 14:33 with exit code 0 (4 hours 18 minutes, 1 hour 37 minutes of
it in the drc check of the two revisions side by side, with the CI run
below and the strict antenna readings sharing the machine). It built both
revisions and their views from synthesis on. The flow's lines reproduce
probe P5d::

    post_route: 303 gates in the strict reading, 40 gate pins from 180
    post_route: 3 hold buffers and 40 diodes added
    post_route: 33 nets routed again
    post_route: 615 nets with a non-default rule back under it, 614 with their saved wires, 1 as the router moved them: clock_balance_net_21115728 (clock_trunk)
    trunk_space: 32031 signal nets, 1 within the trunk rule's spacing of a trunk wire: net14368 (Metal4, near clock_tap_0_net at 438.620 388.700 um)
    trunk_space: 248 nets with a non-default rule held
    trunk_space: 368 nets with a non-default rule back under it, 368 with their saved wires, 0 as the router moved them:
    trunk_space: after routing, 0 of them within the trunk rule's spacing:
    12_final: worst setup 0.429 ns, tns 0.000 ns, worst hold 0.032 ns
    12_final: both clocks corner slow insertion max 2.632 ns, skew 0.410 ns
    12_final: both clocks corner fast insertion max 1.151 ns, skew 0.166 ns
    eco: routed: cells added 165 (0 antenna diodes), resized 0, moved 33, removed 66 (33 antenna diodes); 264 disturbed, 0.81% of the base's 32669 standard cells
    eco: nets rerouted 231
    eco: spare cells 462 before, 462 after, moved or removed 0
    eco: clock nets 1395, wires changed 0
    eco: clock slow, insertion 2.632 ns (base 2.632), skew 0.410 ns (base 0.410), largest sink shift -0.0105 ns (u_line_buffer.capture_b1_q[27]$_DFF_PN0_/CLK)
    eco: clock fast, insertion 1.151 ns (base 1.151), skew 0.166 ns (base 0.166), largest sink shift -0.0034 ns (u_line_buffer.capture_b1_q[36]$_DFF_PN0_/CLK)
    PASS eco_clock: insertion and skew within 10 ps of the base at both corners
    PASS views_clock_to_output: fast 1.558 ns, slow 3.700 ns (ratio 0.42)
    PASS views_clock_to_output: fast 1.701 ns, slow 4.066 ns (ratio 0.42)    (ECO)

The flow's headline ``12_final`` figure (0.429 ns) is not a sign-off mode:
the flow's own constraint set leaves ``scan_en`` live (``flow_scan_free``
in ``constraints/izola_rms.common.sdc``), so its worst path is
``scan_en`` into a capture register's ``SCE`` at the functional period.
Sign-off holds ``scan_en`` at 0 in ``func`` and times the shift paths at
the shift clock; the correlation below compares the modes that sign-off
times.

Verdicts::

    SIGNOFF PASS izola_rms: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS izola_rms_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``routing`` passed on both revisions (6 of 6 items), ``lvs`` (11 of 11)
and ``drc`` (3 of 3); ``record`` wrote ``runs/signoff.csv``. Own checks,
all passing::

    FLOORPLAN PASS: build/izola_rms/final.odb
    PASS clock_report: insertion 2.632 ns (slow), skew 0.410 ns (slow), limits 3.0 and 0.6 ns
    PASS scan_shift: 8 chains, 4778 flops, lengths 186 to 656, every bit in place
    PASS reset_xcheck: final, no control output unknown after reset
    PASS eco_clock: insertion and skew within 10 ps of the base at both corners        (ECO)
    PASS clock_report: insertion 2.632 ns (slow), skew 0.411 ns (slow), limits 3.0 and 0.6 ns   (ECO)
    PASS scan_shift: 8 chains, 4778 flops, lengths 186 to 656, every bit in place      (ECO)
    PASS reset_xcheck: final, no control output unknown after reset                    (ECO)

Figures
~~~~~~~

Slow corner with maximum RC unless named, from the two ``report.json``
files; the input figures from the flow's timing of this run's final SPEF,
func or func_eco alone in a session (``report_checks -from pix_in*``, read
as ``scripts/correlation.tcl`` reads a database), since the command's
report gives no item for them.

============================ ================================ ================================
figure                       base                             ECO
============================ ================================ ================================
setup (func / func_eco)      +0.623 ns                        +0.629 ns
hold slow / typical / fast   +0.135 / +0.080 / +0.032 ns      +0.135 / +0.080 / +0.032 ns
shift setup / hold (fast)    +25.885 / +0.055 ns              +25.885 / +0.055 ns
pixel outputs (setup)        +2.897 ns at 3.8 ns              +1.729 ns at 4.6 ns
pixel inputs (setup)         +2.738 ns at 3.8 ns              +2.138 ns at 4.4 ns
placed cells                 32,669                           32,768
utilization                  55.9%                            56.0%
power on the workload        64.70 mW                         64.85 mW
static drop VDD / VSS        0.658 / 0.750 mV (0.05 / 0.06%)  0.658 / 0.748 mV (0.05 / 0.06%)
clock insertion, skew slow   2.632 ns, 0.410 ns               2.632 ns, 0.411 ns
clock insertion, skew typ    1.679 ns, 0.254 ns               1.680 ns, 0.254 ns
clock insertion, skew fast   1.151 ns, 0.166 ns               1.151 ns, 0.166 ns
ECO counts (sign-off)        (base)                           165 added, 33 moved, 33 removed, 0 resized; 0.708%
router and deck violations   0                                0
============================ ================================ ================================

The clock figures are ``scripts/clock_report.tcl`` on the final databases
(own check ``check-clock-final`` and ``check-clock-eco``). Sign-off's
``frozen`` counts 33 removed cells where the ECO script counts 66, since
it leaves the 33 removed antenna diodes out.

Strict antenna reading
~~~~~~~~~~~~~~~~~~~~~~

``KLAYOUT_THREADS=3 scripts/strict_antenna GDS WORK DB`` by hand on both
``final.gds`` of this build. Base::

    1   182.04  Metal2  A1 of _26332_ (sg13g2_mux2_1), net u_line_buffer.capture_b4_q[25]
    2   179.34  Metal2  A1 of _26336_ (sg13g2_mux2_1), net u_line_buffer.capture_b4_q[21]
    3   179.11  Metal3  SCE of bn_data[9]$_DFF_PN0_, net net14733
    PASS strict_antenna: no gate over 200, highest 182.04

ECO revision: the same three nets and ratios, ``PASS strict_antenna: no
gate over 200, highest 182.04``. Before the post-route stage's diodes, the
reading of the routed GDS (``11_route.gds``) inside the stage gave ``FAIL
strict_antenna: 9 gates over 200 on 3 nets, 0 over 220, highest 202.90``;
release 1.2 gave 201.83, 199.21 and 199.00 (``runs/19``).

Correlation
~~~~~~~~~~~

``scripts/correlation.py`` on the base's final database, this run's SPEF
(``build/izola_rms/final``), its saved clock report and a copy of the
command's output folder. The ECO revision's table (modes ``func_eco
shift``), made the same way, is summed up after it.

Worst slack
^^^^^^^^^^^

Slack in ns, and the flow's figure less sign-off's in ps. The last column marks a difference over 20 ps.

===== ====== ========== ============== ==== ========= ============= ==== ==========
mode  corner setup flow setup sign-off ps   hold flow hold sign-off ps   over 20 ps
===== ====== ========== ============== ==== ========= ============= ==== ==========
func  slow   0.623      0.623          +0.0 0.135     0.135         +0.0 no
func  typ    3.287      3.287          +0.0 0.080     0.080         +0.0 no
func  fast   3.536      3.536          +0.0 0.032     0.032         +0.0 no
shift slow   25.885     25.885         +0.0 0.203     0.203         +0.0 no
shift typ    28.228     28.228         +0.0 0.108     0.108         +0.0 no
shift fast   29.553     29.553         +0.0 0.055     0.055         +0.0 no
===== ====== ========== ============== ==== ========= ============= ==== ==========

Worst setup endpoints
^^^^^^^^^^^^^^^^^^^^^

Sign-off's ten worst endpoints in func at slow_1p08V_125C, with the flow's slack at the same pin. 10 of them are also among the flow's own ten worst.

==== ============================================== ===== ===== ======== ==== ==========
rank endpoint                                       check flow  sign-off ps   over 20 ps
==== ============================================== ===== ===== ======== ==== ==========
1    ``u_gradient.score_q[64]$_DFF_PN0_/D``         setup 0.623 0.623    +0.0 no
2    ``u_gradient.score_q[9]$_DFF_PN0_/D``          setup 0.647 0.647    +0.0 no
3    ``u_gradient.score_q[174]$_DFF_PN0_/D``        setup 0.673 0.673    +0.0 no
4    ``u_gradient.score_q[175]$_DFF_PN0_/D``        setup 0.694 0.694    +0.0 no
5    ``u_interpolator.candidate_q[80]$_DFF_PN0_/D`` setup 0.704 0.704    +0.0 no
6    ``u_gradient.score_q[171]$_DFF_PN0_/D``        setup 0.708 0.708    +0.0 no
7    ``cache_gains[39]$_DFFE_PN0P_/D``              setup 0.716 0.716    +0.0 no
8    ``cache_gains[38]$_DFFE_PN0P_/D``              setup 0.732 0.732    +0.0 no
9    ``u_gradient.score_q[172]$_DFF_PN0_/D``        setup 0.737 0.737    +0.0 no
10   ``u_gradient.score_q[152]$_DFF_PN0_/D``        setup 0.737 0.737    +0.0 no
==== ============================================== ===== ===== ======== ==== ==========

Clock tree
^^^^^^^^^^

Latest sink arrival and spread of each clock in ns. The flow's figures are from ``clock_report.tcl``, which counts the SRAM clock pins and takes the late arrival without derates. Sign-off's are from the sink latencies of its func timing report, which leave the SRAMs out and lie midway between the early and late arrival with the SDC's derates. Sign-off's own figures are a clock latency of 2.594 ns, the largest mean arrival of a clock, and a clock skew of 0.410 ns, the largest spread within one clock.

====== ======= ===================== =========== =============== ==== ========= ============= ==== ==========
corner clock   sinks flow / sign-off latest flow latest sign-off ps   skew flow skew sign-off ps   over 20 ps
====== ======= ===================== =========== =============== ==== ========= ============= ==== ==========
slow   cfg_clk 186 / 186             2.619       2.619           +0.1 0.034     0.034         -0.2 no
slow   pix_clk 4604 / 4592           2.632       2.632           +0.0 0.410     0.410         +0.0 no
slow   both    4790 / 4778           2.632       2.632           +0.0 0.410     0.410         +0.0 no
typ    cfg_clk 186 / 186             1.624       1.624           +0.1 0.022     0.022         +0.3 no
typ    pix_clk 4604 / 4592           1.679       1.679           -0.3 0.254     0.254         +0.3 no
typ    both    4790 / 4778           1.679       1.679           -0.3 0.254     0.254         +0.3 no
fast   cfg_clk 186 / 186             1.096       1.096           -0.4 0.014     0.014         -0.3 no
fast   pix_clk 4604 / 4592           1.151       1.151           -0.2 0.166     0.166         +0.0 no
fast   both    4790 / 4778           1.151       1.151           -0.2 0.166     0.166         +0.0 no
====== ======= ===================== =========== =============== ==== ========= ============= ==== ==========

ECO revision (``func_eco shift``): 0 rows over 20 ps; every worst slack
agrees to 0.0 ps, the ten worst ``func_eco`` endpoints agree to 0.0 ps
(worst ``u_gradient.score_q[64]``, +0.629 ns), and the clock tree to
0.5 ps.

CI
--

``NUM_THREADS=4 env -u HOME bash .ci/run`` in a fresh clone of ``66d400d``
under /var/cache, started beside the clean run: ``6 passed, 0 failed``,
exit code 0, 1,324 s (22 minutes, with the clean run's eight threads on
the same machine; 815 s alone at ``d497418``).

Release run
-----------

In the same build, with no stage input changed, the checkout was moved to
``8843191`` (the recorded ``runs/signoff.csv``, pictures and spare table of
this run) and ``make signoff SIGNOFF_FLAGS=--release NUM_THREADS=8``
started at 14:33. No stage was rebuilt (the log runs no flow stage)::

    SIGNOFF PASS izola_rms: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS izola_rms_eco: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed on both (18 of 18 and 19 of 19 items); drc took 1,555
and 1,547 s. The own checks gave the same lines as in the clean run, all
passing. The run took 54 minutes and ended with exit code 0. Commit
``8843191`` is release 1.3.
