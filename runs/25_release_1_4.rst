Release 1.4: revision A1 and the ECO revision made from it
==========================================================

Release 1.4 hands off revision A1, which the current floorplan of the
output packer selects, and the ECO revision made from A1's routed
database. The base revision of release 1.3 stays in the tree only as A1's
frozen source.

Run
---

In the build of the clean run of ``runs/24_clean_signoff_a1.rst`` (under
``/var/cache``, made from ``468bd2f``), a fresh clone was checked out at
``6389f97``, which against ``468bd2f`` changes only documents, records
(``runs/``, ``runs/signoff.csv``) and the generated ``doc/layout_eco.png``
and ``doc/spares.rst`` that the clean run wrote, and
``make signoff SIGNOFF_FLAGS=--release NUM_THREADS=8`` started at 21:19
UTC. It ended at 22:16 (57 minutes) with exit code 0, the machine shared
with nothing else.

No flow stage ran: every stage's content stamp was unchanged. Because the
clone's files were newer than the build's, make redid the steps that follow
file dates: the streams of ``11_route``, ``final`` of the base, A1 and the
ECO revision to GDS, the layer-by-layer antenna list of ``11_route`` (equal
to the clean run's, so the post-route stage's stamp stayed unchanged), the
three headline reports, A1's mask comparison, the copies of the GDS into
the views, and the pictures and congestion map. The committed pictures and
spare table came out byte for byte as committed (``git status`` clean
after the run). The antenna list's reading of ``11_route`` prints
``FAIL strict_antenna: 9 gates over 200 on 3 nets``, as in every build:
that reading is the post-route stage's input, which puts a diode beside
each of those gates, and it does not judge the final layout.

Verdicts::

    SIGNOFF PASS izola_rms: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS izola_rms_a1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS izola_rms_eco: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed on all three (18 of 18, 18 of 18 and 19 of 19 items),
so every main figure is within its bar of ``runs/signoff.csv``, which the
clean run wrote; the slacks, drop and power in the reports equal the clean
run's to the digits given in the README. ``drc`` took 799 s (base), 651 s
(A1) and 860 s (ECO).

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
views of all three passed their clock-to-output check (fast 1.558 / slow
3.700 ns for the base and A1, 1.701 / 4.066 ns for the ECO revision).

Reset of one domain alone on the handed-off revisions
-----------------------------------------------------

The bench's runs ``cfg_reset`` and ``pix_reset`` hold the checks
``run_first_access_after_cfg_reset`` (a gain-table write, a gain-table
read and a ``STATUS`` read offered in the first ``cfg_clk`` cycle after a
configuration reset alone: OKAY with the word written, OKAY with the word,
``PIX_RESET`` clear) and ``run_pixel_reset_fills`` (pixel resets of 4 and
30 cycles behind 3 and 4 register writes: one row 0 fill, ``STATUS`` 0x2
within 24 edges). In this run they passed on A1's RTL (``bench``), on A1's
synthesized and final netlists (``gatesim`` of ``izola_rms_a1``, four
initial states each) and on A1's final netlist and the ECO revision's
final netlist (``gatesim`` of ``izola_rms_eco``). The ECO's ``bench``
runs A1's RTL too, since the ECO keeps A1's logic (``frozen``: logic, 0
changes).

By hand, before the run
-----------------------

``scripts/strict_antenna`` (seven threads each) on the ``final.gds`` of
A1 and of the ECO revision of the clean run: ``PASS strict_antenna: no
gate over 200, highest 182.04`` on each, 207 gates on 60 nets listed from
150, the three highest nets those of release 1.3's base (182.04, 179.34,
179.11).

Commit ``6389f97`` is release 1.4.
