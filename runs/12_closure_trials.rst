Closure trials: macro obstructions, band cells, clock model and antennas
=======================================================================

Two trial passes in build folders of their own (``pass2`` and ``pass3``)
took the fixes for the first full pass's misses (``runs/10_first_full_pass.rst``)
through the flow before the clean run. Each was judged at the tree and at
global route, and ``pass2`` was routed and extracted. A third session
(``anttest``) tried antenna repair on ``pass2``'s detailed routes.

Routes across gain macro 0
--------------------------

The first pass routed the ties of bank a0's BIST pins and a reset buffer
across gain macro 0 on Metal4, into its ``VDD!`` and ``VSS!`` pins. Two
things let it happen. The capture bands are regions, and the legalizer keeps
every cell outside a group out of them, so a tie placed by
``repair_tie_fanout`` at a bank a0 pin had only the single row between the
band and gain macro 0 (y 650.16 um) and otherwise went south of the macro.
And the macros' LEF obstructions leave tracks open on Metal2 to Metal4.

``keep_with_loads`` (``flow/lib/flow.tcl``) now puts a tie, or a buffer or
delay cell within 150 um of a band, whose loads all lie in that band or on its
bank's pins, into the band's group at its loads. Its first version iterated
and pulled the repeaters of long wires into the band one after another. The
tree stage then showed a ``scan_en`` repeater chain collapsed onto bank a4,
with a ``sg13g2_nor2b_2`` driving 0.453 pF at a 2.7 ns slew::

     1    0.453    2.705    1.888    8.447 ^ _31772_/Y (sg13g2_nor2b_2)
     1    0.010    0.147    1.831   10.278 ^ wire15345/X (sg13g2_buf_8)

It now makes one pass on the groups as they stand and leaves clock cells
alone. Global routing closes Metal1 to Metal4, the layers the macros draw on
(read from the LEF), over every macro except a 3 um strip along its pin edge::

    route: 12 macros obstructed on Metal1, Metal2, Metal3, Metal4

========================== ================== ==================
figure                     first pass         ``pass2``
========================== ================== ==================
global route overflow      7, then 181        0, then 0
global route stage         about 30 min       under 3 min
detailed route             114 violations     0 (7 passes)
========================== ================== ==================

Antennas
--------

With no congestion, ``repair_antennas`` after global routing ran to the end
(it had stopped with GRT-0232 before)::

    [INFO GRT-0012] Found 322 antenna violations.
    ...
    [INFO GRT-0012] Found 0 antenna violations.

The detailed routes left 45 nets over the ratio in ``pass2``. Repair on the
detailed routes (``-iterations 1``, which the tool asks for on detailed
routes) followed by the router on the changed nets took them to 3, then 1,
with no GRT-0183 and no wire lost. The detailed-route stage now runs up to
three such rounds.

Clock tree
----------

Extraction added 0.27 ns of skew over the tree stage in the first pass. Two
causes were found.

The builder and the branch balance saw Metal5's RC on every clock net. The
wires below the trunk route on Metal2 to Metal4, whose capacitance per micron
is about twice Metal5's. The first pass's tree, timed again with each layer's
RC on ``pass2``'s tree database:

=========== ===================== ====================
clock RC    insertion (slow)      skew, both clocks
=========== ===================== ====================
Metal5      2.377 ns              0.336 ns
Metal4      2.783 ns              0.518 ns
Metal3      3.174 ns              0.870 ns
=========== ===================== ====================

The last pass's extracted insertion was 2.766 ns, which Metal4 matches, so
the tree is now built and balanced with Metal4's RC.

The latest sink was bank a0's clock pin (2.783 ns against 2.633 ns for the
next). Its balance buffers had been inserted 6 um from the pin, inside the
capture band, and legalized east of gain macro 0 (x 439 to 466 um), so the
chain ran back and forth 140 um a stage. Balance buffers at a bank's pin, and
clock buffers and gates whose loads all lie in one band, now join the band's
group. Clock nets of more than 8 loads are split behind buffers of their own
(two in these passes; the first pass had one net of 16).

================================ ============ ============ ============
figure (slow / fast)             first pass   ``pass2``    ``pass3``
================================ ============ ============ ============
tree stage skew                  0.345/0.187  0.411/0.210  0.256/0.157
tree stage insertion             2.386/1.094  2.783/1.271  2.628/1.217
global route skew                0.572        0.426/0.164  0.433/0.135
extracted skew                   0.613/0.369  0.442/0.207  not routed
extracted insertion              2.766/1.337  2.627/1.241  not routed
================================ ============ ============ ============

``pass2`` has the Metal4 model without the band fixes, ``pass3`` both. The
extracted figures come from the flow's final stage, one nominal extraction
for both corners. At global route ``pass3``'s ``pix_clk`` alone spans
0.276 ns; ``cfg_clk`` (2.455 to 2.486 ns) lies above its latest sink,
because its delay chain was matched to ``pix_clk``'s mean under the Metal4
model, which overstates the trunk's wire on double-width Metal5. That offset
is the remaining term of the skew between the clocks.

Setup and hold
--------------

The nine setup misses of the first pass (``u_xtalk.pixels_q`` to
``u_line_buffer.xt_data``, -0.293 ns) had 1.98 ns of slack at detailed
placement with ideal clocks, so the logic depth was never the limit::

    Startpoint: u_xtalk.pixels_q[2]$_DFF_PN0_
    Endpoint: u_line_buffer.xt_data[5]$_DFF_PN0_
                                     1.981   slack (MET)

The registers sit together at x 1,815 to 1,906 um. In the sign-off run of
``runs/14_release_run.rst`` the same endpoints have +1.379 ns at the slow
corner (``u_line_buffer.xt_data[8]``), and the worst setup of the block is
+0.301 ns on ``u_gradient.score_q[109]``. The miss did not come back once
the first pass's overflow was gone, and its routes in that pass were not
traced further. No RTL stage is needed.

The shift-mode hold miss on ``pix_rst_n`` comes from a path the flow does
not see: it reads the func constraints, where the reset ports have a hold
exception. A ``sg13g2_dlygate4sd3_1`` in front of each synchronizer's first
stage covers it, inside the 4.0 ns bound of func mode.

Not checked in these trials
---------------------------

Neither trial was signed off, streamed or checked by the decks, and the
congestion map, sign-off figures and clock figures of record come from the
clean run (``runs/13_clean_run.rst``).
