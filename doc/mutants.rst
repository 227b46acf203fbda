Mutants that survive the bench
==============================

The sign-off check ``mutants`` draws 30 mutants over all modules and 20 more in control logic, and runs the bench on each. Release 1.0 left five survivors. Two of them now fail a bench run, and three remain. The first run on the RTL of revision A1 left a fourth, which a new bench check now catches. This page gives, for each, the run that catches it or the reasoning that no input sequence at the ports can tell it from the design. That reasoning was done by reading the RTL named below, and for the blanking counter also by a walk of its states (``scripts/mutant_walk``). The sign-off command's own proof did not decide these three within its time limit, and no other formal proof was run, so they stay listed as survivors.

Both revisions are built from the same RTL, the base revision with ``IZOLA_REV_BASE`` defined, and each has its own draw. These are the results of ``signoff run CONFIG --only lock,design,bench,coverage,mutants`` on the tree of revision A1 with the bench that covers ``SOF_DISABLED``:

=============================== ============ ============ ====================================================
configuration                   all modules  control      survivors
=============================== ============ ============ ====================================================
``signoff/izola_rms_a1.toml``   27 of 30     20 of 20     ``u_gradient.masked_q``, ``u_capture_gate_b4``, ``u_frame_ctrl.blank_count_q`` bit 4
``signoff/izola_rms.toml``      27 of 30     20 of 20     the same three
=============================== ============ ============ ====================================================

Caught by new bench checks
--------------------------

``u_frame_ctrl.origin_offset``, bit 5 stuck at 0 (``rtl/izola_frame_ctrl.sv``, line 225)
   The stuck bit sits in the multiplexer that chooses between zone column 0 and zone column 1 for pixel 0, so it shows only when ``ZONE_ORIGIN`` is under two zone widths and the offset inside the zone has bit 5 set. Every earlier case started at offset 0 or beyond zone column 1. The new case ``rm_origin`` (``ZONE_ORIGIN`` 90, ``ZONE_WIDTH`` 48, offset 42) is played in the ``test=rm_small`` run after ``rm_small``; the mutant moves the first zone edge from pixel 6 to pixel 38 and fails that run.

``u_interpolator.rm_sol`` never reset (``rtl/izola_interpolator.sv``, line 109)
   Behind the reset synchronizer the domain stays in reset over at least two clock edges, and the register reloads zero from ``sel_sol`` at the first of them, so functional operation cannot see the missing reset. In scan mode the synchronizer is bypassed and ``pix_rst_n`` resets the domain directly. The new bench part ``run_scan_reset`` (in the ``test=pix_reset`` run) holds ``scan_mode`` high with ``scan_en`` low, as in the capture cycles of a scan test, and pulses ``pix_rst_n`` low for a quarter period in the cycle before the start-of-line beat of output row 2 would leave. It checks that every pixel output is zero at once and after the next edge, that the abandoned frame gives no further beat, and that a clean functional frame follows. With the mutant ``pix_out_sol`` rises after the pulse while ``pix_out_valid`` is low, which the output monitor rejects.

Both were caught in a run of ``signoff run signoff/izola_rms.toml --only design,bench,mutants`` on the tree of the commit that added them: 27 of 30 caught over all modules and 20 of 20 in control logic.

``u_regs.address_q[4]`` stuck at 0 in the ``INFO`` decode (``rtl/izola_regs.sv``, line 212, revision A1 only)
   The stuck bit is bit 2 of the register offset in the comparison with offset 0x0A, so offset 0x0E (address 0x38) reads ``INFO`` as well. The bench read only the unused registers at 0x2C and 0xFC, and the first run of ``signoff/izola_rms_a1.toml`` left the mutant as a survivor (26 of 30 over all modules). The ``test=axi`` run now writes ones to every unused register from 0x2C to 0xFC and reads each back as 0, and the mutant fails it at 0x38.

Not observable at the ports
---------------------------

``u_gradient.masked_q`` never reset (``rtl/izola_gradient.sv``, line 96)
   The register reloads ``masked_d`` on every edge. Its only readers are ``grad_score`` and ``grad_best``, whose values reach the direction choice (``keep_q``, ``best_q``) and enter ``choice_q`` only in a cycle with ``valid_q`` high. After any reset, functional or direct, the valid pipeline is zero, and the first valid beat reaches this stage many cycles after ``masked_q`` has been reloaded from reset values. Its unreset content therefore never reaches an output.

``u_capture_gate_b4`` enable stuck at 1 (``rtl/izola_line_buffer.sv``, ``rtl/izola_clock_gate.sv``)
   Capture register ``capture_b4_q`` then loads the bank b4 read data on every edge instead of only on a bank b landing. The macro's ``A_DOUT`` changes only on a read (``A_REN`` is low for writes), every read of bank b enables all five slots and sets ``landing_b_q``, and at the landing edge both versions load the same word; between reads ``A_DOUT`` holds it. After a reset ``latest_half_q`` is zero, so ``capture_b4_q`` is selected (``take_latest_b_q``, ``previous_q``) only after a bank b landing, which reloads it in both versions.

``u_frame_ctrl.blank_count_q``, bit 4 of the next value inverted (``rtl/izola_frame_ctrl.sv``, line 372)
   The command names it "bit 4 of the value after 'blank_count_q <= '0;' inverted, in the logic of u_frame_ctrl.blank_count_q (Yosys's $mux, pin Y, bit 4 of 6)". In the netlist that the command mutates (``mutants/rtl.json`` in its output folder) that multiplexer gives zero when ``in_valid_q`` is high and otherwise the output of a second one, which gives the held count when ``blank_done`` is set and the count plus one when it is not. Its output is the register's D input in every clocked cycle, so the mutant inverts bit 4 of every next value, the held one included. The reset value of 32 is loaded asynchronously and is not changed. Only bit 5 of the count (``blank_done``) is read. After a beat the mutant counts 16, 1, 18, 3, ... and reaches bit 5 in the same cycle as the design, 32 cycles after the last beat. From then on it alternates between 48 and 32 while the design holds 32, and bit 5 stays set in both.

   ``scripts/mutant_walk`` checks this from the repository root. It models the register (lines 370 to 374 in the RTL of revision A1), the line that gives ``blank_done`` (line 125) and the declaration (line 100), and fails when those lines differ from the model or when any other line under ``rtl/`` uses ``blank_count_q``. It then visits every pair of design and mutant counts that can be reached from reset, with both values of ``in_valid_q`` in every cycle, and fails when ``blank_done`` differs in any of them. An asynchronous reset only returns a pair to the start. On the RTL of revision A1 (``bf7d0a9``)::

       $ scripts/mutant_walk
       model of rtl/izola_frame_ctrl.sv, lines 100, 125, 370, 371, 372, 373, 374
         32/32 32/48 0/16 1/1 2/18 3/3 4/20 5/5 6/22 7/7 8/24 9/9
         10/26 11/11 12/28 13/13 14/30 15/15 16/0 17/17 18/2 19/19 20/4 21/21
         22/6 23/23 24/8 25/25 26/10 27/27 28/12 29/29 30/14 31/31
       PASS mutant_walk: 34 pairs (design/mutant) reached, blank_done equal in each

   The bad case ``tests/cases/mutant_walk_bad/constant_only.py`` inverts bit 4 of the constant ``'0`` alone, so the count restarts at 16 after a beat and ``blank_done`` rises 16 cycles early. The walk fails on it::

       $ scripts/mutant_walk tests/cases/mutant_walk_bad/constant_only.py
       ...
       FAIL mutant_walk: 16 of 33 pairs differ in blank_done, first 16/32, reached from reset by in_valid_q = 10000000000000000

   The mutant's form was first read from a run of ``signoff run signoff/izola_rms.toml --only design,bench,mutants`` on a clone of ``7b26375``, which caught 27 of 30 over all modules and 20 of 20 in control logic and left the same three survivors, and both runs on revision A1 name it in the same words. The walk covers the counter as modelled from the RTL text, not the mutated netlist itself.
