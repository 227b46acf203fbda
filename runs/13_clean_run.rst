First clean run and its last electrical misses
==============================================

Commit ``22c7d96`` was cloned into an empty folder and built with
``make final NUM_THREADS=8`` (29 minutes), then signed off with
``signoff run signoff/izola_rms.toml -j 8 --record`` (57 minutes, 3,420 s of
it in the decks). The clone's parent had no copy of the locked limits, so
the run's lock check was not applicable. ``signoff/pending`` still held the
rows of the first full pass.

Flow
----

============================== ==========================================================
stage                          result
============================== ==========================================================
synthesis                      22,792 cells, 4,778 flops
global placement               2,199 ties and buffers joined a capture band
tree                           skew 0.256 ns slow, 0.157 fast; insertion 2.628 and 1.217 ns
global route                   overflow 0 (first and second route), worst setup +0.177 ns, hold +0.028 ns
antennas at global route       repaired to 0 nets
detailed route                 0 violations after 7 passes
antennas after routing         52 nets, then 3, then 0 (two repair rounds)
final (extracted)              31,694 cells with 309 diodes, 132,344 fill cells; 56% utilization
final timing (flow)            worst setup +0.597 ns, hold +0.014 ns
============================== ==========================================================

The congestion map of this run is ``doc/congestion.png`` (drawn by
``flow/stages/congestion.py`` from the global routes): no cell is over its
capacity, and the busiest cells, at about 0.9 of capacity, lie along bank
a1's capture band and in the logic between slots 1 and 2.

Sign-off
--------

::

    SIGNOFF FAIL izola_rms (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack; open: electrical

Routing, antenna, DRC, LVS and slack failed only on their pending rows
(``nothing fails under the pending row ...: remove the row``). Every item of
those checks passed. The one real miss was electrical:

::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst u_line_buffer.u_bank_b0.u_macro/A_ADDR[3] 0.7554 ns (at most 0.5952)

The four pins are address inputs of banks a0 and b0. Each is driven by a
``sg13g2_buf_1`` in the middle band, whose route goes around a gain macro
into the pin: 72 fF on ``net14276``. Global routing had put these pins at
0.49 to 0.59 ns, so repair with a 10% margin left them. Sign-off extracts
with the same rules plus via resistance and times the slow corner at 1.12
times the capacitance.

The project's own checks on the final database:

================== ======================================================================
check              result
================== ======================================================================
floorplan          PASS
clock              FAIL: insertion 2.510 / 1.616 / 1.140 ns, skew 0.355 / 0.192 / 0.125 ns (slow / typical / fast), but three gate-driver nets of 10 to 13 pins
scan shift         PASS: 8 chains, 4,778 flops, lengths 186 to 656
reset              PASS: no control output unknown after reset
================== ======================================================================

The three nets drive at most 8 clock loads each. Their extra pins are
antenna diodes, which sign-off counts as capacitance and not as fanout
(``note: antenna diodes count as capacitance, and not as fanout``). The own
check now leaves diodes out too.

Fixes
-----

A stage after detailed routing (``12_repair``, commit ``a4667ac``) repaired
slew on the extracted routes with 20% margins and rerouted the changed nets.
It fixed the four pins in a trial, but its detailed route cut the trunk net
``clock_feed_1_net`` from 579 to 65 um of wire and moved ``pix_clk``'s
arrivals by up to 0.18 ns, the router's known habit of taking up nets with
a non-default rule on a routed database. The stage was removed again
(``886ba26``). Global routing now puts a ``sg13g2_buf_4`` beside every macro
input whose slew there is over 0.3 ns, ahead of timing repair: 238 inputs in
a trial on this run's tree, with the flow's worst setup at +0.203 ns and hold
at +0.012 ns after global route.

Not checked in this run
-----------------------

Density was not checked by the decks. The lock comparison did not run,
because the clone had no locked limits beside it.
