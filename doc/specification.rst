Izola-RMS specification
=======================

Izola-RMS is the front end of the logic die of a stacked 108 MP image sensor with a 3x3 nona colour filter array. It corrects the crosstalk of every raw pixel and then either bins each 3x3 cell to one pixel or remosaics the frame to a full-resolution Bayer pattern. The die carries two instances, each handling one half-row of up to 6,144 pixels. The block is one flat IHP SG13G2 macro named ``izola_rms`` (RTL top, flow and sign-off level), clocked at 118 MHz, with twelve SRAM macros and about 32,000 placed cells.

Pixel stream
------------

A beat carries three 10-bit pixels of one row, the leftmost in bits 9:0. The stream has no ready signal, so every beat is taken. ``pix_in_valid`` may be low inside a row. ``pix_in_sol`` marks the first beat of every row and ``pix_in_sof`` the first beat of a frame (``pix_in_sof`` is only meaningful together with ``pix_in_sol``). Markers and data are ignored while ``pix_in_valid`` is low.

A row is ``LINE_PIXELS`` pixels (a multiple of 6, from 48 to 6,144) and a frame is ``FRAME_ROWS`` rows (a multiple of 6, from 6 to 16,380). Between the last beat of a row and the first beat of the next row (or frame) there are at least 32 cycles without a valid beat. Column 0 of the half-row and row 0 of the frame start a 6x6 tile.

The output stream has the same form on ``pix_out_valid``, ``pix_out_sof``, ``pix_out_sol`` and ``pix_out_data``. While ``pix_out_valid`` is low the markers and data are zero.

Colour pattern
--------------

A nona tile is four 3x3 cells, Gr and R over B and Gb. For pixel column ``x`` and row ``y`` the cell column is ``cc = floor(x/3) mod 2``, the cell row ``cr = floor(y/3) mod 2``, and the position in the cell ``pc = x mod 3``, ``pr = y mod 3``. The native colour is (cc, cr), with Gr = (0,0), R = (1,0), B = (0,1) and Gb = (1,1). The Bayer colour wanted at the same pixel is ``(x mod 2, y mod 2)`` in the same code. Gr and Gb count as different colours throughout. Every beat holds exactly one cell row.

Crosstalk correction
--------------------

Each pixel is multiplied by a gain that depends on its zone and on its position in the tile. A gain is unsigned 8-bit with 1.0 at 128, and the corrected pixel is::

    q = min(1023, (p * gain + 64) >> 7)

The sensor row is divided into 9 zone columns and the frame into 6 zone rows. With sensor column ``X = ZONE_ORIGIN + x`` the zone column is ``zc = min(8, floor(X / ZONE_WIDTH))`` and the zone row is ``zr = min(5, floor(y / ZONE_HEIGHT))``. The zone is ``z = 9 zr + zc`` and the gain index is::

    G = 36 z + pc + 3 (cc + 2 (pr + 3 cr))

Gain ``G`` is byte ``G mod 4`` (bits 8(G mod 4)+7 down to 8(G mod 4)) of gain word ``k = floor(G/4)``. The 486 words lie at 0x1000 + 4k in the AXI map. Word ``k`` is stored in gain macro ``k mod 2`` at address ``floor(k/2)``.

The six gains that one row needs from one zone (two cell columns, three positions) are two consecutive words in different macros. Before every row the block reads the nine zones' pairs for that row into a cache of 9 x 6 gains (the row-set fill), which takes nine read cycles during line blanking. The fill for row 0 of the next frame is made after the last row of a frame (see Frame control).

Remosaic
--------

In remosaic mode the block emits a Bayer frame (Gr R over B Gb in 2x2) of ``LINE_PIXELS`` columns and ``FRAME_ROWS - 3`` rows (output rows 0 to ``FRAME_ROWS - 4``). Output row ``y`` uses the corrected rows ``y - 2`` to ``y + 3``, and so it leaves while input row ``y + 3`` arrives. The last three rows of a frame are not emitted, because the readout sequencer supplies margin rows.

Window and edges
~~~~~~~~~~~~~~~~

``P(u, v)`` is the corrected pixel at column ``u`` and row ``v``. A row outside the frame or a column outside the half-row is replaced by the nearest row or column inside it that has the same cell row (or cell column). Above the frame this maps rows -1 and -2 to row 3. Beyond the half-row it maps columns ``L``, ``L+1``, ``L+2`` to ``L-4`` and ``L+3``, ``L+4``, ``L+5`` to ``L-1`` (``L = LINE_PIXELS``), and left of it columns -1, -2, -3 to 3 and -4 to 0. Rows below the frame are never needed.

The window of output pixel (x, y) is rows ``y-2`` to ``y+3`` and columns ``x-4`` to ``x+4``. A pixel of the window is a tap.

Directions and gradient
~~~~~~~~~~~~~~~~~~~~~~~

``NUM_DIRECTIONS`` (a parameter from 2 to 6, built as 6) directions are used, in this order:

===== ============ ===============
index name         step (dx, dy)
===== ============ ===============
0     horizontal   (1, 0)
1     vertical     (0, 1)
2     diagonal     (1, 1)
3     antidiagonal (1, -1)
4     slope 2:1    (2, 1)
5     slope 2:-1   (2, -1)
===== ============ ===============

The score of direction d at (x, y) is the 11-bit value::

    S_d = |P(x+dx, y+dy) - P(x-dx, y-dy)| + |P(x+2dx, y+2dy) - P(x-2dx, y-2dy)|

A direction is usable at (x, y) when the ray ``(x + k dx, y + k dy)`` holds a pixel of the wanted colour inside the window for some k >= 1 or for some k <= -1. At a position whose native colour is the wanted colour, every direction counts as usable. Whether a direction is usable depends only on ``(x mod 6, y mod 6)``, so each of the 36 tile positions has a fixed table. For selection a usable direction scores ``S_d`` and an unusable one 4095.

Direction selection
~~~~~~~~~~~~~~~~~~~

``best`` is the direction with the lowest selection score, the lowest index among equal scores. Pixel ``x`` of a row keeps the choice ``p`` of pixel ``x - 1`` when::

    score[p] <= score[best] + HYSTERESIS

and otherwise takes ``best``. Pixel 0 of a row has no left neighbour and takes ``best``. The three pixels of a beat are chained in this way within one cycle, pixel 0 of a beat following pixel 2 of the previous beat.

Interpolation
~~~~~~~~~~~~~

Where the native colour is the wanted colour, the output is ``P(x, y)``. Elsewhere the candidate of direction d is::

    C_d = (a + b + 1) >> 1

where ``a`` is the wanted-colour pixel with the smallest k >= 1 on the ray and ``b`` the one with the largest k <= -1, both inside the window. Where the ray holds the wanted colour on one side only, the pixel found there serves as both ``a`` and ``b``. The output is ``C_choice``.

With the two-sided rule alone, only four of the 36 tile positions would have a choice, and hysteresis could never act, because the nona pattern puts a colour into only two of every six rows and columns. The one-sided rule gives every position at least two usable directions from ``NUM_DIRECTIONS`` = 4 on. Where no built direction is usable (possible only with ``NUM_DIRECTIONS`` of 2), the output is the mean ``(s + 2) >> 2`` of the nearest wanted-colour pixel on each of the four diagonal rays (1,1), (-1,-1), (1,-1), (-1,1) inside the window.

Binning
-------

In binning mode the block emits one pixel per 3x3 cell, the rounded mean of its nine corrected pixels::

    m = floor((s + 4) / 9)

A frame gives ``FRAME_ROWS / 3`` binned rows of ``LINE_PIXELS / 3`` pixels, in ``ceil(LINE_PIXELS / 9)`` beats. Binned row j is emitted while input row ``3j + 2`` arrives. A beat of three binned pixels (cells 3k to 3k+2, the lowest in bits 9:0) leaves after every third beat of the cell row. Where ``LINE_PIXELS / 3`` is not a multiple of 3, one more beat leaves after the row's last input beat, with the one or two remaining pixels in its low lanes and zeros above (683 beats at 6,144 pixels, 6 beats at 48 pixels).

Output markers
--------------

``pix_out_sol`` is set on the first beat of every output row and ``pix_out_sof`` on the first beat of output row 0.

Latency and throughput
----------------------

The block sustains three pixels per cycle. The latency beyond the row delay is at most 18 cycles in both modes. It is counted for the input beat that carries the output beat's last column in the row that completes the window, with back-to-back beats. It is counted in ``pix_clk`` cycles from the cycle in which that input beat is on the input pins to the one in which the output beat is on the output pins. With gaps inside a row, an output beat also waits for the second input beat after that beat, or for the row's end, and the bound counts from that beat. The last two output beats of a row need two beats beyond the row end, so the block completes each row by itself during blanking, knowing the row end from ``LINE_PIXELS``.

The throughput figure ``pixels_per_cycle`` of the workload run is the output pixels of the emitted rows divided by the sum, over those rows, of the cycles from each row's first output beat to its last (both counted). The workload run is in remosaic mode, and the figure must be 3.0 with back-to-back input beats.

Frame control
-------------

The pixel domain is in one of four states.

============ =============================================================================================
state        behaviour
============ =============================================================================================
fill         reads the row 0 gain set into the cache; beats other than ``pix_in_sof`` are ignored
wait         waits for ``pix_in_sof``; other beats are ignored
active       accepts the rows of a frame
drop         ignores beats until the next ``pix_in_sof``, also after its fill has ended. One that meets ``ENABLE`` clear leads to wait when no fill is in progress or pending.
============ =============================================================================================

The row 0 fill starts when the pixel reset ends, after the last row of a frame, when a frame is abandoned, and after every register or gain-table write that completes, and every configuration reset that begins, while the pixel domain is not active. Writes that complete during a fill start one more fill after it. A fill takes its snapshot of all configuration registers in the cycle in which it starts, and a frame is processed with the latest snapshot, that of the last fill started at or before the ``pix_clk`` edge that samples its ``pix_in_sof``.

The block records whether a complete row 0 set has been read into the cache since the last frame ended, a frame was abandoned, or the pixel reset ended. A ``pix_in_sof`` in the wait state, or in the fill or drop state once such a set is cached, starts an active frame when the snapshot has ``ENABLE`` set. The fill in progress and any fill pending behind it are then cancelled, and the frame starts with the cache as it stands. When the snapshot has ``ENABLE`` clear, no frame starts, ``SOF_DISABLED`` is set and the fills go on. A ``pix_in_sof`` that arrives before a complete set has been cached, or during an active frame (a row other than ``FRAME_ROWS``), starts a dropped frame and sets ``SOF_EARLY`` and ``FRAME_DROPPED``, whatever ``ENABLE`` holds. The fill in progress then goes on.

``SOF_DISABLED`` lets software that enables the block after the readout sequencer has started streaming tell a frame that the block ignored from one that was never sent. A ``pix_in_sof`` that arrives before a complete row 0 set is cached does not set ``SOF_DISABLED``, even with ``ENABLE`` clear, because it already sets ``SOF_EARLY`` and ``FRAME_DROPPED`` and software sees it. ``SOF_DISABLED`` thus means exactly that a frame would have started there but ``ENABLE`` was clear. It is the only flag that such a ``pix_in_sof`` sets, and the blanking before it is not checked, because no frame starts.

Because ``ENABLE`` is read from the snapshot, a ``CTRL`` write acts on a ``pix_in_sof`` only through the fill that it starts. When no fill is in progress and no frame is active, a ``pix_in_sof`` sampled two or more edges after the edge at which the write's ``s_axi_bvalid`` rises sees the new ``ENABLE``, and one sampled earlier sees the old.

A fill reads one zone column per cycle. The six gains of a zone are its two words in the two macros, read together and written into the cache in one cycle, so every zone of the cache holds either the gains it had before the fill or those that the fill read, never a mix. Counted in rising ``pix_clk`` edges from the edge S at which a fill starts, zone column c is written into the cache at edge S + 4 + c, and the fill ends with column 8 at S + 12 and is in progress from S to S + 12. A fill cancelled by a ``pix_in_sof`` sampled at edge T has written the columns due at edges up to T, and the other columns keep their gains. When no fill is in progress and no frame is active, the fill that a gain-table write starts begins one edge before the edge at which ``s_axi_bvalid`` rises, and the fill that a register write starts begins two edges after it. Zone column c therefore holds a gain written with ``s_axi_bvalid`` rising at edge B for a frame whose ``pix_in_sof`` is sampled at edge B + 3 + c or later. Later rows of the frame read the gain table as it stands at their own row-set fill.

A row that is short (``pix_in_sol`` before ``LINE_PIXELS`` pixels), long (a beat after ``LINE_PIXELS`` pixels without ``pix_in_sol``), or that starts after fewer than 32 cycles without a valid beat (the first row of a frame too, counted from the last beat before it) abandons the frame: the matching flag (``ROW_SHORT``, ``ROW_LONG``, ``BLANK_SHORT``) and ``FRAME_DROPPED`` are set, the state becomes drop, and a fill starts. The output beats of an abandoned frame that leave after the faulty beat are not specified, and none of them carries ``pix_out_sof`` except the first beat of output row 0 when every input beat that it needs came before the faulty beat. The next accepted frame is processed exactly.

After ``FRAME_ROWS`` rows the frame ends and the row 0 fill starts. Beats after the last row of a frame and before the next ``pix_in_sof`` are ignored. When several conditions hold on one beat, each sets its flag (a ``pix_in_sof`` in mid-row sets ``SOF_EARLY``, ``ROW_SHORT`` and ``FRAME_DROPPED``). A row start that cuts a row short sets ``ROW_SHORT`` and never ``BLANK_SHORT``.

Resets
------

``pix_rst_n`` and ``cfg_rst_n`` are active low. Each is synchronized on both edges by a two-stage synchronizer in its own domain, whose output is the domain's reset. The domain enters reset at the second rising edge of its clock after the input falls and leaves it at the second rising edge after the input rises. Every register of the domain therefore changes on an edge of its own clock, on entering reset as on leaving it, so a macro input, a gain write or a configuration snapshot is never partly cleared. An input must be held low for at least three cycles of its own clock with the clock running. ``scan_mode`` bypasses both synchronizers, and each port then drives its domain's reset directly.

Until the domain enters reset it works as usual: beats are taken, output beats leave, and AXI transfers are accepted. An AXI transaction that has not received its response when the configuration domain enters reset is lost without one.

A pixel reset alone clears the pixel pipeline, the counters, the gain cache and the error capture of the pixel domain. The registers and the gain table keep their contents. When the reset ends, the row 0 fill starts and beats are dropped until the first ``pix_in_sof`` after it. An AXI access to the gain table while the pixel domain is in reset completes with SLVERR, and a write then changes nothing. An access that has already reached the gain macro when the domain enters reset is completed and answered OKAY, so a gain-table write is done exactly when it is answered OKAY.

A configuration reset alone returns the registers to their reset values, which clears ``ENABLE``. The pixel domain finishes the frame in progress with its snapshot. The row 0 fill that the reset starts, at the fourth rising ``pix_clk`` edge after the edge at which the configuration domain enters reset or after the fill then in progress, takes ``ENABLE`` clear. A ``pix_in_sof`` sampled before it starts can still start a frame with the earlier snapshot. The AXI port is not ready (``awready``, ``wready``, ``arready`` low, no response pending) while the configuration logic is in reset. Each domain's reset state reaches the other domain through a two-stage synchronizer. These synchronizers, and the pixel domain's copies of the register-write toggle and of the configuration reset state, have no reset, so a reset of one domain alone never makes them disagree with the other domain: an AXI access in the first cycle after the configuration domain leaves reset is taken as usual, and a pixel reset alone runs one row 0 fill whatever the number of earlier register writes. They are unknown after power-up until the other domain's reset has taken effect, so at power-up both inputs must be held low together for at least three ``cfg_clk`` cycles. The configuration registers are reset synchronously, so no snapshot holds a partly cleared value, and no fill starts when the reset ends.

Registers that drive SRAM inputs are reset synchronously, so a reset never changes a macro input between clock edges. The reset paths from each synchronizer are timed as clocked paths with recovery and removal checks, those into the other domain within one ``pix_clk`` period, and carry no timing exception. Only the reset ports themselves have a delay bound in place of a clocked budget.

Clocks and modes
----------------

========== ========= =======================================================================
clock      period    use
========== ========= =======================================================================
pix_clk    8.47 ns   pixel logic and every SRAM
cfg_clk    16.94 ns  AXI slave and registers; ``pix_clk`` divided by two outside the block
========== ========= =======================================================================

The two clocks come from one source, and ``cfg_clk`` rises with every second ``pix_clk`` edge. They are timed together, so a path between them has one ``pix_clk`` period. There are no asynchronous clocks.

The clock tree's insertion delay is at most 3.0 ns and its skew at most 0.6 ns over every sink of both clocks, SRAM clock pins included, at every corner, so that the top level can balance the block against both neighbours. ``pix_clk`` is timed at the slow corner (1.08 V, 125 C) with 5% on-chip variation, and hold is also met at the fast corner. The uncertainty is 0.25 ns for setup and 0.05 ns for hold.

``pix_clk`` enters at the west edge and is carried by ``sg13g2_buf_16`` repeaters on Metal5 to the middle of the channel. From there a balanced binary trunk, each branch driven from its middle, reaches eight taps 562 um apart, so every tap lies the same wire length and the same number of repeaters from the pin. The tree builder makes only the leaf levels below the taps, with clusters of at most 8 for the fanout limit. A clock gate is fed by a buffer of its own beside the trunk node of its quarter, in parallel with that node, so the gate takes the place of one trunk level. A gate whose registers spread wider than one tap is cloned, one copy for each tap. Each branch (a tap or a gate) then gets ``sg13g2_buf_4`` stages in front of it until its registers' mean arrival at the slow corner is within 0.05 ns of the latest branch's, and every SRAM clock pin is brought to the registers' mean in the same way. ``cfg_clk`` has a short tree at the west end, behind a chain of the same buffers that brings its mean arrival to ``pix_clk``'s.

The trunk and balance nets route on Metal4 and Metal5 at twice the kit's width and spacing (rule ``clock_trunk``). The branch nets below the taps and gates, which drive only clock buffers and gates, route on the same layers at the default width and twice the spacing (rule ``clock_branch``), so that no signal wire runs on the next track beside them. A wire that the ECO revision takes up or adds beside a branch net therefore changes its coupling, and the tree's arrivals, much less. Leaf nets, which reach the registers on the lower layers, keep the default rule.

====== =============================================== ===================================
mode   clocks                                          settings
====== =============================================== ===================================
func   8.47 and 16.94 ns                               ``scan_en`` = 0, ``scan_mode`` = 0
shift  40 ns (25 MHz) on both clock ports              ``scan_en`` = 1, ``scan_mode`` = 1
====== =============================================== ===================================

Full scan has 8 chains (``scan_in[7:0]`` to ``scan_out[7:0]``), which never mix clocks without a lockup latch. Clock gates are ``sg13g2_slgcp_1`` with ``scan_en`` on the test enable. While ``scan_en`` is high every SRAM's ``A_MEN`` is low, so shift neither writes the memories nor draws their current.

Units
-----

========================== ========================================================================== ======
module                     job                                                                        stages
========================== ========================================================================== ======
``izola_frame_ctrl``       input register, counters, state, snapshot, error flags                     1
``izola_xtalk``            gain cache, three 10x8 multipliers, round and clip                          2
``izola_gain_table``       two 256x32 macros, AXI access, row-set fill                                 
``izola_line_buffer``      write assembly, bank schedule, capture registers, slot rotation             0
``izola_window``           six-row window, edge replacement, two-beat lookahead                        1
``izola_binner``           sum of nine, divide by nine, beat packing                                   3
``izola_gradient``         scores of every direction for the three pixels                              3
``izola_direction_select`` argmin with hysteresis, three-pixel chain                                   2
``izola_interpolator``     candidates beside the gradient, then selection                              1
``izola_output``           mode select, markers, output register                                       1
``izola_regs``             AXI4-Lite slave and registers on ``cfg_clk``                                
========================== ========================================================================== ======

The wrappers ``izola_sram_line``, ``izola_sram_gain``, ``izola_clock_gate`` and ``izola_reset_sync`` hold the kit's macros and cells.

Memories
--------

============================================ ===== ===========================================================
macro                                        count use
============================================ ===== ===========================================================
``RM_IHPSG13_1P_512x64_c2_bm_bist``          10    line banks: slot s (0 to 4) holds one stored row, half A (words 0 to 511, pixels 0 to 3,071) in bank a<s> and half B (words 512 to 1,023) in bank b<s>. A word holds six pixels in bits 59:0, pixel 6w+i in bits 10i+9 to 10i.
``RM_IHPSG13_1P_256x32_c2_bm_bist``          2     gain table, 486 words of four gains
============================================ ===== ===========================================================

The five slots hold the rows ``y-1`` to ``y-5`` of the live row ``y``. The oldest slot is read and then overwritten at the same address by the live row, so a slot's role rotates every row. Each active bank reads on the first beat of a pair and writes on the second, so one single port serves one read and one write per six pixels. Every access selects its bank from bit 9 of its own word address, and a bank is enabled only in the cycles of its own accesses. Reads run ahead of the live row, so the stored rows reach the window aligned with it and the memory latency adds no cycles. A read on beat 2p fetches word p+2, and in the last two pairs of a row the reads fetch words 0 and 1 of the next row, so no bank is accessed during blanking. Bits 63:60 are written as zero, the bit mask is tied high, the BIST inputs are tied inactive and ``A_DLY`` is tied high.

Unit interfaces
---------------

The units exchange these signals inside the top. All are on ``pix_clk`` and registered at the source unless noted.

======================================== ====== ===========================================================================
signal                                   width  meaning
======================================== ====== ===========================================================================
``xt_valid``                             1      a corrected beat of an accepted frame
``xt_sof``, ``xt_sol``, ``xt_last``      1      first beat of the frame, of the row, last beat of the row
``xt_row``                               14     row index in the frame
``xt_beat``                              11     beat index in the row
``xt_data``                              30     corrected pixels, leftmost in bits 9:0
``frame_line_beats``                     12     ``LINE_PIXELS / 3`` of the current frame's snapshot (up to 2,048)
``frame_mode``                           1      1 for binning, of the current frame's snapshot
``frame_hysteresis``                     8      ``HYSTERESIS`` of the current frame's snapshot
``win_valid``                            1      the window of one beat is complete
``win_sof``, ``win_sol``, ``win_last``   1      as above, for the window's centre beat
``win_row``                              14     live input row ``yi`` of the window
``win_beat``                             11     centre beat ``b``
``win_pix``                              660    tap (r, c) at bits 10(11r+c)+9 to 10(11r+c): row ``yi-5+r`` (r = 0 to 5), column ``3b-4+c`` (c = 0 to 10), edges replaced; for ``yi < 3`` the taps of rows above the frame are zero
``rm_valid``, ``rm_sof``, ``rm_sol``     1      remosaic output beat and markers
``rm_data``                              30     remosaic pixels
``bn_valid``, ``bn_sof``, ``bn_sol``     1      binning output beat and markers
``bn_data``                              30     binned pixels
======================================== ====== ===========================================================================

``frame_*`` values are stable from the accepted ``pix_in_sof`` until the next one. ``win_*`` carries every beat of an accepted frame's rows, also rows that produce no output. The remosaic units use rows ``yi >= 3`` (output row ``yi - 3``); the binner uses rows with ``yi mod 3 = 2`` (binned row ``(yi - 2) / 3``), taps r = 3 to 5 and c = 4 to 6.

Floorplan
---------

The outline is a rectangle of 5:1 aspect, with its area fixed at RTL freeze from 53% utilization (standard-cell area of the scan-inserted netlist plus macro area, over the core) and 20 um core margins. The RTL is frozen at the state of commit ``47abb80``. Its scan-inserted netlist has 467,233 um2 of standard cells and the twelve macros 1,600,001 um2, so the core needs 3,900,441 um2 at 53%. Rounded to whole rows (3.78 um) and sites (0.48 um), the core is 4,496.64 x 865.62 um (53.1%) and the die 4,536.96 x 910.98 um, or 4,133,080 um2. The ten line banks (784.48 x 191.34 um) form two rows along the north and south core edges, slot s in column s from the west core edge, the north row unflipped and the south row mirrored in y, so every bank's pins face the channel between the rows. Five banks and two 60 um pin channels take 5 x 784.48 + 2 x 60 + 2 x 10 = 4,062 um of the core width, and the remaining width widens the gaps between banks. The two gain macros (416.64 x 118.78 um) stand at the channel's west end, 50 um from slot 0's banks.

The power grid uses Metal1 rails, Metal5 straps and TopMetal1 stripes, which are the block's supply pins. Metal5 straps cross every macro's Metal4 supply pins. Over the standard cells the Metal1 rails reach the TopMetal1 stripes through via stacks, because Metal5 stripes there would block those stacks. Signals route on Metal1 to Metal5. TopMetal2 belongs to the top level.

Output registers
~~~~~~~~~~~~~~~~

The 33 output registers drive the ``pix_out_*`` pins with nothing behind them but their port buffers. They stand in one column, one register to a row in the packer's pin order, from ``pix_out_valid`` in the lowest row to ``pix_out_data[29]`` in the highest. The registers' west edge is at x 1,896.96 um and their outputs at about x 1,913.8 um, 12 um west of slot 2's banks (x 1,925.76 um). The 33 rows are centred on the channel (y 393.12 to 517.86 um), so that each register stands on the row of its own east-edge pin in the ECO revision. Each port buffer stands in the row next to its own pin. Both are found by their connection to the ports and placed after global placement, and regions keep them there through legalization. The registers' region is 40 um wide and reaches one row beyond the column at each end, so the legalizer can still move a register inside it. In the routed base revision 16 registers stand one to three rows below their own row and one stands 17.28 um further west, so the first wire of those outputs turns to its pin's row.

The column must lie where both the base pins and the east edge are inside their budgets. The constraints count every port budget from the clock arrival at one reference register of the port's clock, the one nearest the mean arrival of that clock's registers at every corner (``-reference_pin``). Setup at the slow corner therefore counts from that register's slow arrival and hold at the fast corner from its fast arrival. From that reference, a path to an output pin has the period less the setup uncertainty and the output delay: 8.47 - 0.25 - 3.8 = 4.42 ns to the south-edge pins and 8.47 - 0.25 - 4.6 = 3.62 ns to the east edge. The delay of a repeated wire was measured on the floorplanned database with chains of buffers at fixed spacing, timed in OpenSTA at the slow corner with the 5% late derate and the platform's wire RC for placement:

=================== ======== ======== ======== ========
ns per mm           250 um   500 um   700 um   1000 um
=================== ======== ======== ======== ========
``sg13g2_buf_4``    0.94     0.72     0.66     0.64
``sg13g2_buf_8``    0.64     0.49     0.47     0.48
``sg13g2_buf_16``   0.58     0.44     0.42     0.44
=================== ======== ======== ======== ========

Output paths use ``sg13g2_buf_8`` every 500 um, at 0.49 ns/mm. The register's clock-to-output into the first 500 um, the slower first repeater behind it and the port buffer into the 20 fF load add about 0.9 ns, so a path of L mm takes about 0.9 + 0.49 L ns.

=========================== ========================= =========================
figure                      base revision             ECO revision
=========================== ========================= =========================
pins                        south edge, x 910.5 to    east edge, y 395.2 to
                            941.3 um                  516.2 um
time to the pin             4.42 ns                   3.62 ns
farthest register to pin    1.49 mm                   2.62 mm
path estimate               1.63 ns                   2.18 ns
margin                      2.79 ns                   1.44 ns
reach at 0.49 ns/mm         7.2 mm                    5.5 mm
=========================== ========================= =========================

Both reaches exceed the length of the block, so the budgets alone allow any place, and the column is set by the data flow. It stands at the east end of the span between the output channel and the window, because its inputs come from the remosaic and binning units west of the window, the ECO's paths have 0.8 ns less time and are kept to 2.6 mm, and the channel east of slot 2 stays free for their repeaters.

The estimate leaves out the clock term, which is the output register's clock arrival less the reference register's, both late (5% derate) at the slow corner. In the routed base revision, extracted, the reference register is ``u_line_buffer.previous_q[86]``, at 2.453 ns at the slow corner and 1.040 ns at the fast corner, against mean arrivals of 2.338 and 1.093 ns. The output registers arrive between 0.173 ns before and 0.005 ns after it at the slow corner, so the term takes at most 0.005 ns of either margin. At the fast corner they arrive up to 0.075 ns before it, which comes off the outputs' hold slack.

Spare cells
~~~~~~~~~~~

The base layers carry spare-cell clusters, so that a logic fix found after they are released needs only new metal masks. A late fix in this block is most often one of four kinds. A flag or a fill start needs one more qualifying term (``pix_in_valid``, the state, ``ENABLE``), which takes a NAND2 or NOR2 with an inverter, or an AND-OR term. A configuration field needs another bit of decode or another reset value, which takes an XOR2 or a MUX2 on the register's input. A datapath bit needs another select, such as an edge replacement or a rounding bit, which takes a MUX2. A counter or a marker needs one more cycle of delay, which takes one more flop. Each cluster holds one cell for each of these, with a buffer to drive an ECO wire across the channel:

===================== ==================== ======= ============================================
kind                  cell                 count   use
===================== ==================== ======= ============================================
``inv``               ``sg13g2_inv_2``     2       polarity, with NAND2 or NOR2 an AND or OR
``nand2``             ``sg13g2_nand2_2``   1       gated enable
``nor2``              ``sg13g2_nor2_2``    1       gated enable, active low
``aoi21``             ``sg13g2_a21oi_2``   1       one more term of a set or clear condition
``oai21``             ``sg13g2_o21ai_1``   1       the same, of the other polarity
``mux2``              ``sg13g2_mux2_2``    1       datapath or field select
``xor2``              ``sg13g2_xor2_1``    1       inverted bit, compare
``buf``               ``sg13g2_buf_4``     1       ECO wire repeater
``dff``               ``sg13g2_sdfrbpq_1`` 1       one more register, scan flop with reset
``tie``               ``sg13g2_tielo``     4       inputs tied low, at most eight pins each
===================== ==================== ======= ============================================

A cluster is 14 cells. The clusters are placed after global placement, where the standard cells of the core have their places, and are legalized with them. The core is cut into 10 x 2 tiles, and every tile with at least 200 free standard cells gets a cluster at their median. More clusters are then added among the cells that are still further than 240 um from every cluster, until none is. A site in a macro, its halo or a region is moved just outside. The routed base has 33 clusters, 462 cells or 1.4% of its placed cells. After legalization every standard cell of the block, the gain macros' west region, the AXI logic and the capture bands included, must have a cluster centre within 250 um, measured between cell centres.

Every input is tied low through the cluster's own tie cells, and every output is left open. The logic cells, their tie cells and tie nets are ``dont_touch``. The flop's clock, reset, scan input and scan enable are tied low too, so it is no sink of the clock tree, takes no part in the scan chains and holds its reset. It is not ``dont_touch``, since the tree builder stops on a ``dont_touch`` flop. A fix that uses it joins its clock pin to the nearest leaf net of its clock and its reset to that domain's reset. Every spare cell is named ``spare_<cluster>_<kind>_<n>``. The ECO revision leaves every spare where it is.

Revision A1 in metal
~~~~~~~~~~~~~~~~~~~~

Revision A1 is built from the base revision's routed database by a change in wiring only. The base revision, released in release 1.3, is not handed off since release 1.4: its function (``IZOLA_REV_BASE``) and layout stay in the tree only as the frozen source of A1's cells and layers. The new logic takes 13 spare cells of the clusters ``spare_06``, ``spare_07`` and ``spare_08``, listed pin by pin in ``flow/izola_rms/a1_patch.txt``. Every cell, filler and diode keeps its base place, and the new routes stay on Metal1 to Metal3, Via1 and Via2, so the masks from Via3 up are reused. The three used spare flops hold ``error_event_q[5]`` and ``error_hold_q[5]`` in the pixel domain and ``errors_q[5]`` in the configuration domain. Each is clocked from a leaf net of its own clock near it and reset from its domain's reset tree. The six registers that copy the other domain's state (Resets) keep their cells, and each one's reset pin leaves its domain's reset tree for a tie-high net beside it, so that its tie cell drives two or three pins. A base net that gains a pin and has shapes from Via3 up keeps them, and its new pin is reached by a branch from the nearest pin that the net's driver reaches on Metal1 to Metal3, so that no gate that only an upper layer joins to the driver gains metal; a base net without such shapes is routed again whole.

The used flops stay out of the scan chains. Their scan input and scan enable stay on the cluster's tie net, so in shift mode they keep capturing their functional input. Joining a chain in metal would cut two chain links for each flop and change the chain table, the shift test and the test program of the top, and the ECO revision would have to carry that change too. The flags that they hold are reached from the AXI port, where the bench tests them. Outside the chains, the chain table, ``scripts/scan_shift`` and the scan test of the top stay those of the base. The cost is the stuck-at faults of the patch that reach a chain only through these three flops: the event decode and the flag's set and clear logic, about 40 faults, which no scan pattern observes. The read terms of ``s_axi_rdata[4]`` and ``[5]`` are captured by chain flops and stay covered. No fault simulation was run to count them exactly.

Routing and repair after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on Metal2 to Metal5; the clock trunk, balance and branch nets on Metal4 and Metal5 under the rules given under clocks. Antenna protection comes in three layers. A diode stands beside every line and gain bank address and enable pin that logic drives, placed at global route whatever the route. OpenROAD's repair then works on the global routes and, in up to three rounds, on the detailed ones. OpenROAD credits a gate with its driver wherever the two join, but the kit's antenna deck read layer by layer (``scripts/strict_antenna``) counts a driver or diode only from the layer at which it joins the gate. So the routed database is streamed and read that way, and every gate pin at a ratio of 180 or more (a tenth under the limit of 200) gets a diode beside it in a stage after routing.

The same stage repairs hold once more, on the routed database's own extraction with sign-off's RC at each corner, to a margin of 0.03 ns, because routing and its coupling take up to 60 ps of the 0.05 ns margin that global route leaves. Only the nets that this stage changes are routed again. The clock nets with a rule stay on their pins and wires with the rule off while the router runs, since held as in the ECO revision their lower shapes were left open to new routes (three shorts in the first clean run, ``runs/21``). Afterwards each gets its saved wire and rule back, but a net that the router moved keeps the router's wire at the default width and is named in the log. The router reads a routed wire at its layer's default width whatever rule the net has, so with the rules off it reads the 0.4 um trunk wires at 0.2 um and may put a new route on the next track, 0.18 um from the real wire once that is put back (two Metal4 spaces in ``runs/21``). A stage of its own, ``13_trunk_space`` (``flow/stages/trunk_space.tcl``), therefore finds every signal net with a Metal4 or Metal5 shape within the trunk rule's spacing (0.42 um) of a trunk wire at its real width, destroys its wires and routes it again with the trunk-rule nets held as the ECO holds them, as obstructions of their full width from Metal3 up. It runs in a session of its own because the router reads the database once a session and afterwards takes up changed nets and cells but not new obstructions: a second route inside the post-route session passed through the obstructions (``runs/22``). The stage then places the fillers.

ECO revision
------------

The next stepping moves the output packer east of the block. The ECO revision therefore moves every ``pix_out_*`` pin to the east edge and meets the tighter pixel budgets of 4.4 ns input delay and 4.6 ns output delay. Revision A1 stays as it was signed off, and both are delivered. The ECO revision is made by a script on a copy of A1's routed database, and the RTL and A1's scripts and database are not changed. Below, the base revision is the revision that the ECO starts from, A1. A1 keeps every cell and place of the base revision of release 1.3 and its layers from Via3 up (Revision A1 in metal), and the figures given for the base revision below were measured on that revision of release 1.3. It is timed in mode ``func_eco`` (``func`` with the ECO budgets) and ``shift``.

Edits
~~~~~

The script makes these edits and no others:

1. Every ``pix_out_*`` pin moves to the east edge, on Metal3, in the order and at the places given in the interface document (y 395.22 to 516.18 um, on the block's Metal3 tracks), each on the row planned for its own output register.
2. Each output's port buffer moves to the east core edge on its pin's row (its east side at x 4,516.80 um).
3. Buffers that the base revision's repairs put between an output register and its port buffer are removed, and their loads are joined to their input nets. The antenna diodes on the output nets are removed too, because they stand along the old routes to the south edge.
4. Five ``sg13g2_buf_8`` are added on every output between the register and the port buffer, 500 um apart from the register's output along the pin's row, the last one about 100 um from the port buffer. Every other load of the register's net stays on it, such as the scan input of the next flop in its chain.

No flop is added, and no clock cell is added, resized or moved. The new and moved cells are legalized with every other cell locked. The script stops when one of them lands more than 20 um from its place, because its wire would then no longer run straight along its row. The pixel inputs keep their places on the north edge and their paths are not changed. Nets whose pins changed or moved lose their wires and are routed again. Up to three rounds of antenna repair follow, as in the base revision, and their diodes count as added cells. Filler cells are removed before the edits and placed again after routing.

Clock tree
~~~~~~~~~~

The clock cells, their places and the sinks of the tree are kept, and sign-off compares them with the base revision. The router also writes the clock wires. With their non-default rule in force it takes up the trunk and balance nets and moves some of them, and without the rule it writes their wider Metal4 and Metal5 segments back at the default width. While the router runs, the script therefore takes these nets off their pins and wires and puts obstructions of their exact shapes from Metal3 up in their place, so that new routes keep the spacing that the wide wires need. Afterwards each net gets its pins, its own wire and its rule back. It stops if the router wired one of them. The branch nets, which carry a spacing rule, are held in the same way. The script compares every clock net's wire with the base's and stops on any change.

Every clock net's wire is then compared with the base revision's, and any difference stops the script. After extraction, the latest arrival and the skew over the sinks of both clocks must stay within 10 ps of the base revision's extraction at each corner. Single sinks can move further, because leaf nets that ran beside the old output wires lose their coupling, and their paths are timed with the rest.

Budgets
~~~~~~~

Each output path runs east from its register (x 1,913.8 um at the register's output) to its pin (x 4,536.96 um), 2.62 mm. The inputs keep the base revision's paths, so their slack falls by exactly the 0.6 ns by which the input delay rises. The figures of the base revision are from its routed, extracted database.

=============================== ========================= =========================
figure                          output                    input
=============================== ========================= =========================
port delay, maximum             4.6 ns                    4.4 ns
port delay, minimum (hold)      0 ns                      0 ns
time inside the block           3.62 ns                   3.82 ns, less setup
path                            register, 5 repeaters     port buffer, input
                                and the port buffer       register
estimate at 0.9 + 0.49 ns/mm    2.18 ns
clock term (base, measured)     -0.173 to +0.005 ns       in the slack below
base slack at 3.8 ns            3.071 ns (south pins)     2.811 ns
expected margin                 1.43 ns                   2.211 ns
=============================== ========================= =========================

The register drives the first 500 um itself. After the base revision's repair every output register is an ``sg13g2_sdfrbpq_2``, and in the routed ECO revision its output reaches the first repeater with a slew of at most 0.35 ns, against the kit's limit of 2.5 ns.

Hold is checked at the fast corner against the minimum delays of 0 ns with 0.05 ns uncertainty. In the base revision the outputs have 0.352 ns of hold slack and the inputs 0.209 ns, and every output path has at least five repeaters and the port buffer behind its register in the ECO revision. An input that missed its budget could take a larger port buffer, counted as resized, but none needs one.

Counts
~~~~~~

A disturbed cell is one that is added, resized, moved or removed, antenna diodes included. The script counts them against the base revision's standard cells, fillers aside, and stops when they exceed 3%. Sign-off's counts leave out fillers and removed antenna diodes, and its goal holds the sum of the four kinds to the same 3%.

==================== ============================================================
count                expected
==================== ============================================================
cells added          165, five on each of the 33 outputs, and the diodes of any antenna repair
cells moved          33, the port buffers
cells resized        none
cells removed        the base revision's buffers and antenna diodes on the output nets, as found
nets rerouted        231: the 33 register nets, the 33 port nets and the 165 new nets
filler cells         all removed and placed again, reported apart
==================== ============================================================

The routed base revision has 31,694 standard cells, of which 309 are antenna diodes, besides 132,344 fillers and the 12 macros. Its output nets carry 33 buffers and 32 diodes, so 263 cells are disturbed, 0.83% against the limit of 3%.

The repeaters stand in 33 rows of the channel, which east of slot 2 carries only the bank capture paths, and every output wire has its own row of nine Metal3 tracks. The channel between the bank rows spans y 214.02 to 696.96 um, and the capture bands along the bank pins reach y 256.02 um from the south row and y 654.96 um from the north row (a 2 um halo and a 40 um band). The output rows, with the spare row at each end (y 389.34 to 521.64 um), leave 133 um to either band. A line 6 um east of slot 2 is crossed by 196 nets of the routed base revision, five of them clock nets, against 1,149 Metal3 tracks across the channel.
