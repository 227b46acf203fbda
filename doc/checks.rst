Own checks
==========

The sign-off command judges function, timing, layout and power, but it does not look for unknown outputs after reset, does not measure the clock tree against the specification's insertion delay and skew, and does not trace scan chains. Three scripts of the project cover these. Each prints its findings and then one last line that starts with ``PASS`` or ``FAIL``, and exits with a non-zero code on failure. A missing input, a tool that stops or runs past its time limit, and a log that cannot be read all fail. Scratch files go to ``build/checks/``.

The two simulations use Icarus with the kit's cell models (``sg13g2_stdcell.v`` with ``sg13g2_udp.v``) and the SRAM models compiled with ``-DFUNCTIONAL``. The kit's flop and latch models change Q in the same time step as their clock, so a flop one buffer further down a clock tree, or behind a clock gate, can sample its neighbour's new value. ``scripts/icarus_cells.py`` therefore compiles a copy of the cell models in ``build/checks/`` in which every flop and latch primitive has a 50 ps output delay. Clock buffers keep zero delay, so every sink of a tree still switches in the same time step. Without that delay the scan shift of a netlist with a built tree lost bits (chain 5 of the scratch netlist below appeared 644 flops long instead of 656).

Unknown outputs after reset
---------------------------

``scripts/reset_xcheck`` simulates the design from time zero with both clocks running. ``pix_clk`` has a period of 8.47 ns and ``cfg_clk`` toggles at every ``pix_clk`` rise, so it rises with every second one. Both resets are asserted from the start for 16 ``pix_clk`` cycles and released together between clock edges, and the simulation runs 200 cycles more. The inputs stay idle, with ``scan_en`` and ``scan_mode`` low. From the fourth cycle of the reset on, these outputs are sampled at every ``pix_clk`` fall and none may hold an X or Z bit:

- ``pix_out_valid``, ``pix_out_sof``, ``pix_out_sol`` and ``pix_out_data``
- ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid``
- ``scan_out``

After the release the testbench reads ``LINE_PIXELS`` and ``STATUS`` over the AXI port. The check also fails unless both reads complete with OKAY, ``LINE_PIXELS`` holds its reset value of 6,144 and ``STATUS.PIX_RESET`` is clear, because outputs that only a held reset keeps at zero prove nothing.

The target is a netlist or the RTL files of ``design.json``::

    scripts/reset_xcheck build/izola_rms/synth.v
    scripts/reset_xcheck build/izola_rms/final.v
    scripts/reset_xcheck rtl

A file under ``tests/cases/reset_xcheck_bad`` is given as a second argument and compiled as a second top module. ``cfg_reset_stuck.v`` forces the synchronized configuration reset ``cfg_reset_n`` high, so the configuration domain is never reset. On the synthesized netlist the check then failed with 1,450 unknown samples, the five AXI outputs from the fourth cycle of the reset on, and both register reads timed out. On the RTL it failed with 674 unknown samples.

Last runs:

============================================== ====== ==================================================================
target                                         result figures
============================================== ====== ==================================================================
``synth.v``                                    PASS   214 samples, none unknown, 7 s in all
RTL                                            PASS   214 samples, none unknown, 10 s in all
netlist written from the flow's ``9_cts.odb``  FAIL   ``scan_out[1]`` unknown in 195 samples, from 7 cycles after the release
``final.v`` of the first full pass             PASS   214 samples, none unknown, 9 s in all
============================================== ====== ==================================================================

Chain 1 of the ``9_cts.odb`` netlist ends on ``u_xtalk.column_gains[12]``. The row 0 fill that follows the pixel reset loads the gain cache from the gain table, which holds no data yet, so ``scan_out[1]`` shows an unloaded macro word in the functional mode. With both gain macros preloaded by a scratch edit, the same netlist passed. The flow's stitching now ends every chain on a flop with a reset that holds no SRAM data (``flow/izola_rms/chains.tcl``), and the final netlist passes.

Clock tree
----------

``scripts/clock_report.tcl`` reports the insertion delay and the skew of a database with a built clock tree. The database is named in ``CLOCK_DB``::

    CLOCK_DB=build/izola_rms/9_cts.odb openroad -no_init -exit scripts/clock_report.tcl

Each corner of ``flow/izola_rms/setup.tcl`` (slow 1.08 V 125 C, typical, fast 1.32 V -40 C, with the SRAM views of the kit) is timed in a session of its own, because a pin's arrival in OpenSTA is the worst over every corner loaded. A session reads the functional constraints, takes their derates off and propagates the clocks. When the clock nets are routed, parasitics are extracted with the RC that sign-off times at that corner (``flow/lib/rc.tcl``: the kit's ``IHP_rcx_patterns.rules``, the cut resistances of the technology LEF, and capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner), and before that they are estimated from placement with the same scales.

The sinks are every register clock pin, every ``A_CLK`` of the twelve SRAM macros included (``all_registers -clock_pins``, 4,790 pins). Each is traced from ``pix_clk`` or ``cfg_clk`` through buffers, inverters, delay cells and the ``CLK`` pin of clock gates, so the registers behind a gate count and the gate does not. A sink below an odd number of inverters is timed on its falling arrival. The insertion delay is the latest arrival at any sink, and the skew is the latest minus the earliest arrival over both clocks together, because ``cfg_clk``'s tree is built to ``pix_clk``'s insertion delay. The check fails at any corner where:

- the insertion delay is over 3.0 ns or the skew is over 0.6 ns (the specification's limits)
- a net of the clock network drives more than 8 pins, the fanout limit of the kit's Liberty, which means that no tree has been built (antenna diodes on a clock net are not counted, as in sign-off's fanout check, since they add capacitance and no load)
- the clock network loops, or a register clock pin is not reached from a clock port, or is reached by more than one clock

For each corner the script prints a table of sinks, earliest and latest arrival and skew for each clock and for both, and the latest and earliest sink. On the scratch tree below, its slow figures for ``pix_clk`` (4.197 to 4.816 ns) were the same as those of ``report_clock_latency`` in the same session.

Spare flops, whose clock pin is tied low on their cluster's tie net, are left out of the sinks and counted. A file under ``tests/cases/clock_report_bad`` named in ``CLOCK_EDIT`` edits the design before timing. ``spare_off_tie.tcl`` moves the clock pin of ``spare_00_dff_0`` off its tie net, and on the final base database of ``runs/19`` the check then fails at every corner with one register clock pin not reached from the clock ports. ``late_sram_clock.tcl`` puts three ``sg13g2_dlygate4sd3_1`` in front of the first line bank's ``A_CLK``. On the scratch tree that pin became the worst sink at 6.401 ns at the slow corner, 1.585 ns after the latest sink without the edit. The placed database ``build/izola_rms/7_detail_place.odb`` also failed at every corner, with ``no built tree, net pix_clk drives 2438 pins (23 nets over 8)``.

Last runs:

============================================= ======= ============== ========= ======
database                                      corner  insertion (ns) skew (ns) result
============================================= ======= ============== ========= ======
scratch tree, stock ``clock_tree_synthesis``  slow    4.816          3.965     FAIL
scratch tree, stock ``clock_tree_synthesis``  typical 3.381          2.823     FAIL
scratch tree, stock ``clock_tree_synthesis``  fast    2.582          2.193     FAIL
scratch tree, routed, extracted               slow    4.430          3.645     FAIL
scratch tree, routed, extracted               typical 2.888          2.378     FAIL
scratch tree, routed, extracted               fast    2.057          1.705     FAIL
flow's ``9_cts.odb``                          slow    3.291          1.151     FAIL
flow's ``9_cts.odb``                          typical 2.421          1.073     FAIL
flow's ``9_cts.odb``                          fast    1.899          0.979     FAIL
``final.odb`` of the first full pass          slow    2.766          0.613     FAIL
``final.odb`` of the first full pass          typical 1.852          0.428     FAIL
``final.odb`` of the first full pass          fast    1.337          0.369     FAIL
============================================= ======= ============== ========= ======

The scratch tree was built in ``build/checks`` from ``7_detail_place.odb`` with the kit's fanout of 8 and no trunk. Its ``cfg_clk`` tree is not built to ``pix_clk``'s delay (0.852 to 0.892 ns at the slow corner), so the skew over both clocks is large. The routed copy of it was routed in ``build/checks`` with two detailed-routing iterations only, to try the extraction, and its wiring was not checked. In the flow's ``9_cts.odb``, 450 register clock pins are reached by no clock. The gated clock of ``u_line_buffer.u_older_gate`` drives nothing, and the trunk of that branch is fed from a leaf of its own tree. Its figures therefore cover the 4,340 sinks that are reached, with parasitics estimated from placement. The final database of ``runs/10_first_full_pass.rst`` has every sink reached and was extracted. It fails on the slow corner's skew (13 ps over) and, at every corner, on one net below the cloned gate of tap 0 that drives 16 pins.

Scan shift
----------

``scripts/scan_shift`` shifts a pattern through every chain of a stitched netlist. It reads the flow's chain report, whose lines are ``chain order instance clock`` with the order counted from 0 at the ``scan_in`` end::

    scripts/scan_shift build/izola_rms/scan_chains.txt build/izola_rms/final.v

Before simulating, the report is held to the netlist. All 8 chains must be present, every entry must be a scan flop of the netlist (or a lockup latch, which adds no shift cycle), the orders of a chain must run from 0 without a gap, no flop of the netlist may be left off the chains, and a chain may change clocks only at a lockup latch. Spare flops (``spare_*``) are the exception. They must stand in no chain, and their count is printed.

The testbench holds ``scan_mode`` and ``scan_en`` high and both resets released, and clocks both clock ports together at the 40 ns shift period. Each chain gets its own pseudo-random pattern of 2L + 16 bits, where L is the longest chain. The check passes when, for every chain of length n, each bit applied at ``scan_in[c]`` appears at ``scan_out[c]`` exactly n cycles later, over the whole run. In 24 cycles after the longest chain has filled, every flop must also hold the bit that its position in the report implies, which finds a report whose order is wrong. A failing chain is reported with the delay, if any, at which its output matches one of the inputs, and with its first flop out of place.

Bad inputs are under ``tests/cases/scan_shift_bad``. The report cases are applied to a copy of the report, and the netlist case is a second top module:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - case
     - command
     - result on the scratch stitch
   * - ``swapped_order``
     - ``sed -E -f tests/cases/scan_shift_bad/swapped_order.sed REPORT > bad.txt``, then the check on ``bad.txt``
     - FAIL, chain 3 has 2 flops out of place, the first at position 10
   * - ``moved_flop``
     - ``awk -f tests/cases/scan_shift_bad/moved_flop.awk REPORT > bad.txt``, then the check on ``bad.txt``
     - FAIL, ``scan_out[5]`` and ``scan_out[6]`` both deliver after 656 cycles, against the reported 655 and 657
   * - ``broken_link``
     - ``scripts/scan_shift REPORT NETLIST tests/cases/scan_shift_bad/broken_link.v``
     - FAIL, chain 0 matches no input and 650 flops are out of place from position 6

   * - ``spare_in_chain``
     - ``awk -f tests/cases/scan_shift_bad/spare_in_chain.awk REPORT > bad.txt``, then the check on ``bad.txt``
     - FAIL, ``spare_00_dff_0`` stands in a chain (not yet run; result to be recorded with the first netlist that has spares)

``broken_link.v`` forces the scan input of ``u_pix_reset_sync.stage2_q`` (position 7). Icarus merges that port with the net of the flop before it, so the first flop out of place is at position 6.

Last runs:

============================================================= ====== =====================================================================
netlist and report                                            result figures
============================================================= ====== =====================================================================
scratch stitch of the scratch tree                            PASS   8 chains of 4,778 flops, 186 to 656 long, 1,328 cycles, about 60 s
netlist of the flow's ``9_cts.odb``, its ``scan_chains.txt``  FAIL   chains 0 to 3 broken, at positions 239, 166, 131 and 53
``final.v`` of the first full pass, its ``scan_chains.txt``   PASS   8 chains of 4,778 flops, 186 to 656 long, every bit in place
============================================================= ====== =====================================================================

The scratch stitch was made in ``build/checks`` by location, seven ``pix_clk`` chains and one ``cfg_clk`` chain. In the flow's netlist the first flop out of place in each broken chain is one of the 450 registers that no clock reaches (see the clock tree above), so the chains break there.

Floorplan, scan and spare rules
-------------------------------

``scripts/check_floorplan.tcl`` holds a placed or routed database to the floorplan of the specification: outline and margins, the macros' places and orientations, the output register column, and the scan chains, each traced from ``scan_in`` to ``scan_out``::

    CHECK_DB=build/izola_rms/final.odb openroad -no_init -exit scripts/check_floorplan.tcl

It also holds the spare cells to their plan (specification, Spare cells). Every standard cell that is no spare and no filler must lie within 250 um of a cluster centre (the mean of the cluster's cell centres), and a database without spares fails. Every spare flop must have its scan input, scan enable and clock on its own cluster's tie net, and every input of a free spare must be tied. A spare is free while its output reaches no other pin. Each rule prints one ``ok:`` or ``FAIL:`` line, and the last line is ``FLOORPLAN PASS`` or ``FLOORPLAN FAIL``.

``make check-floorplan-bad`` runs the check with each edit under ``tests/cases/floorplan_bad`` and fails unless every one gives a ``FAIL`` line. ``missing_cluster.tcl`` removes the cluster nearest the south-east corner and ``clocked_spare.tcl`` joins a spare flop's clock to ``pix_clk``.

``scripts/spares.tcl`` lists the spares of a routed database and finds free ones for an ECO::

    SPARE_DB=build/izola_rms/final.odb SPARE_TABLE=doc/spares.rst openroad -no_init -exit scripts/spares.tcl
    SPARE_DB=build/izola_rms/final.odb SPARE_KIND=mux2 SPARE_NEAR='pix_out_data[0]' openroad -no_init -exit scripts/spares.tcl
    SPARE_DB=build/izola_rms/final.odb SPARE_KIND=dff SPARE_NEAR=1000,300 SPARE_COUNT=5 openroad -no_init -exit scripts/spares.tcl

The first writes ``doc/spares.rst`` (``make final`` does it too), and the others print the nearest free spares of a kind to a net's pins or to a point, with their distances.

Clock wires of the ECO revision
-------------------------------

The ECO stage (``flow/stages/eco.tcl``) records every clock net's wire before its edits and after routing, and stops when any of them differs, because the tree is frozen. A wire is recorded as the set of its shapes: each segment at its layer's width, each via's boxes and each of the router's patch rectangles (``flow/lib/clock_wires.tcl``). The order of the wire's entries does not count, since the router writes some nets that it has read back in an order of its own with the same shapes: in run R of ``runs/23_a1_patch.rst`` it did so with the three leaf nets to which revision A1 appends its flops' branches, and a route of A1's database with no edit at all did the same.

``tests/cases/eco_clock_wires_bad.tcl`` is the bad case, run by hand on a routed database::

    CLOCK_DB=build/izola_rms_a1/base.odb openroad -no_init -exit tests/cases/eco_clock_wires_bad.tcl

It writes one leaf net's wire again with its paths in reverse order, which must not count as a change, and then with one end of a segment moved by 0.48 um, which must be found. On the base database of run R it printed ``PASS eco_clock_wires_bad``. The earlier comparison, entry by entry, stopped the ECO stage made from run R's A1 on the three leaf nets, whose shapes in the two DEF files were the same.
