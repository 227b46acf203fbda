Design review
=============

The block plan was read against the requirements before design work started, by working concrete cases through it: ordinary operation, limits, errors and mode changes, and the budgets of area, pins, timing, clock and power. Each finding below names the failing case, its severity, the fix now in the specification (or the reason for none), and the bench run, check or run record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At 6,144 pixels a binned row has 2,048 pixels. One beat after every third input beat gives 682 beats (2,046 pixels), so the last two pixels have no beat. At 48 pixels one pixel is left over.
     - serious
     - ``ceil(LINE_PIXELS/9)`` beats per binned row. One more beat leaves after the row's last input beat with the remaining pixels in its low lanes and zeros above.
     - bench runs ``test=bn_full`` (683 beats a row) and ``test=bn_small`` (48 pixels, 6 beats a row), both against the model's beats
   * - R2
     - At x = 1, y = 4 the wanted R lies neither in row 4 nor in column 1. With two directions no candidate exists, and with four a vertical choice kept by hysteresis at a position whose column has no R has no candidate.
     - serious
     - A fixed table of usable directions for each of the 36 tile positions, computed from the rule (see R11 for the rule). An unusable direction scores 4095, so neither the argmin nor the hysteresis can choose it. Where no built direction is usable, the mean of the four diagonal neighbours of the wanted colour.
     - bench run ``test=rm_edges`` against the model; ``model/check_model.py`` lists the usable table and the fallback positions
   * - R3
     - On a full-width row the write of word 511 (half A) and the prefetch of word 512 (half B) fall in the same pair. One enable per slot drops one of them and corrupts six columns for five rows.
     - serious
     - Each access selects its bank from bit 9 of its own word address, and a bank is enabled only in its own access cycles.
     - bench runs ``test=rm_full``, ``test=bn_full`` and ``test=workload`` (6,144-pixel rows in both modes)
   * - R4
     - ``pixels_per_cycle`` over a whole 12-row frame counts blanking and the three rows that remosaic does not emit, which gives 2.22, and 2.954 even for an endless frame.
     - serious
     - The figure counts the emitted rows only, each from its first output beat to its last, with back-to-back input beats.
     - bench run ``test=workload`` prints ``FIGURE pixels_per_cycle``
   * - R5
     - After reset the row 0 set is filled from uninitialized macros, then software loads gains and enables, and nothing refills before the first ``sof``. The same happens after a gain write in vertical blanking and after an early ``sof``.
     - serious
     - The row 0 set is filled after every register or gain write while the pixel domain waits, and after every frame. A ``sof`` before the fill ends or at another row than ``FRAME_ROWS`` starts a dropped, flagged frame.
     - bench run ``test=gain_seq``
   * - R6
     - ``pix_rst_n`` falling 0.3 ns before the clock edge of a gain write changes ``A_MEN`` and ``A_ADDR`` inside their setup and hold window, and the pixel reset state enters ``cfg_clk`` flops unsynchronized.
     - minor
     - Registers that drive SRAM inputs are reset synchronously. Each domain's reset state reaches the other through a two-stage synchronizer.
     - sign-off check ``crossings``; bench runs ``test=pix_reset`` and ``test=cfg_reset``
   * - R7
     - Early SRAM clocks of 0.4 ns plus 0.27 ns of gated-branch imbalance give 0.67 ns of skew, over the 0.6 ns limit.
     - serious
     - No deliberate SRAM clock offset. SRAM clock pins are balanced with their capture registers, and the macros' input hold is met with delay cells. Skew is split into 0.35 ns of spread, 0.1 ns of matching between the clocks and 0.15 ns of reserve.
     - ``scripts/clock_report.tcl`` over every sink of both clocks at every corner. On the routed, extracted database of ``runs/10_first_full_pass.rst`` the skew is 0.613 ns at the slow corner (13 ps over), 0.428 ns typical and 0.369 ns fast. The script passed in ``runs/16_clean_signoff.rst`` with 0.387 ns at the slow corner on the base revision and 0.394 ns on the ECO revision
   * - R8
     - With the gain macros at the west end of the bank rows, the rows are 4,522 um long in a core about 4,547 um wide, and a 0.50 mm2 netlist makes slot 4 overhang the core by 6 um.
     - serious
     - The rows start at the west core edge and hold only the line banks. The gain macros stand in the channel's west end, 50 um clear of slot 0's pin edges. Rotating them was not taken, because it turns their Metal4 supply pins parallel to the Metal5 straps.
     - ``scripts/check_floorplan.tcl`` on the placed database
   * - R9
     - Buffers every 200 um over about 4.7 mm from the west-edge pin give about 3.05 ns of trunk and 3.8 ns of insertion delay at the slow corner.
     - serious
     - A placed ``sg13g2_buf_16`` trunk on Metal5 at double width and spacing about every 500 um, with the tree builder below its taps only, for about 2.6 ns in all.
     - ``scripts/clock_report.tcl`` at every corner. On the routed, extracted database of ``runs/10_first_full_pass.rst`` the insertion delay is 2.766 ns at the slow corner, 1.852 ns typical and 1.337 ns fast. The script passed in ``runs/16_clean_signoff.rst`` with 2.557 ns at the slow corner on both revisions
   * - R10
     - About 2,300 tie cells, 800 macro hold buffers, 700 clock buffers and 200 port buffers appear only in the flow, so 32,000 synthesized cells place as about 36,000.
     - serious
     - ``NUM_DIRECTIONS`` is chosen against the predicted placed count (about 28,000 synthesized cells) and checked at the first placement.
     - run record of the first synthesis and placement in ``runs/``
   * - R11
     - With a direction usable only when the wanted colour lies on both sides of the pixel inside the window, only the four positions (1,1), (4,1), (1,4) and (4,4) of a tile have a choice, and the left neighbour of each can only have chosen vertical, which is unusable there. Hysteresis and the three-pixel chain then change no output pixel for any ``NUM_DIRECTIONS``.
     - serious
     - A direction is usable when the wanted colour lies on at least one side inside the window, and a one-sided candidate takes that pixel alone. Every position then has a choice from four directions on, and the left choice can be kept at all 36 positions.
     - ``model/check_model.py`` counts the positions where hysteresis can act; bench runs ``test=rm_edges`` and ``test=rm_small`` against the model
   * - R12
     - A trunk tapped along its length from the west-edge pin, with a repeater about every 500 um and 1.9 ns of delay, clocks a sink at the first tap at about 0.85 ns and one at the east end at about 2.55 ns, so the skew is 1.7 ns against the 0.6 ns limit. Delay padding at the western taps would not track the trunk's wire delay at both corners.
     - serious
     - Repeaters carry the clock to the middle of the channel only, and a balanced binary trunk from there reaches all eight taps with equal wire length and repeater count. Clock gates stand one trunk level down, wide gates are cloned for each tap, and each branch and SRAM clock pin is padded with ``sg13g2_buf_4`` stages to the latest branch's mean, which covers only the leaf trees' differences (0.5 ns at most). The first tree had one gate over the whole channel driving a trunk of its own, and its 450 registers came 1.2 ns after the rest.
     - ``scripts/clock_report.tcl`` over every sink of both clocks at both corners; run record ``runs/09_balanced_tree.rst``
   * - R13
     - A gain write is entering the gain macro's input registers when ``pix_rst_n`` falls just before a ``pix_clk`` edge. Those registers reset synchronously, but their reset term and the asynchronously cleared flops that feed them change inside the setup window, so enable and write can be captured as 1 while some address bits are captured as 0, and another gain word is overwritten. In the same way ``cfg_rst_n`` can fall as a frame takes its configuration snapshot, and a partly cleared ``LINE_PIXELS`` is taken, because the registers clear at once and ``pix_clk`` learns of the reset two edges later. Zero-delay simulation shows neither, and static timing does not check an asynchronous assertion.
     - serious
     - Each reset input is synchronized on both edges by a two-stage ``izola_reset_sync`` without asynchronous clear, so its domain enters and leaves reset at the second rising edge of its own clock after the input changes, and every register changes on a clock edge. ``scan_mode`` still bypasses the synchronizers. The input must be held low for three cycles of its clock. The paths from the synchronizers are timed with recovery and removal checks. A gain-table access that has reached the macro when the pixel domain enters reset keeps its acknowledge and is answered OKAY, and one that has not is answered SLVERR and never issued after the reset. This replaces the asynchronous assertion of R6.
     - bench runs ``test=pix_reset`` and ``test=cfg_reset`` (bench checks added with this change); sign-off checks ``crossings`` and ``slack`` (recovery and removal) on the routed database of ``runs/10_first_full_pass.rst``: ``crossings`` passed, and ``slack`` lists no recovery or removal miss
   * - R14
     - With a complete row 0 set in the cache, the host writes one gain (for zone row 5), which starts a row 0 fill of at least nine cycles. ``pix_in_sof`` arrives five cycles later, before the fill ends, and the whole frame is dropped although the cached gains were valid. The input cannot be stalled, and the host has no stated way to hold off ``pix_in_sof``.
     - serious
     - The block records whether a complete row 0 set has been read into the cache since the last frame end, abandoned frame or pixel reset. Once one has, a ``pix_in_sof`` cancels the fill in progress and any fill pending behind it, and the frame starts with the cache as it stands. A fill writes the six gains of a zone into the cache in one cycle, and the specification gives which zone columns a cancelled fill has written. A fill takes its whole snapshot, the zone column of pixel 0 included, in the cycle in which it starts. A ``pix_in_sof`` before a complete set is cached still drops the frame, as in R5.
     - bench run ``test=gain_seq`` (bench checks added with this change); frame-control examples of ``model/check_model.py``

ECO plan
--------

The ECO revision's plan (the specification's output register places and its ECO section, with the interface's east-edge pin order) was read against the requirements alone in the same way, by working cases through it: budgets at both corners, hold at the fast corner, the counts against the 3% limit, the frozen clock tree, routing room at the east end and the pin order.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The ECO budgets count from the mean clock arrival, but the plan did not say how the constraints apply it at each corner. Without any clock latency, setup would read 3.62 - 2.6 - 0.13 - 2.18 = -1.29 ns, and with one slow-corner figure at both corners fast hold would fail by about 0.45 ns on every output.
     - minor
     - No fault in the constraints: ``at_mean_arrival`` gives each port delay a ``-reference_pin`` on the register nearest the mean at every corner, so setup counts from its slow arrival and hold from its fast one. On the routed base the reference arrives at 2.453 ns slow and 1.040 ns fast (mean 2.338 and 1.093 ns). The specification now states the reference and these figures.
     - ``flow/stages/eco.tcl`` on the routed base (outputs 2.000 ns of setup slack at 4.6 ns, inputs 2.209 ns at 4.4 ns) and ``func_eco`` timing of the routed ECO revision (hold 0.464 ns on the outputs, 0.207 ns on the inputs), all extracted; run record ``runs/11_output_registers.rst``
   * - E2
     - Removing the fill before the edits and placing it again after routing would put every filler (tens of thousands) into the added-or-moved count, far over the 3% limit of about 960 cells.
     - note
     - No fault in the count: sign-off's ``frozen`` leaves fillers out. A trial with all 132,298 fillers removed and 132,346 placed again read the same ``cells_added`` 165, ``cells_moved`` 33 and ``placed_cells`` 31,656 as without fill. The specification now says filler cells, and the script prints them on a line of their own.
     - ``signoff run --only frozen,placement`` on the filled trial databases; ``eco: fillers removed 132344, placed 132295`` on the routed base
   * - E3
     - The input budget was not worked. The input delay rises by 0.6 ns, the edits allow no input change, and a base input path with less than about 0.9 to 1.5 ns of slack would fail in ``func_eco`` with no remedy. The minimum input delay for hold was not given.
     - minor
     - Worked from the routed base: the worst ``pix_in_*`` setup slack is 2.811 ns at 3.8 ns, so 2.211 ns at 4.4 ns, with the clock term inside it. Minimum input and output delays are 0 ns, and input hold slack is 0.209 ns. An input that missed could take a larger port buffer, counted as resized, but none needs one.
     - ``func`` and ``func_eco`` timing of the routed base, extracted; ``flow/stages/eco.tcl`` on the routed base (inputs 2.210 ns at 4.4 ns)
   * - E4
     - The clock variation of 0.1 x 2.6 = 0.26 ns covers derate only and leaves out each register's own offset from the mean arrival, which the skew limit allows up to 0.6 ns. The figure has no source.
     - minor
     - The clock term is now measured as the register's late arrival less the reference register's, both with 5% derate. On the routed base the 33 output registers arrive 0.173 ns before to 0.005 ns after the reference at the slow corner and up to 0.075 ns before it at the fast corner. The expected output margin becomes 1.43 ns.
     - ``func_eco`` timing of the routed base and of the ECO revision, extracted
   * - E5
     - Each register drives the first 500 um itself. An X1 flop at about 1.8 ns/mm would take about 0.9 ns there and give the first repeater a 2.5 to 3 ns transition (estimate), over the slew limit.
     - none
     - No change to the edits. The base revision's repair left every output register an ``sg13g2_sdfrbpq_2``. In the routed ECO revision the first repeater sees at most 0.351 ns of slew at the slow corner (limit 2.5 ns), and clock to first repeater takes 0.52 ns on ``pix_out_data[29]``.
     - ``func_eco`` timing of the routed ECO revision, extracted; sign-off check ``electrical`` on the ECO revision, passed in ``runs/15_eco_routing.rst``, ``runs/16_clean_signoff.rst`` and the clean run of ``runs/22_trunk_space.rst`` (``SIGNOFF PASS izola_rms_eco: 30 passed``)
   * - E6
     - The disturbed count left out removed cells and any diodes that antenna repair adds, and gave no bound on them.
     - minor
     - A disturbed cell is added, resized, moved or removed, antenna diodes included, and the script stops above 3% of the base's standard cells. Antenna repair runs up to three rounds, as in the base, and its diodes count as added. Sign-off leaves removed diodes out of its counts, and its goal now holds the sum of all four kinds. The routed base gave 165 added, 33 moved, 65 removed (32 of them diodes), 263 in all, 0.83%.
     - ``flow/stages/eco.tcl`` line ``eco: routed: ...``; sign-off ``frozen`` on the ECO revision (165 added, 33 moved, 33 removed, ``eco_disturbed_pct`` 0.73); a trial with the repeaters 20 um apart stopped at 13.79%
   * - E7
     - Rerouting could take up clock wires beside the new nets, and the plan defined no check of the clock wires or of insertion delay and skew after the ECO.
     - serious
     - Confirmed on the routed base: the detailed router took up all 233 trunk and balance nets (non-default rule), moved 17 of them, and shifted sinks by up to 0.163 ns (skew 0.355 to 0.438 ns slow). With the rule off it kept their shapes but wrote 194 of them back at the default width. The script first took the rule off while the router ran and put each net's own wire and rule back afterwards, but new routes then kept only the default spacing from the restored wide trunk, and the ECO sign-off of ``runs/14_release_run.rst`` failed on nine Metal5 spaces. While the router runs the held nets are now taken off their pins and wires, and obstructions of their exact shapes from Metal3 up stand in for them. The script stops on any clock wire that differs from the base, and when the latest arrival or the skew over both clocks moves more than 10 ps at either corner. Once the flow extracted with sign-off's RC (``runs/18``, ``runs/19``), the slow skew moved +12.0 ps with every clock wire unchanged: the base's output wires, which the ECO takes up, had coupled up to 13.7 fF into branch nets of the tree. The branch nets (clock nets that drive only clock buffers and gates) now route at twice the spacing on Metal4 and Metal5 (rule ``clock_branch``) and are held through the ECO's routing like the trunk; the largest coupling that a clock net loses fell to 3.6 fF (``runs/20``).
     - ``flow/stages/eco.tcl`` on the routed base: clock wires changed 0, insertion and skew within 1 ps at both corners; sign-off ``frozen`` (``clock_tree``). With the branch rule, the runs of ``runs/21_clean_signoff.rst`` and the clean run of ``runs/22_trunk_space.rst`` (``SIGNOFF PASS izola_rms_eco: 30 passed``, ``frozen`` ``clock_tree`` 0 changes): clock wires changed 0, insertion +0.0 ps and skew +0.0 ps at both corners (``make check-clock-frozen-eco``)
   * - E8
     - An output register's net may also feed the next flop's scan input. If the repeaters took every load of that net, the scan chain would pass through 2.6 mm of repeaters and the port buffer.
     - note
     - The script already moved only the port buffer's input behind the repeater chain. The specification now says so: the register's net keeps its other loads (the scan input of the next flop on every output in the routed base).
     - every register net of the routed ECO revision holds the first repeater and one scan input; sign-off check ``equiv`` against the base revision's final netlist and ``scripts/scan_shift`` on the ECO netlist, both passed in ``runs/16_clean_signoff.rst`` and in the clean run of ``runs/22_trunk_space.rst`` (``SIGNOFF PASS izola_rms_eco: 30 passed`` and ``PASS scan_shift: 8 chains, 4778 flops, lengths 186 to 656, every bit in place``)
   * - E9
     - The east-edge pin order is an assumption, since the top-level owner has not approved the next stepping's floorplan, and the plan gave no fallback for another order.
     - minor
     - The interface document marks the order as the packer's current one, to be confirmed with that floorplan. Another order changes only the ECO script's pin list: the port buffer and repeaters follow the pin's row and the register's net turns to it at the register end, with the same counts.
     - ``doc/interface.rst``, east edge
   * - E10
     - The pins at y 395.22 um and up lie on a 0.42 um Metal3 grid, but the plan did not name the track definition that the flow uses.
     - note
     - The floorplan's ``make_tracks`` sets Metal1 to Metal5 at 0.48 um in x and 0.42 um in y from the die origin, and Metal3 is horizontal, so every pin centre lies on a track (395.22 um is track 941). Both documents now say so.
     - ``flow/izola_rms/floorplan.tcl``; sign-off checks ``routing`` and ``lvs`` on the ECO revision, passed in ``runs/15_eco_routing.rst``, ``runs/16_clean_signoff.rst`` and the clean run of ``runs/22_trunk_space.rst`` (``SIGNOFF PASS izola_rms_eco: 30 passed``). In ``runs/14_release_run.rst`` ``lvs`` passed and ``routing`` failed on the nine Metal5 spaces of E7
   * - E11
     - The plan gave neither the channel's extent nor the bank halo, nor the routing demand at a cut east of slot 2, where the capture wires of slots 3 and 4 share the tracks.
     - note
     - Measured on the routed base: the channel spans y 214.02 to 696.96 um, the capture bands (2 um halo, 40 um band) reach 256.02 and 654.96 um, and the output region (389.34 to 521.64 um) clears both by 133 um. A line 6 um east of slot 2 is crossed by 196 nets, five of them clock nets, against 1,149 Metal3 tracks.
     - the ECO revision on the routed base: no router violation, five nets taken up beside the 231 rerouted ones
   * - E12
     - The port buffers' target x was not given, x 1,896.96 um could be the register column or the bank edge, and 0.65% implies about 30,500 placed cells without saying whether fillers and diodes count.
     - note
     - The specification now gives the port buffers' east side at x 4,516.80 um and x 1,896.96 um as the registers' west edge. The routed base has 31,694 standard cells, 309 of them antenna diodes, besides 132,344 fillers and 12 macros.
     - ``flow/stages/eco.tcl`` on the routed base
   * - E13
     - Nothing limited how far the legalizer could move a repeater or port buffer from its target with every other cell locked.
     - minor
     - The script stops when a new or moved cell lands more than 20 um from its place. On the routed base the largest move was 0.16 um. A trial with a placement blockage over the east end of the output rows stopped at 83.16 um.
     - ``flow/stages/eco.tcl`` line ``eco: legalization moved ...``

Revision A1
-----------

Revision A1 adds ``ERRORS.SOF_DISABLED`` and ``INFO.METAL_REV`` as a metal-only change. The cases below were worked through the specification's frame control and the interface's register rules for it before the bench checks were written. The bench takes ``METAL_REV`` from ``INFO`` at the start of every run and expects ``SOF_DISABLED`` to stay 0 where ``METAL_REV`` reads 0. The same runs therefore cover revision A1 under ``signoff/izola_rms_a1.toml`` and the base revision under ``signoff/izola_rms.toml``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - In the base revision a ``pix_in_sof`` with ``ENABLE`` clear in the snapshot is ignored without a flag, ``FRAME_COUNT`` does not count it and ``STATUS`` does not show it. Software that enables the block after the readout sequencer has started streaming cannot tell a frame that the block ignored from one that was never sent, nor which revision it runs on.
     - serious
     - Revision A1 sets ``SOF_DISABLED`` on such a ``pix_in_sof`` in the wait state, and in the fill or drop state once a row 0 set is cached. ``INFO.METAL_REV`` reads 1 in A1 and 0 in the base revision, whose ``ERRORS`` bit 5 reads 0 and ignores writes.
     - bench run ``test=errors`` (sofs in the wait state, in the fill that a register write starts, in the drop state after an abandoned frame and after an early sof); ``test=cfg_reset`` (the frame after a configuration reset); ``test=axi`` (``INFO``, and ones written to ``ERRORS``)
   * - M2
     - A ``pix_in_sof`` with ``ENABLE`` clear before a row 0 set is cached, in the first fill after a pixel reset, meets the rule for ``SOF_EARLY`` and the one for ``SOF_DISABLED``.
     - note
     - It sets ``SOF_EARLY`` and ``FRAME_DROPPED`` as before and not ``SOF_DISABLED``, because software already sees it. ``SOF_DISABLED`` then means exactly that a frame would have started there but ``ENABLE`` was clear.
     - bench run ``test=errors`` (sof 3 cycles after the pixel domain leaves reset)
   * - M3
     - A ``pix_in_sof`` with ``ENABLE`` clear 20 cycles after a beat would abandon a frame for short blanking, but no frame starts.
     - note
     - ``SOF_DISABLED`` is the only flag that it sets, and the blanking is not checked.
     - bench run ``test=errors`` (two sofs in the wait state, the second 20 cycles behind a beat)
   * - M4
     - A ``CTRL`` write sets or clears ``ENABLE`` a few cycles before or after a ``pix_in_sof``. Whether the frame starts or the flag is set depends on which snapshot the ``pix_in_sof`` sees.
     - minor
     - The specification derives the edge from the fill timing. With no fill in progress and no frame active, a ``pix_in_sof`` sampled two or more edges after the edge at which ``s_axi_bvalid`` rises sees the new ``ENABLE``, and one sampled earlier the old.
     - bench run ``test=errors`` (sofs from one edge before to three edges after ``s_axi_bvalid`` rises, for both directions, with the frame's output, ``FRAME_COUNT`` and ``ERRORS`` checked)
   * - M5
     - The flag is raised at the ``cfg_clk`` edge at which a write of 1 clears it.
     - minor
     - The interface gives the edges. A flag is set at the first rising ``cfg_clk`` edge from two ``pix_clk`` edges after its beat, a write takes effect where its ``s_axi_bvalid`` rises, and a flag set at that edge stays set, as for the other flags.
     - bench run ``test=errors`` (sofs sampled from four edges before to one edge after ``s_axi_bvalid`` rises)
   * - M6
     - A pixel reset or a configuration reset meets a flag that the pixel domain has raised but ``ERRORS`` has not yet recorded.
     - minor
     - A pixel reset keeps ``ERRORS`` and loses a flag whose ``cfg_clk`` edge comes after the edge at which the pixel domain enters reset. A configuration reset clears ``ERRORS``, and a flag whose edge falls while it lasts is lost.
     - bench run ``test=errors`` (the pixel domain entering reset one to three edges after the sof, on both ``cfg_clk`` phases, and a sof inside a configuration reset, with ``ERRORS`` read in the first cycle after it)
