Antenna margin after detailed routing (trial, not adopted)
==========================================================

The layer-by-layer antenna deck of ``runs/16_clean_signoff.rst`` flags
``A_ADDR[0]`` of line bank ``u_bank_a3`` (net ``net14314``) at 243.8
against 200, a net that OpenROAD's ``check_antennas`` reads at 198.23, just
under its limit, so the flow's three antenna rounds after detailed routing
leave it alone.

Trial: a scratch clone of ``7a7d40c`` with a copy of the build folder of
that run, and one change to ``flow/stages/detail_route.tcl``: after the
three rounds, ``repair_antennas $diode_cell -iterations 1 -ratio_margin 10``
and another ``detailed_route``. ``make final`` reran the routing and final
stages only (about 30 minutes).

Result: the three rounds inserted 126, 15 and 2 diodes as before, and the
margin round inserted none (no ``GRT-0015`` line), so ``net14314`` kept its
route. Router violations 0, final setup +0.546 ns and hold +0.032 ns as in
the run it came from. The ratio margin of ``repair_antennas`` did not widen
the set of nets it repairs in this trial; it acts on nets that
``check_antennas`` already fails.

The change was not adopted. A fix needs a diode chosen by the flow's own
reading of each net's ratio (for example from ``check_antennas -verbose``)
or a route without the Metal5 jog; neither was tried.
