Output registers placed for both revisions
==========================================

Until this run the 33 output registers went wherever the global placer
put them, and the port buffers that ``buffer_ports`` adds on the outputs
were legalized hundreds of microns from their pins. The plan places the
registers where both the south-edge pins of the base revision and the
east-edge pins of the ECO revision lie inside their budgets.

``flow/izola_rms/outputs.tcl`` now finds the registers from the ports
(port buffer, then a sequential cell) and places them after global
placement in one column just west of slot 2, one register to a row in the
packer's pin order, and moves each port buffer next to its pin. Regions
keep both through legalization. The script stops when a port is not driven
by a register through buffers, which it did on a database with the
``pix_out_sof`` register disconnected::

    Error: bad_outputs.tcl, 7 outputs: pix_out_sof is not driven by a register through buffers

Trial
-----

The chain was run to detailed placement in ``build/eco_trial`` with
``make place BUILD_DIR=build/eco_trial NUM_THREADS=4``::

    outputs: 33 registers at x 1896.96 um, y 393.12 to 517.86 um
    outputs: 33 port buffers beside their pins
    7_detail_place: worst setup 0.114 ns, tns 0.000 ns, worst hold -0.516 ns

The first version gave the registers a region only one register wide. It
placed, but the legalizer at the clock tree then failed::

    [INFO RSZ-0032] Inserted 240 hold buffers.
    [ERROR DPL-0016] cannot place instance pix_out_data\[17\]$_DFF_PN0_.

At detailed placement the group already held seven ``sg13g2_buf_1`` from
the placer's repair, beside the 33 registers, and each row of the region
had only 4 um to spare. The database of the failed stage was not kept, so
which cells took the room at the clock tree is not known. The region is
now 40 um wide (about two registers), and the chain was run again with it
from the scan stage on, together with the other flow changes made meanwhile.

A scratch session on ``7_detail_place.odb`` then took the ECO's edits
from ``flow/stages/eco_edit.tcl``: the pins moved to the east edge,
the port buffers beside them, and five ``sg13g2_buf_8`` every 500 um on
each output. Legalization moved the new cells by at most 0.2 um::

    eco: cells added 165, resized 0, moved 33, removed 0; 0.68% of the base's 29328 placed cells added or moved

Both versions were timed in functional mode at the slow corner with the
held scan constraints, once with placement parasitics and once after a
global route of the whole design (about two minutes at four threads).
The trial has no clock tree, so the clocks are ideal and the launch
register's clock variation against the mean arrival is not in these
figures.

================================ ======================== ========================
figure                           base pins, ``func``      east pins, ``func_eco``
================================ ======================== ========================
output delay                     3.8 ns                   4.6 ns
output slack, placement          2.193 ns                 1.379 ns
output slack, global route       2.298 ns                 1.365 ns
input slack, placement           2.901 ns (3.8 ns)        2.301 ns (4.4 ns)
input slack, global route        3.209 ns                 2.698 ns
repeaters on the outputs         none                     165, and 33 port buffers moved
================================ ======================== ========================

The east-edge path of ``pix_out_data[29]`` at global route (the worst
was 0.331 ns tighter and was not printed)::

    0.527    0.527 ^ pix_out_data[29]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    0.290    0.817 ^ eco_repeater_32_0/X (sg13g2_buf_8)
    0.237    1.055 ^ eco_repeater_32_1/X (sg13g2_buf_8)
    0.235    1.290 ^ eco_repeater_32_2/X (sg13g2_buf_8)
    0.233    1.523 ^ eco_repeater_32_3/X (sg13g2_buf_8)
    0.199    1.722 ^ eco_repeater_32_4/X (sg13g2_buf_8)
    0.202    1.924 ^ output2761/X (sg13g2_buf_1)
             3.620   data required time
             1.696   slack (MET)

In the base revision the register still drives its 1.5 mm to the port
buffer unrepeated at this stage (1.576 ns slew at the register's output,
0.255 pF). The clock-tree stage repairs it with the flow's 1.0 ns slew
limit.

ECO script on the trial
-----------------------

``flow/stages/eco.tcl`` was then run on a copy of the trial's
``10_global_route.odb`` (clock tree built, antenna diodes in, no detailed
routes) in ``build/eco_trial_eco``, from a scratch session that stopped it
where detailed routing starts. It ran through its edits, the incremental
global route and its counts in 24 s::

    eco: cells added 165, resized 0, moved 33, removed 62 (29 antenna diodes); 0.63% of the base's 31565 placed cells added or moved
    eco: nets rerouted 231

The base's clock-tree repair had put one buffer on every output, and these
33 were removed with the diodes. In the first attempt only the buffers
were removed. A diode that the base had placed beside the old port
buffer stayed on each register's net, so the net still reached the south
edge, and the worst output slack was 0.847 ns with 1.090 ns at the
register's output. The diodes on the output nets are now removed as well.

The script's first midpoint figures came from the incremental global
route and read setup 0.847 ns and hold -0.783 ns on the whole design,
where a full global route of the same database read 0.151 and -0.006 ns.
Only the rerouted nets had routes in that session, so the midpoint report
now uses placement estimates.

Both databases were timed after a full global route in a separate
session, with propagated clocks and the held scan constraints:

=============================== ================== ==================
figure                          trial base         after the ECO
=============================== ================== ==================
output slack, ``func`` (3.8)    3.110 ns
output slack, ``func_eco``      2.310 ns           1.478 ns
input slack, ``func_eco``       2.346 ns           2.347 ns
output hold, fast corner                           0.692 ns
input hold, fast corner                            0.201 ns
worst setup, whole design       0.209 ns           0.188 ns
worst hold, whole design        0.018 ns           -0.004 ns
=============================== ================== ==================

The base column's ``func_eco`` output figure still has the pins on the
south edge. The one hold miss after the ECO is bank a0's ``A_DIN`` at the
fast corner, whose nets the ECO does not touch. It moved with the global
route, which was run again from the start for this table.

``signoff run signoff/izola_rms_eco.toml --only frozen,placement,goals``
with the trial's databases in place of the base's and the ECO's passed
``frozen`` (clock tree, logic, ports and outline unchanged) and gave
``eco_disturbed_pct`` 0.628 (cells_added 165, cells_moved 33,
cells_removed 33). Its goals check failed only on the throughput figure,
because the bench was not run. The script stops when more than 3% of the
cells are added or moved, which it did with the repeater spacing cut to
20 um::

    eco: cells added 4257, resized 0, moved 33, removed 62 (29 antenna diodes); 13.59% of the base's 31565 placed cells added or moved
    Error: bad_eco.tcl, 5 eco: more than 3% of the base's cells added or moved

ECO on the routed base
----------------------

The base revision's clean run of commit ``22c7d96`` (31,694 standard
cells, 309 of them antenna diodes, 132,344 fillers; no router or antenna
violation) gave ``final.odb``, ``final.spef``, ``final.v``, ``final.def``
and ``scan_chains.txt``. They were copied into ``build/izola_rms_ecotest/base``,
and ``flow/stages/eco.tcl`` was run on them four times with four threads,
started by hand in ``build/eco_real`` with the environment that
``flow/eco.mk`` gives, because make would have rebuilt the base from
synthesis in that folder. The GDS was not streamed.

The first attempt extracted the base at the start of the session, to have
its clock arrivals. Extraction rewrites the routed wires, and the detailed
router then rejected them::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1409.04, 213.89) end=(1409.28, 214.62), layer Metal2 on net net2395

The script now reads the SPEF that the base's final stage wrote, which
``flow/eco.mk`` copies beside the database.

The second attempt routed cleanly, but the clock comparison at its end
stopped it::

    eco: clock nets 1386, wires changed 233
    eco: clock slow, largest sink shift 0.1634 ns (u_line_buffer.capture_b2_q[23]$_DFF_PN0_/CLK)

The 233 clock nets that changed are exactly the nets with the trunk's
non-default rule. The router took all of them up and moved 17, and the
skew over both clocks at the slow corner went from 0.355 to 0.438 ns.
With the rule taken off for the routing (third attempt) no shape moved,
but 194 nets came back with their Metal4 and Metal5 segments at the
default width instead of the rule's 0.4 um, and the slow-corner skew read
0.365 ns. The script now takes the rule off while the router runs, and
then puts back each net's own wire and rule after checking that its
shapes are unchanged. In the third attempt the clock wires then matched
the base, but 95 sinks still arrived 10 to 29 ps earlier at the slow
corner, all of them on leaf nets of ``capture_b1_q`` and
``u_gradient.score_q``, which ran beside the old output wires to the south
edge. Their per-sink limit of 10 ps was replaced by the requirement's
terms: every clock wire as in the base, and the insertion delay and skew
over both clocks within 10 ps of the base's at each corner. On the arrival
files of the three attempts the new comparison fails the second (skew
+83 ps) and passes the third. The second attempt's rewritten widths are
stopped by the wire comparison.

The fourth attempt, with the script as committed, printed::

    eco: legalization moved the new and moved cells by at most 0.16 um (eco_repeater_0_0)
    eco: placed: cells added 165 (0 antenna diodes), resized 0, moved 33, removed 65 (32 antenna diodes); 263 disturbed, 0.83% of the base's 31694 standard cells
    eco: nets rerouted 231
    eco: 233 nets with a non-default rule held
    [INFO DRT-0199]   Number of violations = 0.
    eco: antenna round 0, 0 nets over the ratio
    eco: routed: cells added 165 (0 antenna diodes), resized 0, moved 33, removed 65 (32 antenna diodes); 263 disturbed, 0.83% of the base's 31694 standard cells
    eco: fillers removed 132344, placed 132295
    eco.final: worst setup 0.762 ns, tns 0.000 ns, worst hold 0.015 ns
    eco: clock nets 1386, wires changed 0
    eco: clock slow, insertion 2.510 ns (base 2.510), skew 0.356 ns (base 0.355), largest sink shift -0.0294 ns (u_line_buffer.capture_b1_q[27]$_DFF_PN0_/CLK)
    eco: clock fast, insertion 1.140 ns (base 1.140), skew 0.124 ns (base 0.125), largest sink shift -0.0121 ns (u_line_buffer.capture_b1_q[36]$_DFF_PN0_/CLK)

It took 8 minutes at four threads. The router had 400 violations after
its first pass and none after its fourth.

=============================== ================== ==================
figure                          base               ECO revision
=============================== ================== ==================
standard cells                  31,694             31,794
disturbed cells                                    263 (0.83%)
nets rerouted                                      231
router violations               0                  0
nets over the antenna ratio     0                  0
output setup, ``func_eco``      2.271 ns (south)   2.000 ns
input setup, ``func_eco``       2.211 ns           2.209 ns
output hold, fast               0.352 ns           0.464 ns
input hold, fast                0.209 ns           0.207 ns
worst setup, ``func_eco``       0.762 ns           0.762 ns
worst hold, ``func_eco``        0.014 ns           0.015 ns
worst setup, ``shift``          26.919 ns          26.917 ns
worst hold, ``shift``           0.045 ns           0.045 ns
insertion, slow / fast          2.510 / 1.140 ns   2.510 / 1.140 ns
skew, slow / fast               0.355 / 0.125 ns   0.356 / 0.124 ns
=============================== ================== ==================

All figures are extracted. The base's figures were read with the same
scan-held constraints from its own SPEF, and ``shift`` was timed in a
separate session on each database. The insertion delay and skew are those
of ``report_clock_sinks`` over both clocks, with derates. The first
repeater of every output sees at most 0.351 ns of slew at the slow corner,
and every register's net keeps one other load, the scan input of the next
flop. The slew misses on bank a0 and b0 ``A_ADDR`` pins and the nets over
the fanout limit that the report lists are the same in the base.

``signoff run signoff/izola_rms_eco.toml --only frozen,placement,lock,design``
with the base copy and ``build/eco_real`` as the two folders gave::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  placement    3 of 3 items passed, 18 s
    PASS  frozen       4 of 4 items passed, 55 s
    SIGNOFF PARTIAL izola_rms_eco (not signed off): 4 passed; not run: bench, ...

``frozen`` found no change to the clock tree, logic, ports or outline, and
counted ``cells_added`` 165, ``cells_moved`` 33, ``cells_resized`` 0,
``cells_removed`` 33 (the diodes are not counted), ``nets_rerouted`` 269
and ``placed_cells`` 31,794, so ``eco_disturbed_pct`` comes to 0.73. Its
269 nets are the 231 rerouted nets, five more that the router took up
beside them, and the 33 nets removed with the base's repeaters.

The script's own stops were each seen to fail once. With a placement
blockage over the east end of the output rows on the trial::

    eco: legalization moved the new and moved cells by at most 83.16 um (output2745)
    Error: bad_legal.tcl, 10 eco: output2745 legalized more than 20 um from its place

With the repeaters 20 um apart and the distance stop lifted::

    eco: placed: cells added 4257 (0 antenna diodes), resized 0, moved 33, removed 62 (29 antenna diodes); 4352 disturbed, 13.79% of the base's 31553 standard cells
    Error: trial_stop_bad3.tcl, 15 eco: more than 3% of the base's cells disturbed

A scratch session on the base put a straight Metal3 segment in place of
one held net's wire between holding and restoring::

    Error: bad_held.tcl, 18 eco: the router moved held net clock_balance_net_015330

The clock comparison failed on the second attempt's arrival files, as
described above.

Not checked
-----------

The global-route figures are from the first placement, with the
one-register region. The second placement gave the same placement
figures to the picosecond and was not routed again for this table. The
placed trial had no clock tree. The ECO trial stopped before detailed
routing.

On the routed base the ECO was not run through make, and its GDS was not
streamed. Of sign-off only ``frozen``, ``placement``, ``lock`` and
``design`` were run, so routing, antennas, DRC, LVS, equivalence and the
sign-off timing of the ECO revision are not yet known. The project's own
clock, scan and reset checks were not run on the ECO revision. The timing
above comes from the flow's extraction, not from sign-off's.
