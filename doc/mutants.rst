Mutants that survive the bench
==============================

The sign-off check ``mutants`` draws 30 mutants over all modules and 20 more in control logic, and runs the bench on each. Release 1.0 left five survivors. Two of them now fail a bench run, and three remain. This page gives, for each, the run that catches it or the reasoning that no input sequence at the ports can tell it from the design. That reasoning was done by reading the RTL named below; the sign-off command's own proof did not decide these three within its time limit, and no other formal proof was run, so they stay listed as survivors.

Caught by new bench checks
--------------------------

``u_frame_ctrl.origin_offset``, bit 5 stuck at 0 (``rtl/izola_frame_ctrl.sv``, line 225)
   The stuck bit sits in the multiplexer that chooses between zone column 0 and zone column 1 for pixel 0, so it shows only when ``ZONE_ORIGIN`` is under two zone widths and the offset inside the zone has bit 5 set. Every earlier case started at offset 0 or beyond zone column 1. The new case ``rm_origin`` (``ZONE_ORIGIN`` 90, ``ZONE_WIDTH`` 48, offset 42) is played in the ``test=rm_small`` run after ``rm_small``; the mutant moves the first zone edge from pixel 6 to pixel 38 and fails that run.

``u_interpolator.rm_sol`` never reset (``rtl/izola_interpolator.sv``, line 109)
   Behind the reset synchronizer the domain stays in reset over at least two clock edges, and the register reloads zero from ``sel_sol`` at the first of them, so functional operation cannot see the missing reset. In scan mode the synchronizer is bypassed and ``pix_rst_n`` resets the domain directly. The new bench part ``run_scan_reset`` (in the ``test=pix_reset`` run) holds ``scan_mode`` high with ``scan_en`` low, as in the capture cycles of a scan test, and pulses ``pix_rst_n`` low for a quarter period in the cycle before the start-of-line beat of output row 2 would leave. It checks that every pixel output is zero at once and after the next edge, that the abandoned frame gives no further beat, and that a clean functional frame follows. With the mutant ``pix_out_sol`` rises after the pulse while ``pix_out_valid`` is low, which the output monitor rejects.

Both were caught in a run of ``signoff run signoff/izola_rms.toml --only design,bench,mutants`` on the tree of the commit that added them: 27 of 30 caught over all modules and 20 of 20 in control logic.

Not observable at the ports
---------------------------

``u_gradient.masked_q`` never reset (``rtl/izola_gradient.sv``, line 96)
   The register reloads ``masked_d`` on every edge. Its only readers are ``grad_score`` and ``grad_best``, whose values reach the direction choice (``keep_q``, ``best_q``) and enter ``choice_q`` only in a cycle with ``valid_q`` high. After any reset, functional or direct, the valid pipeline is zero, and the first valid beat reaches this stage many cycles after ``masked_q`` has been reloaded from reset values. Its unreset content therefore never reaches an output.

``u_capture_gate_b4`` enable stuck at 1 (``rtl/izola_line_buffer.sv``, ``rtl/izola_clock_gate.sv``)
   Capture register ``capture_b4_q`` then loads the bank b4 read data on every edge instead of only on a bank b landing. The macro's ``A_DOUT`` changes only on a read (``A_REN`` is low for writes), every read of bank b enables all five slots and sets ``landing_b_q``, and at the landing edge both versions load the same word; between reads ``A_DOUT`` holds it. After a reset ``latest_half_q`` is zero, so ``capture_b4_q`` is selected (``take_latest_b_q``, ``previous_q``) only after a bank b landing, which reloads it in both versions.

``u_frame_ctrl.blank_count_q``, bit 4 of the next value inverted (``rtl/izola_frame_ctrl.sv``, line 361)
   Only bit 5 of the count (``blank_done``) is read. With bit 4 of every next value inverted, the mutant counts 16, 1, 18, 3, ... after a beat and reaches bit 5 in the same cycle as the design, 32 cycles after the last beat. A walk over every reachable pair of the two counters from the reset value of 32, for both values of ``in_valid_q`` in every cycle, found 34 pairs and the same ``blank_done`` in each. That walk was a throw-away script and is not part of the project.
