Clean run with the clock branch rule and the post-route stage
=============================================================

First run: commit ``d497418``, clean
------------------------------------

Commit ``d497418`` was cloned into an empty folder beside the locked limits,
its ``build/`` linked to an empty folder under /var/cache, and
``make signoff SIGNOFF_FLAGS=--record`` (``NUM_THREADS`` 8) started at
03:37. It built both revisions from synthesis on. The flow reproduced the
probes of ``runs/20`` to the byte (the base's ``final.def`` equals that of
probe P4)::

    route: 368 clock branch nets get the clock_branch rule (spacing Metal4 0.42 Metal5 0.42)
    10_global_route: worst setup 0.188 ns, tns 0.000 ns, worst hold -0.013 ns
    post_route: 303 gates in the strict reading, 40 gate pins from 180
    post_route: 3 hold buffers and 40 diodes added
    post_route: 615 nets with a non-default rule held
    12_final: worst setup 0.409 ns, tns 0.000 ns, worst hold 0.032 ns
    12_final: both clocks corner slow insertion max 2.632 ns, skew 0.410 ns
    12_final: both clocks corner fast insertion max 1.151 ns, skew 0.166 ns
    eco: clock nets 1395, wires changed 0
    eco: clock slow, insertion 2.632 ns (base 2.632), skew 0.410 ns (base 0.410), largest sink shift -0.0108 ns (u_line_buffer.capture_b1_q[32]$_DFF_PN0_/CLK)
    eco: clock fast, insertion 1.151 ns (base 1.151), skew 0.166 ns (base 0.166), largest sink shift -0.0035 ns (u_line_buffer.capture_b1_q[27]$_DFF_PN0_/CLK)
    PASS eco_clock: insertion and skew within 10 ps of the base at both corners

Sign-off failed on both revisions::

    SIGNOFF FAIL izola_rms (not signed off): 26 passed; failed: routing, drc, lvs; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL izola_rms_eco (not signed off): 27 passed; failed: routing, drc, lvs; not applicable: rebuilt, levels, faults, record

    fail shorts: 3 shorts: clock_cfg_delay_net_815747 to net15452 on Metal2 at 59.520 459.480 um,
      clknet_0_u_line_buffer_u_capture_gate_b3_gated_clk to u_line_buffer.capture_b3_q[30] on Metal2 at 3156.480 232.395 um,
      clknet_2_3_0_u_line_buffer_u_capture_gate_b0_gated_clk to net14368 on Metal3 at 424.325 229.320 um
    fail rule/M2.b: 3 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (3110.30, 644.93) ...
      (clock_balance_net_8015597 and net14330)

Every net named is either a clock net with a rule or a net that the
post-route stage routed again (a diode or hold buffer joined it). The stage
held the clock nets as the ECO does: off their pins and wires, with
obstructions of their shapes from Metal3 up. Their shapes below Metal3 had
no obstruction, and for the trunk in the ECO those are only the via stacks
onto the buffers' pins, but branch and balance nets also run short Metal2
and Metal3 pieces beside the capture registers, where the stage's new routes
went. The probes of ``runs/20`` had run no sign-off, so they did not show it.
The ECO revision inherits the base's shorts; its own routes added none.
The run was stopped during its own checks (the floorplan check had passed).
The strict antenna reading of both GDS of this run is below, since the
second run's routing differs only around the post-route stage's nets.

Fix (commit ``57d7ba4``): the post-route stage keeps every net with a rule on
its pins and wires with the rule off while the router runs, so the router
sees all their shapes, and puts each saved wire and rule back afterwards. It
stops if the router moved or unrouted a net whose rule widens it; a bad case
by hand (a trunk net's wire taken away before the put-back) stopped with
``the router moved or unrouted 1 widened nets: clock_gate_driver_2_0_net``.

Second run: commit ``57d7ba4``, same build
------------------------------------------

The checkout was brought to ``57d7ba4`` and ``make signoff
SIGNOFF_FLAGS=--record`` started again in the same build folder. The stamps
hold the inputs' content, so the stages up to routing were not run again
(their inputs are unchanged since ``d497418``); the post-route stage was.
It stopped on its own check::

    post_route: 615 nets with a non-default rule routed with the rule off
    post_route: antenna round 0, 3 nets over the ratio
    post_route: antenna round 1, 0 nets over the ratio
    Error: post_route.tcl, 259 post_route: the router moved or unrouted 1 widened nets: clock_balance_net_21115728

With its rule off, the router moved one balance net of the trunk. Commit
``4457f15`` lets a net that the router moved keep the router's wire (drawn
at the default width, clear of every other net), names it, and leaves the
final stage's extraction and clock report to time it; an unrouted net still
stops the stage.

Third run: commit ``4457f15``, same build
-----------------------------------------

Started in the same build folder at 06:14 (the clock of the machine); the
post-route stage and everything after it were rebuilt. Neither this run nor
the second is a clean run from an empty folder: one of those, of
``4457f15`` or later, has not been made.

Flow figures of the third run::

    post_route: 303 gates in the strict reading, 40 gate pins from 180
    post_route: 3 hold buffers and 40 diodes added
    post_route: farthest diode 16.3 um from its pin
    post_route: 33 nets routed again
    post_route: 615 nets with a non-default rule routed with the rule off
    post_route: antenna round 0, 3 nets over the ratio
    post_route: antenna round 1, 0 nets over the ratio
    post_route: 615 nets with a non-default rule back under it, 614 with their saved wires, 1 as the router moved them: clock_balance_net_21115728 (clock_trunk)
    12_final: worst setup 0.429 ns, tns 0.000 ns, worst hold 0.032 ns
    12_final: clock pix_clk corner slow sinks 4604 insertion min 2.222 mean 2.451 max 2.632 ns, skew 0.410 ns
    12_final: clock pix_clk corner fast sinks 4604 insertion min 0.985 mean 1.083 max 1.151 ns, skew 0.166 ns
    eco: routed: cells added 165 (0 antenna diodes), resized 0, moved 33, removed 66 (33 antenna diodes); 264 disturbed, 0.81% of the base's 32669 standard cells
    eco: nets rerouted 231
    eco: spare cells 462 before, 462 after, moved or removed 0
    eco: clock nets 1395, wires changed 0
    eco: clock slow, insertion 2.632 ns (base 2.632), skew 0.410 ns (base 0.410), largest sink shift -0.0105 ns (u_line_buffer.capture_b1_q[27]$_DFF_PN0_/CLK)
    eco: clock fast, insertion 1.151 ns (base 1.151), skew 0.166 ns (base 0.166), largest sink shift -0.0034 ns (u_line_buffer.capture_b1_q[36]$_DFF_PN0_/CLK)
    PASS eco_clock: insertion and skew within 10 ps of the base at both corners
    eco.final: worst setup 0.629 ns, tns 0.000 ns, worst hold 0.032 ns
    PASS views_clock_to_output: fast 1.701 ns, slow 4.066 ns (ratio 0.42)    (ECO)

Strict antenna reading
----------------------

``scripts/strict_antenna GDS WORK DB`` by hand (``KLAYOUT_THREADS`` 3 or
4), the three highest nets of each revision.

Before (release 1.2, ``runs/19``, base and ECO the same)::

    201.83  Metal2  SCD of u_line_buffer.capture_b3_q[12], net u_line_buffer.capture_b3_q[13]
    199.21  Metal4  A_DIN[10] of u_line_buffer.u_bank_a4.u_macro, net net14136
    199.00  Metal4  D of pix_out_data[14], net net15924

First run of ``d497418`` (base and ECO the same)::

    194.07  Metal2  A1 of _26364_ (sg13g2_mux2_1), net u_line_buffer.capture_b4_q[0]
    182.04  Metal2  A1 of _26332_ (sg13g2_mux2_1), net u_line_buffer.capture_b4_q[25]
    179.34  Metal2  A1 of _26336_ (sg13g2_mux2_1), net u_line_buffer.capture_b4_q[21]
    PASS strict_antenna: no gate over 200, highest 194.07

Third run, base::

    182.04  Metal2  A1 of _26332_ (sg13g2_mux2_1), net u_line_buffer.capture_b4_q[25]
    179.34  Metal2  A1 of _26336_ (sg13g2_mux2_1), net u_line_buffer.capture_b4_q[21]
    179.11  Metal3  SCE of bn_data[9], net net14733
    PASS strict_antenna: no gate over 200, highest 182.04

Third run, ECO revision::

    PASS strict_antenna: no gate over 200, highest 182.04
    (the same three nets as the base)

Sign-off of the third run::

    SIGNOFF FAIL izola_rms (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS izola_rms_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO revision's figures: setup +0.629 ns, hold +0.032 ns, power
64.85 mW, ``eco_disturbed_pct`` 0.708. ``lvs`` passed on both revisions.
The base failed on one place, as ``routing`` and as ``drc`` (M4.b and M4.e
at 438.91, 394.16 um)::

    FAIL  routing      5 of 6 items passed, 470 s
            fail rules/Metal_Spacing/Metal4: 2 in .../routing/violations.txt: clock_tap_0_net and net14368 at 438.910 388.800 um, clock_tap_0_net and net14368 at 438.910 394.160 um

``net14368`` gained a strict-antenna diode in the post-route stage and was
routed again. The router saw ``clock_tap_0_net`` with its rule off, at the
default width, and kept the default spacing to it; the saved double-width
wire then put back came nearer than that. The ECO revision, whose router
holds the trunk nets as full-width obstructions, took ``net14368`` up and
passed.

Fix (commit ``91f8078``): after the put-back, the stage routes once more
with the trunk-rule nets held as the ECO holds them and the branch nets
free. A fourth run of that commit was started in a copy of this build
(stages up to routing reused by content). Its post-route stage::

    post_route: 615 nets with a non-default rule back under it, 614 with their saved wires, 1 as the router moved them: clock_balance_net_21115728 (clock_trunk)
    post_route: 368 nets with a non-default rule routed with the rule off
    post_route: 248 nets with a non-default rule held
    post_route: 2328 obstructions stand in for the held nets
    [INFO DRT-0199]   Number of violations = 2.      (first pass of the second route)
    [INFO DRT-0199]   Number of violations = 0.
    post_route: 368 nets with a non-default rule back under it, 368 with their saved wires, 0 as the router moved them

The second route reported no violation from its first pass on, so it
left the place alone. Sign-off of the fourth run, as far as it had
reported when this record was written::

    FAIL  routing      5 of 6 items passed, 454 s
            fail rules/Metal_Spacing/Metal4: 2 in .../routing/violations.txt: clock_tap_0_net and net14368 at 438.910 388.800 um, clock_tap_0_net and net14368 at 438.910 394.160 um

The fix did not work: the router, with ``clock_tap_0_net`` held as an
obstruction of its full width, found no violation at the place where
sign-off finds the two Metal4 spaces (M4.b 0.21 um, and M4.e 0.24 um
beside a wide line). Why it does not see them was not found. In the ECO
stage, which destroys the wires of the nets it changes before routing, the
router routed around the same wire cleanly. The next attempt is to destroy,
before the second route, the wires of every net that the first route made,
so that they are routed afresh against the held trunk. The fourth run's
``drc``, its ECO revision's sign-off and its own checks had not reported
when this record was written. ``runs/signoff.csv`` is still that of
``runs/19``, because the base failed in every run of this record.

