Izola-RMS integration notes
===========================

``izola_rms`` is delivered to the owner of the logic die as a hard macro, in two revisions. Revision A1 has its pixel outputs on the south edge, under the output packer of the current floorplan, which selects it: the die is built with the views of A1. The ECO revision, made from A1, moves the same outputs to the east edge for the next stepping, in which the packer moves east, and meets the tighter pixel budgets of that floorplan. Both have the same cell name, ports, outline, power grid, clock tree and scan chains, so each fits the same place in the die. Release 1.4 hands off the two.

When the top-level owner approves the floorplan of the next stepping, all views of A1 are replaced by those of the ECO revision, which have the same file names (see Views). At the boundary only the output pins and the pixel budgets change. A1 is made in metal only from the base revision of release 1.3 (see Revision A1 below). That base revision is not handed off since release 1.4: its function and layout stay in the tree only as the frozen source of A1's cells and layers, and its views are not for the die.

Pins
----

The block is a 5:1 rectangle of 4,536.96 x 910.98 um, placed unflipped between the readout sequencer (north) and the output packer. Every signal pin is 0.2 um wide and reaches 0.72 um into the block from its edge. The table gives the centres of the pins along their edge, from the lower left corner of the die, as placed in the database.

======================================== ======== ======= ==================== =====================================================
pins                                     edge     layer   centres (um)         order
======================================== ======== ======= ==================== =====================================================
``pix_in_*``                             north    Metal2  x 1,884.96 to        west to east: ``valid``, ``sof``, ``sol``,
                                                          1,915.68, 0.96 pitch ``data[0]`` to ``data[29]``
``pix_out_*``, revision A1               south    Metal2  x 910.56 to 941.28,  west to east: ``valid``, ``sof``, ``sol``,
                                                          0.96 pitch           ``data[0]`` to ``data[29]``
``pix_out_*``, ECO revision              east     Metal3  y 395.22 to 516.18,  south to north, in the same order
                                                          3.78 pitch
clocks, resets, scan, AXI4-Lite          west     Metal3  y 409.50 to 517.86,  south to north, as listed below
                                                          0.84 pitch
======================================== ======== ======= ==================== =====================================================

The pixel inputs enter the north edge in the channel between line-bank slots 1 and 2, and the outputs of A1 leave the south edge in the channel between slots 0 and 1, inside the west third. The east-edge pins of the ECO revision are given one by one in the interface document. They lie in the middle of the channel between the bank rows, each on the row of its output register. The pixel inputs keep their north-edge places in both revisions.

The west-edge pins run from south to north in this order: ``s_axi_araddr[0]`` to ``[12]``, ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rdata[0]`` to ``[31]``, ``s_axi_rresp[0]`` and ``[1]``, ``s_axi_rvalid``, ``s_axi_rready``, ``scan_in[0]`` to ``[7]``, ``pix_rst_n``, ``pix_clk``, ``scan_en``, ``scan_mode``, ``cfg_clk``, ``cfg_rst_n``, ``scan_out[0]`` to ``[7]``, ``s_axi_awaddr[0]`` to ``[12]``, ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata[0]`` to ``[31]``, ``s_axi_wstrb[0]`` to ``[3]``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[0]`` and ``[1]``, ``s_axi_bvalid``, ``s_axi_bready``. The clock pins are therefore in the middle of the band, ``pix_clk`` at y 459.90 um and ``cfg_clk`` at y 462.42 um.

Power
-----

The supplies ``VDD`` and ``VSS`` are TopMetal1 stripes of the block, which run north to south over the core from y 22.46 to 888.52 um and are its supply pins. Each stripe is 4.0 um wide. The first ``VSS`` stripe lies at x 31.76 to 35.76 um and the first ``VDD`` stripe 10 um east of it. Each net repeats every 75.6 um, with 60 stripes per net (the last ``VDD`` stripe at x 4,502.16 to 4,506.16 um). The block uses no TopMetal2, which is left to the top. The top joins the stripes from its TopMetal2 grid with vias only, for example by a macro grid in OpenROAD with ``add_pdn_connect`` between TopMetal2 and TopMetal1.

The specification allows 3% static drop per rail from the supply of the die to any cell, and the drops of the top grid and of the block grid add. The share of the block is its own drop with the supply held at its TopMetal1 pins, at the power of the workload run, as the sign-off check ``ir`` measures it. The top grid may use the rest of the 3%. The figures below come from the sign-off runs of the clean run in ``runs/24_clean_signoff_a1.rst`` (worst static drop, ideal supplies at the 60 TopMetal1 pin shapes of each net).

========= ==================================== ====================================
rail      revision A1, own drop                ECO revision, own drop
========= ==================================== ====================================
``VDD``   0.66 mV (0.05%)                      0.66 mV (0.05%)
``VSS``   0.75 mV (0.06%)                      0.75 mV (0.06%)
========= ==================================== ====================================

Clocks
------

``pix_clk`` (118 MHz) and ``cfg_clk`` (``pix_clk`` divided by two) must come from one source, with ``cfg_clk`` rising with every second ``pix_clk`` edge, because the block times the paths between them as synchronous with one ``pix_clk`` period. The top balances the clock pins of the block against both neighbours from the insertion delays below. The specification bounds the insertion delay at 3.0 ns and the skew at 0.6 ns at every corner. Each figure covers every register and SRAM clock pin of both clocks, midway between early and late arrival, as the clock report of the project gives it on the final database of each revision. The ECO does not touch the clock tree, so the two revisions must agree within the extraction. The figures come from ``scripts/clock_report.tcl`` on the final databases of the clean run in ``runs/24_clean_signoff_a1.rst``, with the parasitics that sign-off times at each corner (maximum RC at slow, minimum RC at fast).

=========== ==================================== ====================================
corner      revision A1, insertion and skew      ECO revision, insertion and skew
=========== ==================================== ====================================
slow        2.632 ns, 0.410 ns                   2.632 ns, 0.411 ns
typical     1.679 ns, 0.254 ns                   1.680 ns, 0.254 ns
fast        1.151 ns, 0.166 ns                   1.151 ns, 0.166 ns
=========== ==================================== ====================================

Port budgets
------------

The budgets count from the mean clock arrival at the registers of the block, as its sign-off times them, and the top must leave the block at least these windows. Every minimum input and output delay is 0 ns. Each port is timed with an ``sg13g2_buf_2`` driver, the clock ports included, and a 20 fF load.

========================================= ============ ============== ============== ================
ports                                     clock        revision A1    ECO revision   delay
========================================= ============ ============== ============== ================
``pix_in_*``                              ``pix_clk``  3.8 ns         4.4 ns         input
``pix_out_*``                             ``pix_clk``  3.8 ns         4.6 ns         output
``s_axi_*``                               ``cfg_clk``  7.5 ns         7.5 ns         input and output
``scan_en``, ``scan_in*``, ``scan_out*``  ``pix_clk``  1.7 ns         1.7 ns         input and output
========================================= ============ ============== ============== ================

``pix_in_*`` ports go straight into registers, and ``pix_out_*`` ports come straight from registers through their port buffers. ``pix_rst_n`` and ``cfg_rst_n`` have a bound of 4.0 ns from the port to the first synchronizer stage in place of a clocked budget. In scan shift every port is timed at 8.0 ns against the 40 ns shift clock.

Resets and test
---------------

``pix_rst_n`` and ``cfg_rst_n`` are active low and may change at any time, since the block synchronizes both edges of each to its own clock. Each must be held low for at least three cycles of its own clock with the clock running, and the domain enters and leaves reset two edges after the input changes. At power-up both must be held low together for at least three ``cfg_clk`` cycles, since the registers that copy the other domain's state have no reset of their own. Afterwards either domain may be reset alone, with the outcomes given in the specification (Resets).

In test, ``scan_mode`` bypasses the two reset synchronizers, and the reset ports then drive the resets of the domains directly. ``scan_en`` enables shift on eight chains at 25 MHz on both clock ports and holds every SRAM disabled. Both are held at 0 in functional operation. No chain changes clock, so none has a lockup latch.

====== ================================= ============ ==========
chain  ports                             clock        scan flops
====== ================================= ============ ==========
0 to 6 ``scan_in[n]`` to ``scan_out[n]`` ``pix_clk``  656 each
7      ``scan_in[7]`` to ``scan_out[7]`` ``cfg_clk``  186
====== ================================= ============ ==========

The chains hold all 4,778 functional flops and are the same in both revisions. The spare flops, one in each spare-cell cluster, stand in no chain, because their clock, scan and reset pins are tied low (specification, Spare cells). In A1 three of them are clocked and reset as registers, but their scan pins stay tied, so they stand in no chain either. The flow writes the chain and position of every flop to ``scan_chains.txt`` in the build folder of the base revision.

Revision A1
-----------

A1 changes only wiring on the base revision's layers. Every cell, filler and diode, the spare cells among them, stays where the base put it, and the new logic is built from 13 spare cells of three clusters (``flow/izola_rms/a1_patch.txt``). The same wiring change takes the six registers that copy the other clock domain's state off the reset trees (specification, Resets): their reset pins move to tie-high nets. Figures are those of run S (``runs/23_a1_patch.rst``), which the clean run of ``runs/24_clean_signoff_a1.rst`` repeated. For the top:

- The LEF abstract is equal to the base's (``make check-lef-a1`` compares the two files: PASS on run S), so the block's place, pins, blockages and supply stripes are unchanged.
- The gate netlist changes. The used spares join the logic, three spare flops become registers (``error_event_q[5]``, ``error_hold_q[5]`` and ``errors_q[5]``), and six registers lose their reset. The top must take A1's netlist and timing views in place of the base's, under the same file names in ``build/izola_rms_a1/views/``.
- The masks of Metal1, Via1, Metal2, Via2 and Metal3 change, and every layer from Via3 up is that of the base (``scripts/mask_compare.py`` on the two GDS writes ``build/izola_rms_a1/reports/masks.txt``).
- The clock insertion delay and skew are those of the base at the slow and fast corners (2.632 / 0.410 ns and 1.151 / 0.166 ns, flow extraction with sign-off's RC); the largest single sink shift is 18.6 ps at the slow corner. The port budgets are unchanged.
- The three new flops stay out of the scan chains, so the chains, ``scan_chains.txt`` and the scan test of the top are those of the base.

Left to the top
---------------

The GDS of the block has filler cells but no metal or active fill, and the sign-off of the block did not check density. The top must fill the area of the block together with the rest of the die and check density over it. The kit's density deck (``density.drc``, run outside sign-off on the base revision's ``final.gds`` of the clean build of ``17ec23e``, ``runs/16_clean_signoff.rst``) gives the block's own densities over its outline, every one of them under the minimum and none over a maximum:

========== ============ ========= =========================================================
layer      block alone  minimum   800 x 800 um windows under the local minimum of 25%
========== ============ ========= =========================================================
Activ      31.1%        35%       (no local rule)
GatPoly    24.3%        15%       (passes)
Metal1     25.3%        35%       12, lowest 20.7%
Metal2     17.9%        35%       22, lowest 14.0%
Metal3     20.5%        35%       20, lowest 14.9%
Metal4     20.7%        35%       20, lowest 15.5%
Metal5     11.5%        35%       22, lowest 7.7%
TopMetal1  10.1%        25%       (no local rule)
TopMetal2  0%           25%       (no local rule; the top's layer)
========== ============ ========= =========================================================

The deck was not run on a later layout, so these figures are of that base layout of release 1.1. The layouts of A1 and of the ECO revision differ from it in routing, in the spare clusters and diodes of later releases, in A1's patch and in the ECO's output paths.

The abstract carries no antenna values, so a net that the top routes to a pin of the block can break the antenna rule in the GDS while the antenna check of the top passes. The top must place an ``sg13g2_antennanp`` beside each input pin of the block and beside each gate that an output of the block drives, before global routing. Its GDS must be checked with an antenna deck that does not count a diode joined only through a higher metal. Such a deck (the kit's ``antenna.drc`` with a diode or driver counted only from the layer at which it joins the gate's net, ``scripts/strict_antenna``) was run outside sign-off on the ``final.gds`` of A1 and of the ECO revision of the clean run in ``runs/24_clean_signoff_a1.rst``: no gate of either revision is over 200, and the three highest nets are the same on both, 182.04 and 179.34 (the ``A1`` inputs of two capture multiplexers of line bank 4, Metal2) and 179.11 (the ``SCE`` input of ``bn_data[9]``, Metal3). The flow puts a diode beside each gate pin that this reading puts at 180 or more after routing, so a gate of the block can stand between 180 and 200 there. It lists 207 gates on 60 nets from a ratio of 150 on each; whether a net of a pin of the block is among them was not read. Earlier builds, before those diodes, had nets over 200 in this reading (243.8 on an address input of line bank ``u_bank_a3`` in ``runs/16_clean_signoff.rst``, 201.83 on a scan input in release 1.2, ``runs/19_clean_signoff.rst``).

The top also builds the TopMetal2 grid over the block and joins it to the TopMetal1 stripes, balances ``pix_clk`` and ``cfg_clk`` against the insertion delay of the block, and holds ``scan_en`` and ``scan_mode`` low outside test.

Views
-----

``make views`` builds the views of every revision, ``make views-a1`` those of A1, ``make views-eco`` those of the ECO revision and ``make views-base`` those of the base revision. Each set is written from the routed database of its revision (``final.odb`` and ``final.gds``) into a ``views`` folder beside it, and is rebuilt when the content of the database, the constraints or the view scripts changes. A view that cannot be built or fails its check stops the target. No view is committed.

============================================ ======================================================= ==================
view                                         revision A1, in ``build/izola_rms_a1/views/``           target
============================================ ======================================================= ==================
layout                                       ``izola_rms.gds``                                       ``views-a1``
abstract                                     ``izola_rms.lef``                                       ``views-a1``
gate netlist with supply ports               ``izola_rms.v``                                         ``views-a1``
parasitics at slow, typical and fast         ``izola_rms.slow.spef``, ``izola_rms.typ.spef``,        ``views-a1``
                                             ``izola_rms.fast.spef``
timing models at slow, typical and fast      ``izola_rms.slow.lib``, ``izola_rms.typ.lib``,          ``views-a1``
                                             ``izola_rms.fast.lib``
constraints, functional mode                 ``izola_rms.func.sdc``                                  ``views-a1``
constraints, scan shift                      ``izola_rms.shift.sdc``                                 ``views-a1``
============================================ ======================================================= ==================

The ECO revision has the same views under the same names in ``build/izola_rms_eco/views/``, built by ``views-eco``, except that its functional constraints are ``izola_rms.func_eco.sdc``.

The corners are the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners of the kit, with the SRAM views at 125 C, 25 C and -55 C. The parasitics of each corner are those that sign-off times there. One extraction with the platform's OpenRCX rules, which describe the nominal corner, gives every cut layer the resistance of the technology LEF (20 ohms a cut from Via1 to Via4). The slow SPEF then scales every capacitance by 1.12 (maximum RC) and the fast SPEF by 0.88 (minimum RC), and resistance is not scaled. The flow uses the same extraction for its final timing and the same scales in its estimates before routing (``flow/lib/rc.tcl``).

The constraints are those of the mode, read on the routed database with the slow and fast parasitics and written out again, so they contain numbers only and source no other file. Each port budget is written with the clock pin of the register nearest the mean clock arrival as its ``-reference_pin``, which holds at every corner. The clocks are propagated, and the 5% derates, the case analysis of the mode and the drivers and loads of the block sign-off are kept. The build reads each file back alone on the database and fails on a warning, or when the file written again differs.

Each timing model is written from the functional constraints in a session that loads one corner only, because with several corners loaded OpenSTA gives the fast model the clock-to-output of the slow corner. The driving cells of the two clock ports are left out of the constraints of the models, since a model would count them into every arc and the top adds its own drivers. The models contain the clock insertion delay of the block and its 5% derates. The build compares the largest clock-to-output of the slow and fast models and fails when the fast one is not under 0.75 of the slow one. Scan shift has constraints but no model.

The abstract blocks every layer from Metal1 to TopMetal1 over the shapes of the block and leaves TopMetal2 open. Its pins are the signal pins on Metal2 and Metal3 and the supply pins on TopMetal1. The netlist has the supply ports ``VDD`` and ``VSS`` and leaves out the filler cells.
