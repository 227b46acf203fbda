Revision A1: the metal patch on the base's spares
=================================================

Revision A1 adds ``ERRORS.SOF_DISABLED`` and ``INFO.METAL_REV`` to the
base revision in metal only. The RTL describes A1, and ``design.json``
defines ``IZOLA_REV_BASE``, which selects the released function for the
base. The patch is the hand-written list ``flow/izola_rms/a1_patch.txt``,
made on a copy of the base's routed database by ``flow/stages/a1.tcl``.
This record covers the base's reproduction, the probes that shaped the
stage, and what is still open. All runs were made in this session on
release 1.3's clean build (``/var/cache`` copies, outside the checkout).

Base layers from the new sources
--------------------------------

The base synthesized with ``IZOLA_REV_BASE`` gives a ``synth.v`` that is
byte-identical to release 1.3's. A fresh clone of ``bf7d0a9``, built from
an empty folder with ``make final NUM_THREADS=8`` and then ``make
check-base-digest`` (135 minutes, sharing the machine), gave::

    PASS base_digest: synthesized netlist, final netlist and 164165 instances' cells and places equal to runs/base_digest_8843191.txt

Every stage database from ``2_scan.odb`` to ``11_route.odb`` and the routed
DEF of that build were also compared byte for byte with release 1.3's build
and found equal. ``runs/base_digest_8843191.txt`` holds the digest of
release 1.3's clean build and the command that wrote it;
``tests/cases/base_digest_bad/`` holds a digest that the comparison must
reject (``make check-base-digest-bad``, in CI).

The patch
---------

The reference is the A1 RTL synthesized alone (``build/izola_rms_a1/synth.v``,
22,678 cells). The changed registers are ``u_frame_ctrl.error_event_q[5]``,
``u_frame_ctrl.error_hold_q[5]`` and ``u_regs.errors_q[5]``, all new, and
``s_axi_rdata[4]`` and ``[5]``, whose next-state cones gain the ``INFO``
and ``ERRORS`` read terms. Their cones were read in the base's final
netlist, and the nets that the patch joins were found there by random
simulation of that netlist (a throw-away script, not committed): the frame
marker ``_13291_``, the offset decodes ``_08006_`` (0x08) and ``_08323_``
(0x28, inverted), the ``ERRORS`` write strobe ``_08007_`` (inverted) and the
inverted write data bit ``_08105_``. The same simulation, run on the base
netlist with the patch applied against the A1 netlist (register values
shared by name, 1,024 random states), found every register's next state
equal but ``error_event_q[5]`` in four states in which no state bit of the
frame controller is set. The patch decodes "not active" from the active
state bit alone, as the base's own frame start does; the A1 netlist ORs the
three other one-hot bits, and the two differ only in that unreachable
state. Sign-off's ``equiv`` has not yet run to its end on a patched layout
(below).

13 spares of three clusters are used: in ``spare_07`` a NAND2, a NOR2, a
MUX2 and the flop for ``error_event_q[5]``; in ``spare_08`` the flop for
``error_hold_q[5]`` and a NOR2; in ``spare_06`` the flop for
``errors_q[5]``, an OAI21, a NAND2, both inverters, an AOI21 and a MUX2.
The flops stay out of the scan chains: their scan input and enable stay on
their cluster's tie net.

Routing the patch in metal only
-------------------------------

Each probe ran the stage on a copy of the base's final database with six
threads. The stage records every net's wire before the patch and compares
after routing.

- A, patch before ``global_route -start_incremental``: ``ODB-0370``: spares are ``dont_touch``; then a wrong pin name.
- B, signal layers set to Metal2-Metal3 for the whole run: ``DRT-0155``: old guides on Metal4 outside the range.
- C, range set back before detailed routing: only the 10 nets that lost a pin were routed; the 11 new nets and the pins that base nets gained were left unrouted; two rerouted nets took Via3 and Metal4 on their old guides.
- D, patch inside the incremental window, range Metal2-Metal3: ``GRT`` crash in ``removeWireUsage`` on old wires above Metal3.
- E, branch nets, pins moved after the window opened: ``ODB-0370`` on the branch's spare pin.
- F, as E: crash: the global router destroys the wires of changed nets at ``-end_incremental``, so the held wires were gone.
- G, held nets set up before the window, Metal4 and Metal5 at 1.0 layer adjustment: routed, 0 violations, but four nets with a few Via3 to Metal5 jogs: the router leaves its guides for the layer above.
- H, guides above Metal3 removed, range Metal2-Metal3 for the router: ``DRT-0218``: guides cut off from their nets.
- I, guides above Metal3 moved to Metal3 while routing: no base net changed from Via3 up; a gated clock leaf net beside a new route was moved (stage error).
- J, clock nets within 60 um of the patch held whole: stage passes: 0 violations, 0 base nets changed from Via3 up, clock insertion and skew as the base's.

Run J was judged by ``signoff run signoff/izola_rms_a1.toml --only
logic,timing,layout,decks``. ``frozen`` passed (base layers, ports, pins,
outline, the clock tree with its three listed sinks, and every layer from
Via3 up), as did ``slack``, ``clocks``, ``placement``, ``antenna``,
``grid`` and ``structure``. It failed:

- ``routing``: 13 ``Cut_Short`` on Via1 and one on Via2, where a branch ended
  with a via identical to its net's own via at the anchor pin, two Metal2
  spaces, and two shorts (``a1_error_flag_n`` with the Metal2 of a clock
  branch net whose shapes below Metal3 the held-net obstructions leave out,
  and a reset branch with ``status_active`` over shapes left out at an
  anchor).
- ``parasitics``: ``_08105_`` only partly extracted. Its branch ran over the
  net's own shapes left out at the anchor, and the extraction joined the
  anchor pin to a dead end.
- ``electrical``: slew 3.157 ns at ``spare_06_mux2_0/A1`` (at most 2.507 at
  the slow corner), where the patch took ``_08405_``, the output of an
  ``a22oi_1``, 220 um to ``spare_06``.
- ``power`` and ``ir``: the workload failed on the final netlist,
  ``ERRORS`` reading ``0x20`` after it. The first patch list decoded the
  event with an OAI21 that gave the frame marker the wrong polarity; the
  random simulation above then showed it.

The patch list was then changed: the event is a NAND2, a NOR2 and a MUX2 in
``spare_07``, and the ``INFO`` term is ORed into C1 of ``_29274_`` from
``_08402_``, an ``o21ai_1`` next to ``_29274_``, with the MUX2 and an
inverter of ``spare_06`` (``_08406_``, nearer the read multiplexer, carries
seven shapes above Metal3 and cannot be routed again in metal only). The
same random simulation then found every next state equal but the
unreachable case above.

- K, anchors' keep-out cut to the net's Metal1 shapes on the anchor pin, the held clock nets' shapes below Metal3 added near the patch: 45 violations from the eighth pass on: every branch's pin access shorted with its own net's via, now obstructed.
- L, keep-out of all the net's shapes on the anchor pin, the clock nets' shapes at their own pins left out of the added ones: 0 violations; 11 branches end on their net's own Via1 (a second cut at the same place); 47 base nets' wires changed, one of them (``net13441``) from Via3 up.
- M, as L, each branch's paths copied into its net but for those the net already has (``merge_branch``): 0 violations, the same routes as L; no cut repeated.

The wire that the detailed router writes is a set of single segments and
single vias, each a path of its own, and the extraction joins them where
their ends meet. ``merge_branch`` copies a branch's paths into its net with
the wire encoder and leaves out any path that the net already has. The
decoder gives no offsets for a rectangle (a patch), so those are read from
the wire's own data (opcode 14 and three operands). On L's database, before
the merge, this was tried offline: all 14 merged nets came out of the
extraction with every pin in one connected network.

Sign-off on L and M (``signoff run signoff/izola_rms_a1.toml --only ...``,
each in an out folder of its own; M by ``-D a1=`` on the probe's folder):

- ``electrical``: L pass; M pass.
- ``parasitics``: L fail: ``_08105_`` and ``_13291_`` partly extracted; M pass.
- ``frozen``: L fail: ``net13441`` lost a Via3 at 642.72, 370.02 um; M fail: the same.
- ``routing``: L fail: 12 repeated Via1 cuts, 1 Via1 and 2 Metal2 spacings, 4 shorts (below); M fail: no repeated cut; the same spacings and shorts.
- ``slack``: L pass (42 items); M not run.
- ``rtl``: L pass (6 items); M not run (same netlist as L).
- ``equiv``: L fail: ``s_axi_rdata[5]``, with the three new registers unmatched by name; M not run (same netlist as L).
- ``power``, ``ir``: L pass; M not run.

L's shorts show the next fault of the method. The shapes of a held net
that are left out at its anchor are hidden from every net, not only from
the branch, so the router moved neighbours through them: ``state_q[3]``
over ``_13291_`` on Metal3, and ``row0_cached_q`` and ``net13036`` over
clock nets' Metal2 at their own pins. ``net13441`` is such a neighbour,
moved by the router between Metal2 and Metal3 with the range held there, so
it lost its Via3. ``equiv`` matches registers by name, and the patch named
the new flops' outputs ``a1_*``, so the three registers of the A1 netlist
and the three spare flops stood unmatched and the read bit that depends on
them differed.

Runs N and N2
-------------

Three changes followed L and M. The new flops' output nets take the A1
netlist's register names, so that ``equiv`` can match them. Every signal net
with a shape from Via3 up within 100 um of the patch is held whole, with
the clock nets there (1,396 nets, 78,117 obstructions), so that the router
cannot move such a net between Metal2 and Metal3. At a branch's anchor only
the held net's Metal1, Via1 and Metal2 shapes on the pin are left out, and
the held clock nets with a rule get obstructions for all their shapes below
Metal3 near the patch.

N routed with no violation and changed no base net from Via3 up (36 base
nets changed below Via3). Sign-off (``--only
routing,parasitics,frozen,electrical,equiv,slack``): ``frozen`` passed all
14 items, Via3 to TopMetal2 among them, and so did ``parasitics``,
``electrical`` and ``slack``. ``equiv`` now matched all 4,781 registers and
found one next state different, ``u_frame_ctrl.error_event_q[5]``: the
unreachable state above, which the A1 netlist decodes as "state not active"
from the three other state bits. The patch list now takes that decode from
the base, ``_13288_`` (row 0 set cached and one of the three other bits set),
which the base's frame start also uses, and the random simulation found no
next state different. ``routing`` still failed, on four places:

- a Via1 of ``_08007_``'s branch too near the net's own via at its anchor,
  whose shapes were left out,
- Metal2 spacing between ``u_frame_ctrl.blank_short``, moved by the router,
  and the held leaf net ``clknet_leaf_13_clock_tap_0_net``, and at
  ``row0_cached_q``'s anchor,
- a Metal2 short of ``net13036``'s branch, which ran 1,079 um round
  congestion, with the clock branch net ``clknet_3_7_0_clock_tap_1_net``
  outside the 100 um region (x 1,080 um),
- a Metal3 short of ``snap_enable_q``'s branch with the held net
  ``net13448`` beside the anchor pin.

N2, the same stage with the corrected decode, routed with no violation and
changed no base net from Via3 up (38 base nets changed below Via3). Sign-off
(``--only routing,parasitics,frozen,electrical,equiv,rtl,slack``)::

    PASS  equiv        6 of 6 items passed, 56 s
    PASS  parasitics   3 of 3 items passed, 93 s
    PASS  electrical   19 of 19 items passed, 94 s
    PASS  slack        42 of 42 items passed, 96 s
    PASS  frozen       14 of 14 items passed, 126 s
    PASS  rtl          6 of 6 items passed, 193 s
    FAIL  routing      4 of 10 items passed, 347 s

``equiv`` proves the patched layout's netlist against the A1 RTL
synthesized alone, in functional mode (``scan_en`` and ``scan_mode`` at 0).
``routing`` fails on one repeated and one close Via1 cut (``snap_enable_q``
and ``_08007_`` at their anchors), five Metal2 spaces and two shorts, all
where a branch or a neighbour moved by the router meets a held net's shapes
that were left out at an anchor or lie outside the held region
(``_00410_`` with ``net13448`` on Metal3 at 577.9, 474.2 um; ``net13036``'s
branch with ``clknet_3_7_0_clock_tap_1_net`` at x 1,080 um).

Figures of N2, from the stage's log (flow extraction, not sign-off): paths
through the patch at slow +5.764 ns setup and +0.694 ns hold, at fast +7.320
ns setup and +0.249 ns hold; clock insertion 2.632 and 1.151 ns and skew
0.410 and 0.166 ns at slow and fast, equal to the base's, the largest sink
shift +16.1 ps at slow and +5.9 ps at fast
(``u_frame_ctrl.row_open_q``, the anchor of the pixel flop's clock branch);
27 new wires, the longest the reset branch of ``net13036`` at 1,079 um.
Sign-off's ``slack`` gives setup +0.623 ns and hold +0.032 ns worst over
its modes, as the base's.

N3 widened the held region to 250 um and held, besides, every net with a
shape within 3 um of an anchor pin. The router then moved 112 base nets
(none from Via3 up) and ended with 11 violations after 20 passes, so the
change was not kept and the stage stays as in N2.

Own checks of A1 on bad inputs
------------------------------

The floorplan check with the used-spare rule (``make check-floorplan-a1``)
was run on run J's database with the changed patch list, whose spares it no
longer matched, and failed as it should::

    FAIL: 13 spares used as the patch list names them, not: spare_07_mux2_0 named in the patch list but free, spare_07_oai21_0 used but not named in the patch list, ...

On release 1.3's base database, without the list, it passed as before.
``scripts/mask_compare.py`` was run on release 1.3's base and ECO GDS and
named every layer that the ECO changes (Metal1 to Metal5, Via1 to Via4, the
pins, and the library cells added and moved), TopVia1 and TopMetal1
unchanged, in 4 minutes 46 seconds.

Open
----

``izola_rms_a1`` is not signed off: its ``routing`` fails (N2), and
``drc``, ``lvs``, ``antenna``, ``gatesim`` and the rest of the run were not
run on N2. What stands:

- Held nets must stay visible to every net but their own branch. The
  shapes left out at an anchor let neighbours and vias come too near. The
  anchor's own shapes could instead route as part of its branch net, or the
  anchor could be a pin with room for a second via.
- The held region must cover the branches' routes, or the branches must
  stay inside it: the reset branch of ``net13036`` ran 1,079 um round
  congestion and out of it. A nearer reset net, or a spare buffer, would
  shorten it.
- The ECO revision has not been made again from A1, and A1's views, own
  checks, mask comparison and the clean run are still to come. The first
  ECO made from run J's database stopped at its own clock check (``eco:
  clock wires changed``), as its router mended J's routing faults across
  several configuration clock leaf nets.

Runs P and Q: the crossing registers, pruned nets and a second route
--------------------------------------------------------------------

The A1 RTL removes the reset of each domain's copies of the other domain's
state (``u_regs.u_pix_state_sync``, ``u_frame_ctrl.u_cfg_state_sync``,
``cfg_ready_q``, ``write_toggle_q``). In metal, the six flops' ``RESET_B``
pins leave their reset nets (``net13020``, ``net12448``) for tie-high nets
of the base within 9 to 14 um (``net1843``, ``net1857``, ``net1856``,
``net1659``). The base layers were rebuilt from an empty folder at
``0f34994`` with the mended RTL (``make check-base-digest``: PASS).

The stage now runs in two sessions (``flow/stages/a1.tcl``,
``flow/stages/a1_mend.tcl``). A base net that loses a pin is routed again,
unless it has a shape from Via3 up: ``net13020`` keeps its wire but for
the paths to the freed pins (``prune_pins``, 6 of 48 paths). Pruning every
such net (first try of P) left the spare ties' Metal2 over the cluster rows
in the way of the new pins (44 violations after 20 passes). New pins of one
net that share an anchor share one branch. The held region is a union of
20 um tiles, and nets with a port are not held (holding one crashed the
router in ``processBTermsAboveTopLayer``). The second session holds every
base net near a change with all its shapes, the router's patch rectangles
included, and routes the new nets, the re-routed nets and the neighbours
that the first route moved afresh, since the router does not look again at
a wire it reads as routed (run P's second route changed nothing).

Run Q (``signoff run signoff/izola_rms_a1.toml --only
routing,antenna,lvs,frozen,equiv,parasitics,electrical,slack``)::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       14 of 14 items passed
    PASS  lvs          11 of 11 items passed
    FAIL  routing      5 of 7 items passed: net1659 at 388.92, 440.16 um (one Via1 cut spacing, three Metal2 spaces)
    FAIL  antenna      _08323_ on Metal3 at _29314_/B1, ratio 273.86 (at most 200)

Both routers left 0 violations, no base net changed from Via3 up, every
cell in its base place. Flow figures of Q: patch paths slow +5.803 / +0.543
ns, fast +7.328 / +0.238 ns; clock insertion and skew equal to the base's
(2.632 / 0.410 ns slow, 1.151 / 0.166 ns fast), largest sink shift +15.9 ps
slow and +5.8 ps fast (``u_frame_ctrl.row_open_q``); 42 new wires, the
longest ``a1_read5_terms_n`` at 1,729.6 um. Own checks on P's database
(same patch list): ``scripts/scan_shift`` PASS (8 chains, 4,778 flops),
``scripts/reset_xcheck`` PASS, floorplan with the used-spare rule PASS,
clock report PASS. The full sign-off of P (``drc`` and ``lvs`` included)
failed on ``routing``, ``antenna``, ``lvs`` (two shorts that Q removed) and
``drc`` (not read further; Q's ``drc`` was not run).

Open: ``net1659``'s branch stands beside its anchor's own via; the
``_08323_`` branch, 1,046 um round congestion on Metal3, breaks the antenna
rule at its anchor gate (an anchor at the net's driver, or a nearer source
of the offset decode, would shorten it). The ECO revision made from P
stopped at its own clock check: its router changed the three clock leaf
nets that the A1 flops joined (``clknet_5_23__leaf_cfg_clk``,
``clknet_leaf_31_clock_tap_1_net``, ``clknet_leaf_15_clock_tap_1_net``).

Runs R and S: whole re-routes, branches from the driver, a bridge
-----------------------------------------------------------------

The base was built again from an empty folder on a new machine at
``07d30ae`` (``make final NUM_THREADS=8``, 56 minutes, the machine to
itself), and its digest equals release 1.3's::

    PASS base_digest: synthesized netlist, final netlist and 164165 instances' cells and places equal to runs/base_digest_8843191.txt

Changes for run R (``f215211``), each from a failure of Q:

- A base signal net that gains a pin and has no shape from Via3 up is
  routed again whole, as one that loses a pin is, in place of a branch
  (``net1659``'s branch had ended beside its anchor's own via, which the
  branch route cannot see). In R, 23 base nets were routed again
  whole: 11 that lose a pin (the spare clusters' tie nets among them) and
  12 that only gain one (the four tie-high nets of the crossing registers,
  the reset nets of the three used flops and five signal nets). Clock nets keep their wires and take branches.
- A branch starts at the nearest pin that the net's driver reaches on
  Metal1 to Metal3 (``driver_island`` in ``flow/lib/metal_patch.tcl``).
  The nearest pin of all had put ``_08323_``'s branch on a gate that only
  Metal4 joins to the driver, so its Metal3 counted against that gate
  alone (ratio 273.86). In R the branch starts at the driver
  ``_29183_/Y``: 220.6 um of wire, against 1,046 um in Q.

Run R: both routers 0 violations, no base net changed from Via3 up, all
cells in place, 42 new wires, the longest ``a1_error_flag_n`` at 526.4 um.
``signoff run --only`` of every layout, logic and timing check but drc:
``antenna`` now passes, and ``routing`` failed at one place::

    FAIL  routing      5 of 7 items passed
          fail rules/Metal_Spacing/Metal1: _08006_ at 440.178 432.830 um
          fail rules/Metal_Spacing/Metal2: _08006_ at 440.160 432.788 um, _08006_ at 440.160 432.810 um

``_08006_``'s branch reaches its driver's pin by a Via1 0.42 um below the
net's own Via1 on the same pin, and the two vias' Metal1 and Metal2 pads
stand 0.17 and 0.13 um apart on one net. ``equiv`` did not run, since
A1's reference netlist had not been synthesized in that folder.

Run S (``468bd2f``): where the branch needs such a via to reach the pin, a
via alone in line with the net's own via, both up from the pin's layer,
gives way to a Metal2 wire between the two (``bridge_path`` in
``flow/stages/a1.tcl``); one bridge was made, on ``_08006_``. Both routers
0 violations, no base net changed from Via3 up, 164,165 cells, fillers and
diodes in their base places, 42 new wires, longest ``a1_error_flag_n`` at
526.4 um. Flow figures (flow extraction with sign-off's RC): worst setup
+0.623 ns and hold +0.032 ns; patch paths slow setup +5.764 ns and hold
+0.537 ns, fast setup +7.314 ns and hold +0.235 ns; clock insertion and
skew 2.632 / 0.410 ns slow and 1.151 / 0.166 ns fast, equal to the base's,
largest sink shift +18.6 ps slow and +6.2 ps fast
(``u_frame_ctrl.blank_done``). ``make a1``: masks changed Metal1, Via1,
Metal2, Via2 and Metal3 only (``scripts/mask_compare.py``; XOR areas
2.5, 1.5, 347.1, 12.0 and 758.0 um2), every layer from Via3 up unchanged.

A whole ``signoff run signoff/izola_rms_a1.toml -j 5`` on S's database
(not a clean run) passed every check it ran but ``record``, which has no
row for A1 before a run with ``--record``::

    SIGNOFF FAIL izola_rms_a1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

``drc`` took 2,610 s of that run. Own checks on S's database, run by hand:
``a1_clock`` PASS, ``scan_shift`` PASS (8 chains, 4,778 flops),
``reset_xcheck`` PASS, ``clock_report`` PASS (2.632 / 0.410 ns slow),
floorplan and spare rules with the used spares PASS.

The ECO revision from A1
------------------------

The ECO stage made from R's A1 database stopped at its clock check again,
on the same three leaf nets as from P. Their shapes in the two DEF files
were the same (sorted ``NETS`` lines equal); only the order of the entries
differed. A route of A1's database with no edit at all, in a scratch
session (``detailed_route`` with the rule nets held as the ECO holds them),
rewrote the same three nets, with and without guides added over their
branches, so the router writes back nets whose wire it reads in another
order than its own. The ECO's comparison now takes each clock wire as the
set of its shapes (``flow/lib/clock_wires.tcl``), and its bad case
``tests/cases/eco_clock_wires_bad.tcl`` (a reversed wire unchanged, a moved
segment found) passed on the base database.

The ECO made from S's A1: 165 cells added, 33 moved, 66 removed (33
diodes), 0 resized, 264 disturbed, 0.81% of 32,669; 231 nets routed again;
462 spares in place; 0 of 1,395 clock wires changed; clock insertion and
skew 2.632 / 0.410 ns slow and 1.151 / 0.166 ns fast, within 0.5 ps of
A1's, largest sink shift -10.5 ps slow (``u_line_buffer.capture_b1_q[16]``);
worst setup +0.629 ns, hold +0.032 ns (flow). Own checks by hand:
``eco_clock``, ``scan_shift``, ``reset_xcheck`` and ``clock_report`` PASS.
