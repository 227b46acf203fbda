Both revisions signed off by one clean make signoff
===================================================

Commit ``17ec23e`` was cloned into an empty folder beside the project's
locked limits, its ``build/`` linked to an empty folder under /var/cache,
and ``make signoff SIGNOFF_FLAGS=--record`` (``NUM_THREADS`` 8, the default)
built and signed off everything from synthesis on. The run started at
14:10:51 and ended at 15:56:56 with exit code 0:

============================== ============ =================================================
part                           finished     note
============================== ============ =================================================
base revision to ``final.odb``  14:45        35 minutes from synthesis
ECO revision                   14:50        from a copy of the base's ``final.odb``
views of both revisions        14:54        checks of both sets passed
``signoff run`` of both         15:52        side by side, 57 minutes; drc 3,441 s of it
own checks of both             15:57        every one passed
============================== ============ =================================================

Verdicts
--------

::

    SIGNOFF PASS izola_rms: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS izola_rms_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The record run wrote the same figures that ``runs/signoff.csv`` already held
from ``runs/14_release_run.rst`` and ``runs/15_eco_routing.rst``, so the file
did not change: the figures of both revisions agree to the last recorded
digit with those two runs.

Own checks::

    FLOORPLAN PASS: build/izola_rms/final.odb
    PASS clock_report: insertion 2.557 ns (slow), skew 0.387 ns (slow), limits 3.0 and 0.6 ns
    PASS scan_shift: 8 chains, 4778 flops, lengths 186 to 656, every bit in place
    PASS reset_xcheck: final, no control output unknown after reset
    PASS clock_report: insertion 2.557 ns (slow), skew 0.394 ns (slow), limits 3.0 and 0.6 ns    (ECO)
    PASS scan_shift: 8 chains, 4778 flops, lengths 186 to 656, every bit in place                  (ECO)
    PASS reset_xcheck: final, no control output unknown after reset                                (ECO)

ECO
---

::

    eco: routed: cells added 165 (0 antenna diodes), resized 0, moved 33, removed 59 (26 antenna diodes); 257 disturbed, 0.80% of the base's 31941 standard cells
    eco: nets rerouted 231
    eco: clock nets 1386, wires changed 0
    eco: clock slow, insertion 2.558 ns (base 2.558), skew 0.394 ns (base 0.387), largest sink shift -0.0384 ns
    eco: clock fast, insertion 1.159 ns (base 1.160), skew 0.133 ns (base 0.131), largest sink shift -0.0161 ns

Sign-off counts the same change by its own rules: 165 added, 33 moved,
0 resized, 266 nets rerouted, 0.72% of the base's cells disturbed (goal: at
most 3%).

Figures
-------

Slow corner with OCV unless named; every figure is from this run's two
``report.json`` files.

============================ ================================ ================================
figure                       base                             ECO
============================ ================================ ================================
setup (func / func_eco)      +0.301 ns                        +0.301 ns
hold slow / typical / fast   +0.070 / +0.040 / +0.022 ns      +0.072 / +0.042 / +0.022 ns
shift hold, fast             +0.048 ns                        +0.048 ns
pixel outputs (setup)        +2.977 ns at 3.8 ns              +1.976 ns at 4.6 ns
placed cells                 31,941                           32,047
utilization                  55.7%                            55.8%
power on the workload        64.87 mW                         65.01 mW
static drop                  0.06% (0.737 mV)                 same
router and deck violations   0                                0
============================ ================================ ================================

Views
-----

Both sets were built into ``build/izola_rms/views/`` and
``build/izola_rms_eco/views/``: ``izola_rms.gds``, ``izola_rms.lef``,
``izola_rms.v``, ``izola_rms.{slow,typ,fast}.spef``,
``izola_rms.{slow,typ,fast}.lib``, and ``izola_rms.func.sdc`` with
``izola_rms.shift.sdc`` (base) or ``izola_rms.func_eco.sdc`` with
``izola_rms.shift.sdc`` (ECO). Each standalone SDC read back alone
unchanged, and the clock-to-output check passed on both: base fast 1.490 ns
against slow 3.664 ns, ECO fast 1.574 ns against slow 3.872 ns (ratio 0.41).

Decks outside sign-off
----------------------

On the base revision's ``final.gds`` of this build two of the kit's decks
that sign-off does not run were run by hand (KLayout, batch mode):

- ``density.drc`` (two threads, 24 minutes): every layer under its minimum
  over the block's outline and none over a maximum; the table is in
  ``doc/integration.rst``. The block carries no fill by design.
- ``antenna.drc`` changed so that a diode or driver counts only from the
  layer at which it joins the gate's net (10 minutes): two nets over the
  ratio of 200: ``A_ADDR[0]`` of line bank ``u_bank_a3`` (net ``net14314``)
  at 243.8, whose 193 um of Metal4 on the pin side reach the driver only
  through a 1.4 um Metal5 jog, and the data input of ``u_xtalk.gain_q[8]``
  at 200.8. The net of the first was found by probing the gate that the
  deck marked, with KLayout's netlist extraction up to Metal4, and reading
  its route in ``final.def``. ``check_antennas -net net14314`` in
  OpenROAD on ``final.odb`` reads its cumulative Metal4 ratio as 198.23
  against 200, so the flow's antenna rounds after detailed routing, which
  start only on nets over the limit, did not touch it. The kit's deck as
  sign-off runs it passes both. The same changed deck on the kit's
  512x64 SRAM alone flags nothing.

Neither deck was run on the ECO revision.

Release runs
------------

The clone was then brought to ``f8ed0fd``, which adds the bench checks of
``5dcef91`` (case ``rm_origin`` and a direct reset pulse in scan mode), this
record and documentation; no stage input changed, so no stage ran again.
``make signoff SIGNOFF_FLAGS=--release`` in the same build (16:05 to 16:42,
exit 0) gave::

    SIGNOFF PASS izola_rms: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS izola_rms_eco: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed on both (18 and 19 figures within 2% of
``runs/signoff.csv``), and every own check passed again with the same
figures. Both drc checks noted that the kit's extra rules are not run at a
release of over 10,000 cells. Runs of ``--only coverage,mutants --record``
made before them stopped with "the checks that ran gave no figure", as
neither check gives a recorded figure; they changed nothing.
