=====================================================================
check1 to check3, edit4 and edit5: the edits' rule check, clock twins
=====================================================================

Runs ``check1`` to ``check3``, ``edit4`` and ``edit5`` were made outside ``make`` with ``flow/scripts/eco_edit.py`` in scratch folders of their own, on run ``head2``'s final database with the threshold swaps of ``flow/eco_swaps.txt`` up to the leaf swap for hold at FF (its ECO variant's ``6_1_fill.odb`` before the eight output-buffer swaps), and, for the check alone, on run ``head6``'s edited ``6_1_fill.odb``; ``check3`` on a small design and ``edit5`` on run ``head7``'s database (below).
They decided how the edits' step finds the corner-spacing markers that failed sign-off in runs ``head5`` and ``head6`` (``runs/head5.rst``), and tried a list of clock edits against the 50 ps clock transition limit.

The check
=========

The router holds the other nets as special shapes and does not hold its new wires to every rule against them, so it counted no violation where the sign-off command's routing check found four corner-spacing markers.
After each route the step now runs the detailed router's own rule check (``drt::check_drc``) over the routed nets' wires: in each 20 um tile that one of their shapes touches, over the box of those shapes plus 1 um.
A marker between a routed net and another source counts; a marker of one net alone is one of the kit's stock classes at the pins.
The nets of each counted marker lose their wires and are routed again with every other net held, for at most three rounds; the step stops on a marker left after the third.
One check of the whole routed area at once took 27.6 GB and was stopped by the kernel; a 20 um tile took 18 s at 8 threads (5 um 10 s, 40 um 47 s), about 8 s of which load the design.

* ``check1`` (``ECO_CHECK_NETS``, the check alone) on run ``head6``'s edited database, over its 45 routed nets: 42 boxes in 358 s at 8 threads, and the four markers that the sign-off command reported (``Corner Spacing``, ``_009188_``/``net26870`` at 67.38, 101.12 um on M2 and M3; ``net28875``/``net31006`` at 172.31, 134.40 um and ``net28875``/``net40206`` at 170.48, 144.62 um, both M3). The step stopped with ``markers between a checked net and another``: the check is seen to fail on a database that has them.
* The same 13 edits on the database named above (which lacks the eight output-buffer swaps): the route was clean in 12.6 minutes and the check found no marker (42 boxes, 350 s); the step took 1,352 s. That check ran in the process that had routed, and ``check3`` below shows that such a check does not see the database as it stands, so this result says nothing about markers.
* ``check2`` (``ECO_CHECK_REPAIR=1``) takes ``check1``'s markers through the repair rounds. Its first try stopped before routing: the three held nets of the markers had no global-route guides, since the step clears a held net's guides for the route and the incremental global router wrote none for nets whose wires were taken off (the nets were marked by taking one pin off and back). Since commit ``5d4b378`` each marked net gets a guide on M1 to M7 over the box of its pins plus 2 um, and held nets get their guides back after each route. The second try was stopped while its second route (five nets) ran, before it gave a result; it has not been made again.

The router keeps its design for the process (check3)
====================================================

``check3`` tried the rounds on a small design of the flow's own examples (``gcd`` on the same kit, built by the flow in a scratch folder), whose routed ``6_1_fill.odb`` was given a short: one net's wire replaced by an M2 segment over another net's M2 wire.

* Check alone, fresh process: one ``Short`` marker between the two nets; the step fails (exit code 1). On the repaired database: no marker (exit code 0).
* Repair rounds in the one process of commit ``5d4b378``: the check found the short, and the route of the two nets that followed in the same process worked over the whole design, took the held nets for routable ones (100 violations at its last pass, shorts between held nets among them) and then stopped on a held net that already had a wire again: 12 min 45 s, exit code 1.
* The same route in a fresh process, given the two nets' marker without a check before it: 0 violations in 4 s, and the check after it found no marker.
* A short drawn into the database after a route, checked in the same process: the check found no marker. The same kind of check found a wire taken off after a first check (a second ``drt::check_drc`` in a process without a route), so it is the route that leaves the router's design behind the database.

Since commit ``fe98dce`` the step routes its edits in its own process, writes the database with the fill back, and then runs each check and each later route as the script again in a process of its own, on the written database (markers and routed nets pass between them in files beside the step's reports).
On the small design: the repair test found the short, routed the two nets in a process of its own (0 violations), and the check after it found no marker (8 s in all); one resize edit was routed (four nets, 0 violations), checked in a process of its own (no marker) and written (7 s).

The repair rounds have not yet been made inside a whole ``make signoff``; the sign-off items ``icicle_dmap:routing`` and ``icicle_dmap:drc`` stay open with run ``head6``'s figures.

Clock edits (edit4)
===================

Run ``head6`` has 92 clock-net inputs over the 50 ps limit at the aged slow corner, on 20 nets (``scripts/check_skew.tcl``).
A timing session on ``head6``'s sign-off data (the command's libraries, parasitics and functional constraints) gave each net's subtree latency: all of them lie between 470 and 517 ps, against the tree's earliest pin at 437.7 ps (bank 0's SRAM) and latest at 517.5 ps, so a faster subtree cannot widen the spread.
``edit4`` added 19 edits to the 13: twins of the drivers of bank 7's capture clock (16 inputs, 15 over, worst 73.3 ps), ``u_tables``' active clock under ``clkbuf_3_5_0`` (13 inputs, 11 over, 77.3 ps), the write-data, output and cell clocks of ``u_store`` and ``u_cancel``, lane 3's select clock, table 1's build clock, the two slot clocks, ``clk_regs`` under ``clkbuf_3_1_0`` and ``u_cell_in`` under ``clkbuf_3_5_0``; the next drive strength (ICGx2) for six clock gates whose output would drive a twin too (bank 6's gate read 71.5 ps with its twin); and the smallest inverter for three balancing loads of the tree builder (6.6 to 9.2 fF, inverters with open outputs) on nets 2 to 4 pins over.
Legalization moved the ``u_cell_in`` twin from (45, 70) to (30.0, 69.7) um.
149 nets were routed again (32 cells new or resized, 33 beside them); the detailed router went from 274 violations to 7 (six M3 metal-spacing, one M2 short) by its 20th pass and stood at 6 or 7 through its stubborn-tile passes. It was stopped at pass 46, before it wrote its report, so the violations were not located, and ``edit4`` was not extracted or timed. The list is not in ``flow/eco_edits.txt``.

Clock twins on head7 (edit5)
============================

``edit5`` was made on run ``head7``'s edited database (the 13 edits, after its repair rounds), with ``eco_edit.py`` of commit ``a0b90f4`` at 6 threads, and extracted and timed by hand as the final report extracts (aged SS libraries, the functional SDC, ``scripts/check_skew.tcl``).
A scratch script listed every clock net with an input over 50 ps on ``head7``'s final database before the ECO round, and gave each net's driver a twin beside it, a quarter of the way toward the farther half of its loads, which the twin takes over.

* 16 twins (every listed net but the four that the 13 edits answer): the router stood at 10 violations at its 20th pass (limited by ``ECO_DRT_END_ITER``), shorts and metal spacing at the twins of ``u_store``'s output and write-data clocks, lane 3's select clock and ``clk_regs`` under ``clkbuf_3_3_0``, where the new BUFx24 stand among dense wiring (one short against VDD at a load of the write-data twin).
* The 12 others: the route was clean by its 30th pass; the check found 3 markers, round 2 left 1 (``net30902`` and ``net33680``, M2, at a pin of each), and round 3 stopped on a short between ``net33680`` and the block over its own pin.
  On a copy of that database, the marked net routed alone without a block came back to the same marker five times; both nets routed together cleared it in one round (commit ``5669d0d``: a spot is blocked only for a net whose pins keep clear of it, otherwise both nets are routed together).
* Timed on the database of the 12 twins: 35 clock-net inputs over 50 ps (92 in ``head7``), but the clock gates of banks 4, 6 and 7 and of ``u_cancel``, now driving two BUFx24, put their own outputs over 50 ps (77.5 ps at the bank 4 twin's input); the ``clk`` spread rose to 87.9 ps (latest register 526.0 ps, in bank 7, against 80 ps), setup to -2.2 ps and hold at the aged corner to -8.8 ps.

The twins are not committed. A list that keeps the spread needs the next drive strength for the gates that drive a twin, and twins placed where the wiring leaves room for a BUFx24, before the list is timed at every corner.

What follows
============

* The whole ``make signoff`` with the check and repair rounds was made as runs ``head7`` and ``head8`` (``runs/head7.rst``).
* Clock twins as in ``edit5``, with the gates that drive a twin one drive stronger and the twins placed where the wiring leaves room, timed at every corner before the list is committed.
