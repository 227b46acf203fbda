Clean sign-off of the base, revision A1 and the ECO revision made from A1
=========================================================================

One ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` of ``468bd2f``
in a fresh clone beside the locked limits, with an empty build folder
under ``/var/cache``, the machine shared with A1's and the ECO's working
sign-off runs for its first hour. It started at 16:34 and ended at 19:30
UTC (2 hours 55 minutes), exit 0. Later commits up to the one that lands
this record change only documents, records and ``doc/spares.rst``, which
the run wrote equal to the committed file.

Verdicts::

    SIGNOFF PASS izola_rms: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS izola_rms_a1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS izola_rms_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` is not applicable in a run with ``--record``, which wrote the
figures of all three to ``runs/signoff.csv`` (committed from the run's
clone). ``drc`` took 2,547 s (base), 2,603 s (A1) and 2,418 s (ECO).
``--release`` was not run.

Own checks of the same run, every one passing::

    base  FLOORPLAN PASS: build/izola_rms/final.odb
          PASS clock_report: insertion 2.632 ns (slow), skew 0.410 ns (slow), limits 3.0 and 0.6 ns
          PASS scan_shift: 8 chains, 4778 flops, lengths 186 to 656, every bit in place
          PASS reset_xcheck: final, no control output unknown after reset
          PASS base_digest: synthesized netlist, final netlist and 164165 instances' cells and places equal to runs/base_digest_8843191.txt
    A1    PASS a1_clock: insertion and skew within 10 ps of the base at both corners
          PASS clock_report: insertion 2.632 ns (slow), skew 0.410 ns (slow), limits 3.0 and 0.6 ns
          PASS scan_shift: 8 chains, 4778 flops, lengths 186 to 656, every bit in place
          PASS reset_xcheck: final, no control output unknown after reset
          FLOORPLAN PASS: build/izola_rms_a1/final.odb
          PASS lef_a1: the LEF abstract of A1 equals the base's
    ECO   PASS eco_clock: insertion and skew within 10 ps of the base at both corners
          PASS clock_report: insertion 2.632 ns (slow), skew 0.411 ns (slow), limits 3.0 and 0.6 ns
          PASS scan_shift: 8 chains, 4778 flops, lengths 186 to 656, every bit in place
          PASS reset_xcheck: final, no control output unknown after reset

(the ECO's clock comparison is against its start, A1's database.) The
views of all three were built and checked in the same run (SDC read back
alone, clock-to-output fast 1.558 / slow 3.700 ns for the base and A1,
1.701 / 4.066 ns for the ECO revision).

Figures of the run
------------------

Sign-off's worst slack per mode and corner (ns):

=========================== ============== ============== ==============
mode, corner                base           A1             ECO
=========================== ============== ============== ==============
func setup, slow            +0.623         +0.623         +0.629
func hold, slow             +0.135         +0.135         +0.135
func setup, fast            +3.536         +3.536         +2.896
func hold, fast             +0.032         +0.032         +0.032
shift setup, slow           +25.885        +25.885        +25.884
shift hold, fast            +0.055         +0.055         +0.055
=========================== ============== ============== ==============

The ECO's functional mode is ``func_eco``, with its tighter pixel
budgets. A1's flow figures equal run S's (``runs/23_a1_patch.rst``): 42 new
wires, the longest ``a1_error_flag_n`` at 526.4 um, no base net changed
from Via3 up, patch paths slow setup +5.764 / hold +0.537 ns and fast setup
+7.314 / hold +0.235 ns, clock 2.632 / 0.410 ns slow and 1.151 / 0.166 ns
fast (equal to the base), largest sink shift +18.6 ps slow and +6.2 ps fast
(``u_frame_ctrl.blank_done``); masks changed Metal1, Via1, Metal2, Via2 and
Metal3. The ECO made from A1: 165 cells added, 33 moved, 66 removed (33
diodes), 264 disturbed, 0.81% by the stage's count and 0.708% by
sign-off's; 0 of 1,395 clock wires changed; 462 spares in place; flow
setup +0.629 ns, hold +0.032 ns.
