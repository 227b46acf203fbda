Clock branch spacing, post-route hold and strict antenna diodes: probes
=====================================================================

Four probes, each in a build folder of its own, started from the databases
of the clean run of ``runs/19_clean_signoff.rst`` (commit ``8c3a023``, same
synthesis, placement and clock tree), so that only the stages from global
route on ran again. They decided the changes that the next clean run
carries. ``NUM_THREADS`` 8 (P1), 6 (P2), 2 (P3) and 4 to 8 (P4). None of
them ran ``signoff``, the views or the own checks other than the ECO's
clock comparison.

Cause, from ``runs/19``
-----------------------

The ECO revision's slow skew moved +12.0 ps from the base's (limit 10 ps).
A comparison of the two slow SPEFs of ``runs/19`` (coupling of every clock
net, summed by aggressor) put the largest losses on branch nets of the
tree, which drive only clock buffers and gates and run long on Metal4 and
Metal5::

    -13.673 fF  clknet_2_0_0_u_line_buffer_u_capture_gate_b1_u_cell_tap_2_gclk  (base 20.04 fF)
    -10.480 fF  clknet_0_u_line_buffer_u_capture_gate_b1_u_cell_tap_2_gclk  (base 18.14 fF)
    -10.206 fF  clknet_1_0_0_u_line_buffer_u_capture_gate_b1_u_cell_tap_2_gclk  (base 20.71 fF)
     -8.922 fF  clknet_1_0_0_clock_tap_3_net  (base 30.61 fF)

Every aggressor was a net of the base's output paths to the south edge,
which the ECO takes up. Two remedies were tried side by side.

P1: branch nets at twice the spacing (adopted)
----------------------------------------------

Global route gives every clock net that drives only clock buffers and
gates, and has no rule yet, a rule ``clock_branch`` of twice the kit's
spacing on Metal4 and Metal5 at the default width
(``flow/stages/global_route.tcl``)::

    route: 368 clock branch nets get the clock_branch rule (spacing Metal4 0.42 Metal5 0.42)
    10_global_route.first: worst setup -0.572 ns, tns -2.417 ns, worst hold -0.136 ns
    10_global_route: worst setup 0.188 ns, tns 0.000 ns, worst hold -0.013 ns
    12_final: worst setup 0.363 ns, tns 0.000 ns, worst hold -0.010 ns
    12_final: both clocks corner slow insertion max 2.633 ns, skew 0.410 ns
    12_final: both clocks corner fast insertion max 1.152 ns, skew 0.166 ns

(``runs/19``: 0.141 ns setup and -0.007 ns hold at global route, 0.432 and
+0.016 ns final, 2.703 / 0.448 ns slow and 1.184 / 0.181 ns fast.) The
router ended with no violation. The first ECO attempt took the branch
rule off while the router ran, as the trunk's had once been, and stopped
on its own check: ``eco: clock nets 1395, wires changed 357``. Without
its rule the router writes the wires back without it, so the branch nets
are now held like the trunk (obstructions of their shapes, wires and rule
put back after routing). With that::

    eco: 616 nets with a non-default rule held
    eco: clock nets 1395, wires changed 0
    eco: clock slow, insertion 2.633 ns (base 2.633), skew 0.410 ns (base 0.410), largest sink shift -0.0106 ns (u_line_buffer.capture_b1_q[27]$_DFF_PN0_/CLK)
    eco: clock fast, insertion 1.152 ns (base 1.151), skew 0.166 ns (base 0.166), largest sink shift -0.0034 ns (u_line_buffer.capture_b1_q[36]$_DFF_PN0_/CLK)
    PASS eco_clock: insertion and skew within 10 ps of the base at both corners

The largest coupling that a clock net loses in the ECO falls from 13.7 to
3.6 fF (``clknet_0_u_line_buffer_u_capture_gate_b1_u_cell_tap_2_gclk``),
and the largest sink shift from 44 to 10.6 ps.

P2: output-path nets at twice the spacing (not adopted)
-------------------------------------------------------

The 99 nets from the output registers to the south pins got twice the
spacing on Metal2 to Metal5 instead::

    10_global_route: worst setup 0.020 ns, tns 0.000 ns, worst hold -0.053 ns
    12_final: worst setup 0.386 ns, tns 0.000 ns, worst hold -0.008 ns
    eco: clock slow, insertion 2.677 ns (base 2.678), skew 0.424 ns (base 0.427), largest sink shift +0.0080 ns
    PASS eco_clock: insertion and skew within 10 ps of the base at both corners

It also passes, but it shields the clock only from the nets that this
ECO takes up, and global route left less setup and hold. P1 keeps every
later metal change, and any aggressor, a track away from the branch nets.

Hold after routing
------------------

Both P1 and P2 end at -0.010 / -0.008 ns of hold at the fast corner
(``runs/19``: +0.016 ns). The worst path is a bank address::

    u_line_buffer.address_q[3] -> place14400 -> macro_pin_buffer_8216359 -> u_bank_a0.u_macro/A_ADDR[3]
    clock 1.067 ns launch, 1.172 ns at A_CLK, library hold 0.331 ns, slack -0.010 ns (fast)

Global route repairs hold to 0.05 ns on estimated wires; routing and its
coupling then take up to 60 ps of it. The flow had no repair after
routing, and a new stage now repairs hold on the routed database's own
extraction (below).

P3: diodes from the strict antenna reading
------------------------------------------

On the routed base of ``runs/19`` (strict reading 201.83 on the scan net
``u_line_buffer.capture_b3_q[13]``), the make recipe streamed the routed
database, ran ``scripts/strict_antenna`` with a list of every traced gate,
and the new stage put a diode beside each gate pin from 180::

    post_route: 308 gates in the strict reading, 36 gate pins from 180
    post_route: farthest diode 14.1 um from its pin
    post_route: 36 diodes placed, 24 nets routed again

The GDS of that database, read by hand with ``scripts/strict_antenna``::

    PASS strict_antenna: no gate over 200, highest 179.34

(The probe ran the stage under its first name, ``antenna.tcl``, with
``antenna:`` lines.)

P4: post-route stage on P1
--------------------------

The strict reading of P1's routed base before the stage::

    FAIL strict_antenna: 9 gates over 200 on 3 nets, 0 over 220, highest 202.90 on Metal4 at u_line_buffer.u_bank_a3.u_macro/A_DIN[12]

The stage (``flow/stages/post_route.tcl``), run by hand on P1's
``11_route.odb``, then the final stage:

::

    12_post_route.before.fast: worst setup 0.363 ns, tns 0.000 ns, worst hold -0.010 ns
    [INFO RSZ-0046] Found 5 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    post_route: 303 gates in the strict reading, 40 gate pins from 180
    post_route: 3 hold buffers and 40 diodes added
    post_route: farthest diode 16.3 um from its pin
    post_route: 33 nets routed again
    post_route: 615 nets with a non-default rule held
    post_route: antenna round 0, 4 nets over the ratio
    post_route: antenna round 1, 0 nets over the ratio
    12_final: worst setup 0.409 ns, tns 0.000 ns, worst hold 0.032 ns
    12_final: both clocks corner slow insertion max 2.632 ns, skew 0.410 ns
    12_final: both clocks corner fast insertion max 1.151 ns, skew 0.166 ns

The stage took 8.5 minutes and the final stage 3.3. The strict reading of
the final GDS, by hand::

    1   194.07  Metal2  _26364_ (sg13g2_mux2_1) pin A1 net u_line_buffer.capture_b4_q\[0\]
    2   182.04  Metal2  _26332_ (sg13g2_mux2_1) pin A1 net u_line_buffer.capture_b4_q\[25\]
    3   179.34  Metal2  _26336_ (sg13g2_mux2_1) pin A1 net u_line_buffer.capture_b4_q\[21\]
    PASS strict_antenna: no gate over 200, highest 194.07

The highest gate had read 193.66 before the stage and got a diode, which
did not lower it: a diode beside a pin protects the gate in this reading
only where the router joins it below the gate's long run, and this one's
join was not traced here. It stays under 200.

The ECO stage, with the shared held-net routine, by hand on P4's final
database::

    eco: 616 nets with a non-default rule held
    eco: clock nets 1395, wires changed 0
    eco: clock slow, insertion 2.632 ns (base 2.632), skew 0.410 ns (base 0.410), largest sink shift -0.0108 ns
    eco: clock fast, insertion 1.151 ns (base 1.151), skew 0.166 ns (base 0.166), largest sink shift -0.0035 ns
    PASS eco_clock: insertion and skew within 10 ps of the base at both corners
    eco.final: worst setup 0.633 ns, tns 0.000 ns, worst hold 0.032 ns

Decision
--------

P1 and the post-route stage were committed at ``d497418`` and go into a
clean run. P2 was not adopted. Not run in the probes: ``signoff``, the
views, the floorplan, scan and reset checks, and the strict reading of the
ECO revision.
