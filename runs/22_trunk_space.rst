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

Clean run: commit ``6a9daa0``
-----------------------------

(in progress when this part was written)
