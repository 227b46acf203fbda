Spare cells, sign-off RC and bank diodes: first clean run, stopped in the ECO
=============================================================================

Commit ``cf40b33`` was cloned into an empty folder beside the locked limits
and ``make signoff SIGNOFF_FLAGS=--record`` (``NUM_THREADS`` 8) was started.
It holds three changes to the base revision, all after synthesis:

- spare-cell clusters placed after global placement (``flow/izola_rms/spares.tcl``)
- estimates and extraction with the RC that sign-off times at each corner
  (``flow/lib/rc.tcl``): the kit's rules, 20 ohms a cut from the technology
  LEF where the platform's ``setRC.tcl`` had set the database's cuts to 2 ohms,
  and capacitance x1.12 at slow and x0.88 at fast
- a diode beside every line and gain bank address and enable pin that logic
  drives, at global route

The base revision routed clean and its final stage wrote the three SPEFs.
The ECO stage then stopped on its own clock comparison.

Base revision
-------------

::

    spares: 33 clusters, 462 cells, reach 240 um
    10_global_route.first: worst setup -0.482 ns, tns -2.330 ns, worst hold -0.138 ns
    route: 293 macro inputs get a buffer beside the pin
    route: 104 macro address and control pins get a diode beside the pin
    10_global_route: worst setup 0.141 ns, tns 0.000 ns, worst hold -0.007 ns
    route: antenna round 0, 69 nets over the ratio
    route: antenna round 1, 8 nets over the ratio
    route: antenna round 2, 1 nets over the ratio
    [INFO DRT-0199]   Number of violations = 0.
    12_final: worst setup 0.432 ns, tns 0.000 ns, worst hold 0.016 ns
    12_final: both clocks corner slow insertion max 2.703 ns, skew 0.448 ns

The first global route now reads 0.48 ns short where release 1.1 read
+0.175 ns, because its estimate takes the 20-ohm cuts and the slow corner's
larger capacitance. The repair there closed it. With sign-off's RC, 293 bank
inputs were over the 0.3 ns slew at which the flow buffers them, against 238
before, so only 104 of the 142 address and enable pins still had a net from
logic and got a diode. The spare rules of ``scripts/check_floorplan.tcl``
passed on the stitched database (33 clusters, farthest standard cell 233.2 um
from a cluster centre).

============================ ======================= =======================
figure                       release 1.1             this run
============================ ======================= =======================
placed standard cells        31,941                  32,610 (462 spares, 418 diodes)
flow's final setup / hold    +0.546 / +0.032 ns      +0.432 / +0.016 ns
flow's slow clock            2.557 ns, 0.387 ns      2.703 ns, 0.448 ns
total wire length            (not recorded)          2,536,863 um
router violations            0                       0
============================ ======================= =======================

Release 1.1's flow figures came from the nominal extraction with 2-ohm cuts,
and sign-off read +0.301 ns of setup on that database. The new figures come
from the extraction that sign-off makes.

ECO revision
------------

::

    eco: routed: cells added 165 (0 antenna diodes), resized 0, moved 33, removed 65 (32 antenna diodes); 263 disturbed, 0.81% of the base's 32610 standard cells
    eco: spare cells 462 before, 462 after, moved or removed 0
    eco: clock nets 1395, wires changed 0
    eco: clock slow, insertion 2.702 ns (base 2.704), skew 0.460 ns (base 0.448), largest sink shift -0.0440 ns (u_line_buffer.capture_b1_q[24]$_DFF_PN0_/CLK)
    eco: clock fast, insertion 1.183 ns (base 1.184), skew 0.185 ns (base 0.181), largest sink shift -0.0143 ns (u_line_buffer.capture_b1_q[20]$_DFF_PN0_/CLK)
    Error: eco.tcl, 278 eco: clock insertion or skew moved more than 10 ps at the slow corner

No clock wire or cell changed. The skew rose by 12 ps at the slow corner
because the earliest sink, ``u_direction_select.best_q[3]``, arrives 13.5 ps
earlier after the ECO (2.2552 to 2.2417 ns), and the capture registers of
bank b1 arrive up to 44 ps earlier. Their leaf nets lose the coupling of the
old output wires to the south edge, which the ECO takes up. In release 1.1
the same comparison moved the skew by 7 ps; the larger capacitance of the
slow corner's extraction makes the coupling count for more.

The stage stopped, so ``make`` deleted the ECO database and ``signoff run``
was never started. The comparison was then made an own check of the ECO
revision (``make check-clock-frozen-eco`` reads the stage's verdict file), so
that a miss fails the ECO's own checks without stopping its views and the
command's checks, and the clean run was made again (``runs/19``). The limit
of 10 ps is unchanged.

Not run here: ``signoff run``, the views and the own checks of both
revisions.
