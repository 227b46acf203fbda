ECO routing beside the held clock trunk
=======================================

The ECO revision of ``runs/14_release_run.rst`` failed sign-off on nine
Metal5 spaces between the restored clock trunk and one new output route::

    fail rules/Metal_Spacing/Metal5: 9 ...: clock_root_net and net2743 at 2257.200 454.700 um, ...
    fail rule/M5.b: 8 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 um.' at (1964.21, 455.02) ...

The ECO holds the 233 trunk and balance nets, which carry a non-default rule
of double width and spacing, because the router takes up every such net and
moved 17 of them with the rule on. It took the rule off while the router ran
and put each net's wire and rule back afterwards. With the rule off the
trunk reads as a 0.2 um wire, so the output route of ``pix_out_data`` that
runs along the trunk's row on Metal5 kept 0.21 um from that, and once the
0.4 um wire was back the space was short (a wide Metal5 line needs 0.24 um,
M5.e).

Each try ran ``flow/stages/eco.tcl`` on a copy of the signed-off base
(``build/ecofix``):

======================================== ================================================================
held nets while the router runs          result
======================================== ================================================================
rule off, wire kept                      0 router violations; sign-off: 9 Metal5 spaces (routing, drc)
rule off, obstruction strips beside      224 router violations left with the rule's own spacing; with the
each Metal4 and Metal5 segment           LEF's spacing for the wide width, the router moved
                                         ``clock_feed_1_net`` and then ``clock_feed_0_net``
special nets with obstructions of        0 router violations, then ``[ERROR DRT-0300] Preferred access
their shapes                             point is not found``
off their pins and wires, obstructions   0 router violations, 0 antenna nets, clock wires changed 0,
of their shapes from Metal3 up           skew 0.394 ns slow (base 0.387), insertion 2.558 ns
======================================== ================================================================

The strips failed because the base had routed some neighbours of the trunk
exactly at the wide-wire spacing, so a strip out to that spacing stood at no
space from them, and the router cleared the conflict by moving nets, held
ones among them. The last form keeps the router from seeing the held nets at
all, while their exact shapes block the space they need. Shapes below Metal3
(the via stacks onto the clock cells' pins) are left out of the
obstructions.

On the scratch copy, ``signoff run signoff/izola_rms_eco.toml --only
routing,frozen,drc,lvs,antenna`` passed routing (its only failure was the
pending row of the first try), frozen, LVS and antenna. The whole sign-off
of the ECO revision followed in the build of ``runs/14_release_run.rst``:
``make eco views-eco`` at ``51b0483`` rebuilt only the ECO revision from the
signed-off base, and ``make signoff-eco SIGNOFF_FLAGS=--record`` at
``90cf700`` gave::

    SIGNOFF PASS izola_rms_eco: 30 passed; not applicable: rebuilt, levels, faults, record

======================================= =====================================
figure                                  ECO revision
======================================= =====================================
disturbed cells                         165 added, 33 moved, 59 removed (0.80%); sign-off's goal 0.72%
nets rerouted                           231
setup, func_eco slow                    +0.301 ns
hold slow / typical / fast              +0.072 / +0.042 / +0.022 ns
pixel outputs at 4.6 ns                 +1.976 ns
pixel inputs at 4.4 ns                  +2.133 ns
clock insertion slow / typical / fast   2.557 / 1.624 / 1.159 ns
clock skew slow / typical / fast        0.394 / 0.191 / 0.133 ns
static drop VDD / VSS                   0.05% / 0.06%
power on the workload                   65.01 mW
======================================= =====================================

The own clock, scan-shift and reset checks passed on it. The DRC decks ran
for 3,368 s.
