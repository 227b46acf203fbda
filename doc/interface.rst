Izola-RMS interface
===================

This document gives what is seen at the ports and registers of ``izola_rms``. The pixel function, frame control and resets are defined in the specification.

Ports
-----

North edge, ``pix_clk``:

===================== ====== =========================================
port                  dir    meaning
===================== ====== =========================================
``pix_in_valid``      in     beat valid
``pix_in_sof``        in     first beat of a frame
``pix_in_sol``        in     first beat of a row
``pix_in_data[29:0]`` in     three pixels, leftmost in bits 9:0
===================== ====== =========================================

South edge, west third (revision A1), or east edge (ECO revision), ``pix_clk``:

====================== ====== =========================================
port                   dir    meaning
====================== ====== =========================================
``pix_out_valid``      out    beat valid
``pix_out_sof``        out    first beat of an output frame
``pix_out_sol``        out    first beat of an output row
``pix_out_data[29:0]`` out    three pixels, leftmost in bits 9:0
====================== ====== =========================================

In the ECO revision the output pins are Metal3 pins of 0.72 x 0.2 um on the east edge of the die (x = 4,536.96 um), one every 3.78 um (nine Metal3 tracks). They lie in the middle of the channel between the bank rows, which is the only part of the east edge that the banks leave open on Metal1 to Metal4, and each one is on the row planned for its own output register, so every output wire runs east along one row. They run from south to north in the order in which A1's pins run from west to east along the south edge, so the packer keeps its bit order when it moves east. Each pin centre lies on a Metal3 track of the block (pitch 0.42 um from the die origin, so 395.22 um is track 941).

The order follows the packer's current pins. The floorplan of the next stepping is not yet approved by the top-level owner, so the order must be confirmed then. A different order changes only the pin list of the ECO script. The port buffer and the repeaters of each output then stand on its pin's row, and the register's net turns to that row at the register end (at most 33 rows, 125 um), with the same cell counts.

======================= ==============================================
pin                     centre, y (um)
======================= ==============================================
``pix_out_valid``       395.22
``pix_out_sof``         399.00
``pix_out_sol``         402.78
``pix_out_data[n]``     406.56 + 3.78 n (516.18 for n = 29)
======================= ==============================================

West edge:

======================== ====== ============ ===========================================================
port                     dir    clock        meaning
======================== ====== ============ ===========================================================
``pix_clk``              in                  pixel clock, 118 MHz
``cfg_clk``              in                  configuration clock, ``pix_clk`` divided by two
``pix_rst_n``            in     async        pixel domain reset, active low
``cfg_rst_n``            in     async        configuration domain reset, active low
``scan_en``              in                  scan shift enable
``scan_mode``            in                  scan test mode, bypasses the reset synchronizers
``scan_in[7:0]``         in                  scan chain inputs
``scan_out[7:0]``        out                 scan chain outputs
``s_axi_awaddr[12:0]``   in     ``cfg_clk``  write address
``s_axi_awvalid``        in     ``cfg_clk``
``s_axi_awready``        out    ``cfg_clk``
``s_axi_wdata[31:0]``    in     ``cfg_clk``
``s_axi_wstrb[3:0]``     in     ``cfg_clk``
``s_axi_wvalid``         in     ``cfg_clk``
``s_axi_wready``         out    ``cfg_clk``
``s_axi_bresp[1:0]``     out    ``cfg_clk``
``s_axi_bvalid``         out    ``cfg_clk``
``s_axi_bready``         in     ``cfg_clk``
``s_axi_araddr[12:0]``   in     ``cfg_clk``  read address
``s_axi_arvalid``        in     ``cfg_clk``
``s_axi_arready``        out    ``cfg_clk``
``s_axi_rdata[31:0]``    out    ``cfg_clk``
``s_axi_rresp[1:0]``     out    ``cfg_clk``
``s_axi_rvalid``         out    ``cfg_clk``
``s_axi_rready``         in     ``cfg_clk``
======================== ====== ============ ===========================================================

The supplies VDD and VSS are TopMetal1 stripes.

AXI4-Lite port
--------------

The slave serves one transaction at a time. It takes a write when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, asserting ``s_axi_awready`` and ``s_axi_wready`` together for one cycle, and a read when ``s_axi_arvalid`` is high. When a write and a read are both offered in the same idle cycle, the write is taken first. The response (``s_axi_bvalid`` or ``s_axi_rvalid``) is held until the master takes it, and no new address is taken before then. Address bits 1:0 are ignored.

================================== ============================================================================
address                            response
================================== ============================================================================
0x0000 to 0x00FF                   registers below. Unused addresses read 0 and ignore writes, with OKAY
0x1000 to 0x1797                   gain table, OKAY; SLVERR while the pixel domain is in reset
0x0100 to 0x0FFF, 0x1798 to 0x1FFF DECERR; reads return 0, writes change nothing
================================== ============================================================================

Register writes honour ``s_axi_wstrb`` byte by byte. A gain-table write with ``s_axi_wstrb`` other than 0xF is answered with SLVERR and writes nothing.

Registers
---------

All registers are read over ``cfg_clk``. The read-write registers return to these values on a configuration reset. ``STATUS``, ``FRAME_COUNT`` and ``INFO`` reflect the pixel domain and the build, and a configuration reset leaves them, and the gain table, as they are.

====== ================ ====== ========= ===================================================================
offset name             access reset     fields
====== ================ ====== ========= ===================================================================
0x00   CTRL             RW     0x0       bit 0 ``ENABLE``; bit 1 ``MODE`` (0 remosaic, 1 binning)
0x04   STATUS           RO     --        bit 0 ``PIX_RESET`` (the pixel domain is in reset); bit 1 ``GAINS_READY`` (the pixel domain is in the wait state); bit 2 ``FRAME_ACTIVE``
0x08   ERRORS           RW1C   0x0       bit 0 ``FRAME_DROPPED``; bit 1 ``SOF_EARLY``; bit 2 ``ROW_SHORT``; bit 3 ``ROW_LONG``; bit 4 ``BLANK_SHORT``; bit 5 ``SOF_DISABLED`` (revision A1)
0x0C   LINE_PIXELS      RW     6144      bits 12:0, a multiple of 6 from 48 to 6,144
0x10   FRAME_ROWS       RW     6         bits 13:0, a multiple of 6 from 6 to 16,380
0x14   ZONE_ORIGIN      RW     0         bits 13:0, sensor column of pixel 0, a multiple of 6
0x18   ZONE_WIDTH       RW     1368      bits 13:0, zone width in pixels, a multiple of 6, at least 6
0x1C   ZONE_HEIGHT      RW     1008      bits 13:0, zone height in rows, a multiple of 6, at least 6
0x20   HYSTERESIS       RW     16        bits 7:0
0x24   FRAME_COUNT      RO     --        bits 15:0, frames started since the pixel reset (a ``pix_in_sof`` after short blanking starts none), wrapping
0x28   INFO             RO     --        bits 2:0 ``NUM_DIRECTIONS``; bits 7:4 ``METAL_REV`` (0 base revision, 1 revision A1)
====== ================ ====== ========= ===================================================================

Bits not listed read 0 and ignore writes. Values outside the stated ranges give unspecified output but never stop the block: the next frame with legal values is processed exactly. ``STATUS.PIX_RESET`` lags the pixel domain by the two-stage synchronizer, and the other ``STATUS`` bits and ``FRAME_COUNT`` by up to two ``cfg_clk`` cycles. ``ERRORS`` bits are set by the pixel domain and cleared by writing 1. A flag raised by the beat that the rising ``pix_clk`` edge T samples is set in ``ERRORS`` at the first rising ``cfg_clk`` edge from T + 2 on. A write to ``ERRORS`` takes effect at the edge at which its ``s_axi_bvalid`` rises. A pixel reset clears the pending capture of the pixel domain but not the register, so a flag is lost when the pixel domain enters reset before the edge that would set it. A flag whose edge falls while the configuration domain is in reset, from the edge at which it enters reset to the edge at which it leaves, is lost too. ``FRAME_COUNT`` is cleared by the pixel reset.

``INFO.METAL_REV`` tells software which function it runs on. It reads 1 in revision A1 and in the ECO revision made from it. The value 0 is that of the base revision of release 1.3, which is not handed off since release 1.4.

Gain table
----------

Word k (0 to 485) at 0x1000 + 4k holds gains 4k to 4k+3, gain 4k in bits 7:0. The gain index is defined in the specification. A gain-table access waits while a row-set fill reads the macros, and completes after it. A gain written during a frame takes effect from the next row's fill. Every gain-table write that completes while the pixel domain is not active starts a new row 0 fill (and so does every register write).

Where requests meet
-------------------

=============================================================== ====================================================================================================================================================
case                                                            outcome
=============================================================== ====================================================================================================================================================
gain-table access during a row-set fill                         the access waits for the fill and then completes with OKAY
gain-table access while the pixel domain is in reset            SLVERR; a write changes nothing; a read returns 0
gain-table access in flight when the pixel domain enters reset  OKAY with the access done, or SLVERR with nothing done and a read returning 0, as it has reached the gain macro or not
access to an unmapped address                                   DECERR; nothing changes; a read returns 0
write and read offered in the same idle cycle                   the write is taken first, then the read
register written during an active frame                         takes effect at the fill after the frame
gain written during an active frame                             takes effect from the next row's fill
register or gain write while waiting for ``pix_in_sof``         a new row 0 fill starts
``pix_in_sof`` during that fill                                 the fill and any fill pending behind it are cancelled, and the frame starts with the cache as it stands (per zone column as the specification gives)
beat in the two cycles after ``pix_rst_n`` falls                taken as usual; the pixel domain enters reset at the second rising ``pix_clk`` edge, and ``pix_out_valid`` is low from then on
AXI access in the two cycles after ``cfg_rst_n`` falls          may be taken; a transaction without its response at the second rising ``cfg_clk`` edge is lost
beat in the first cycle after ``pix_rst_n`` rises               ignored: the synchronizer and then the row 0 fill run first
AXI access in the first cycle after ``cfg_rst_n`` rises         waits: the ready outputs rise after the two-stage synchronizer releases, and the access is then taken
``pix_in_sof`` while the snapshot has ``ENABLE`` clear          no frame starts; ``SOF_DISABLED`` alone, whatever the blanking before it
``pix_in_sof`` during a frame or before a row 0 set is cached   the frame is dropped; ``SOF_EARLY`` and ``FRAME_DROPPED``, and never ``SOF_DISABLED``, whatever ``ENABLE`` holds
``CTRL`` write changing ``ENABLE`` near a ``pix_in_sof``        with no fill in progress and no frame active, the ``pix_in_sof`` sees the new ``ENABLE`` when it is sampled two or more edges after the edge at which ``s_axi_bvalid`` rises, and the old one otherwise
flag set at the edge at which a write of 1 clears it            the flag stays set; a flag set at an earlier edge is cleared
flag pending when the pixel domain enters reset                 lost, unless its ``cfg_clk`` edge is the one at which the domain enters reset; ``ERRORS`` keeps the flags already set
flag raised while the configuration domain is in reset          lost; the reset clears ``ERRORS``
short row, long row, blanking under 32 cycles                   the frame is abandoned; the matching flag and ``FRAME_DROPPED``
``pix_in_valid`` low inside a row                               allowed; the output beats are delayed by the gaps
=============================================================== ====================================================================================================================================================

``SOF_DISABLED`` flags a ``pix_in_sof`` that meets ``ENABLE`` clear, so that software that enables the block after the readout sequencer has started streaming can tell a frame that the block ignored from one that was never sent. A ``pix_in_sof`` before a row 0 set is cached sets only ``SOF_EARLY`` and ``FRAME_DROPPED``, because software already sees it.
