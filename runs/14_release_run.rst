Both revisions from one clean build, signed off
===============================================

Commit ``886ba26`` was cloned into an empty folder beside the project's
locked limits and built with ``make final eco views NUM_THREADS=8`` (51
minutes for both revisions and their views). The clone was then brought to
``8c8b0b8``, which changed only ``signoff/pending``, the run records and the
ECO picture's make rule, so no stage ran again, and
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7 NUM_THREADS=7`` signed
off both revisions side by side.

Base revision
-------------

============================== ==========================================================
stage                          result
============================== ==========================================================
synthesis                      22,792 cells, 4,778 flops
global placement               33 output registers at x 1,896.96 um, 2,199 cells joined a capture band
tree                           skew 0.256 ns slow, 0.157 fast; insertion 2.628 and 1.217 ns
global route                   overflow 0; 238 macro inputs buffered beside their pins
after repair at global route    worst setup +0.203 ns, hold +0.012 ns (flow)
detailed route                 0 violations
antennas after routing         54 nets, then 5, 2 and 0
final                          31,941 cells with 318 diodes, 132,023 fill cells
final timing (flow)            worst setup +0.546 ns, hold +0.032 ns
final clock (flow)             ``pix_clk`` 2.170 to 2.472 ns, ``cfg_clk`` 2.509 to 2.557 ns (slow)
============================== ==========================================================

ECO revision
------------

::

    eco: routed: cells added 165 (0 antenna diodes), resized 0, moved 33, removed 59 (26 antenna diodes); 257 disturbed, 0.80% of the base's 31941 standard cells
    eco: nets rerouted 231
    eco: clock nets 1386, wires changed 0
    eco: clock slow, insertion 2.558 ns (base 2.558), skew 0.385 ns (base 0.387), largest sink shift -0.0338 ns
    eco: clock fast, insertion 1.161 ns (base 1.160), skew 0.131 ns (base 0.131), largest sink shift -0.0143 ns

Views
-----

Both sets were built and passed their checks: each standalone SDC read back
alone unchanged, and the fast model's clock-to-output is 0.41 of the slow
one's (base 1.490 against 3.664 ns on ``scan_out[6]``, ECO 1.579 against
3.881 ns on ``pix_out_data``).

Sign-off
--------

::

    SIGNOFF PASS izola_rms: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL izola_rms_eco (not signed off): 28 passed; failed: routing, drc; not applicable: rebuilt, levels, faults, record

The base revision is signed off. Every check of the ECO revision passed
except two, on the same nine places::

    fail rules/Metal_Spacing/Metal5: 9 in .../routing/violations.txt: clock_root_net and net2743 at 2257.200 454.700 um, ...
    fail rule/M5.b: 8 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 um.' at (1964.21, 455.02) ...
    fail rule/M5.e: 8 of '5.17. M5.e Min. space of Metal5 lines ...' at (1964.20, 455.02) ...

The ECO takes the non-default rule off the 233 trunk and balance nets while
the router runs, because with it on the router moved 17 of them. Without the
rule the trunk reads as a default-width wire with default spacing, so a new
output route (``net2743``) was laid on Metal5 at default spacing beside it,
and once the trunk's double-width wire was put back the space was short.
The fix, obstructions beside every held Metal4 and Metal5 segment out to
the rule's spacing while the router runs, is in the next run.

Figures (slow corner unless named):

============================ ================================ ================================
figure                       base                             ECO
============================ ================================ ================================
setup, func / func_eco       +0.301 ns                        +0.306 ns
hold slow / typical / fast   +0.070 / +0.040 / +0.022 ns      +0.072 / +0.042 / +0.022 ns
shift setup / hold           +26.53 / +0.048 ns               +26.63 / +0.048 ns
pixel outputs (setup)        +2.977 ns at 3.8 ns              +1.972 ns at 4.6 ns
pixel inputs (setup)         +2.731 ns at 3.8 ns              +2.131 ns at 4.4 ns
power on the workload        64.87 mW                         65.01 mW
static drop VDD / VSS        0.05% / 0.06%                    0.05% / 0.06%
disturbed cells              (none)                           0.72% by sign-off's count
============================ ================================ ================================

The project's own checks passed on both final databases: floorplan rules
(base), clock (base insertion 2.557 / 1.630 / 1.160 ns and skew 0.387 /
0.192 / 0.131 ns at slow / typical / fast; ECO 2.557 / 1.627 / 1.160 ns and
0.385 / 0.188 / 0.131 ns), scan shift through all 8 chains, and the
four-state reset simulation.

``signoff run --release`` takes ``--release`` and ``--record`` only in
separate runs, so each level's release run followed its recorded run in the
same build and compared its figures with the record:

::

    SIGNOFF PASS izola_rms: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS izola_rms_eco: 31 passed; not applicable: rebuilt, levels, faults

The ECO revision's release run is that of its second build
(``runs/15_eco_routing.rst``). Release 1.0 is commit ``7281b33``.
