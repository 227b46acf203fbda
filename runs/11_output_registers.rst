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

Not checked
-----------

The global-route figures are from the first placement, with the
one-register region. The second placement gave the same placement
figures to the picosecond and was not routed again for this table. The
placed trial had no clock tree. The ECO trial stopped before detailed
routing, so its fill, antenna check, GDS and extracted timing were not
run, and the antenna ratios of the new routes are not known.
