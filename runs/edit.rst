======================================================================
edit1 to edit3: listed ECO edits on the routed database, routed again
======================================================================

Runs ``edit1`` to ``edit3`` try the ECO round's listed edits (``flow/eco_edits.txt``, made by ``flow/scripts/eco_edit.py``) on run ``head2``'s final database with run ``head4``'s threshold swaps (its ECO variant's ``6_1_fill.odb``), outside ``make``, in a scratch folder of their own.
They decided how the round routes new wiring without a whole-die detailed route, and which edits answer the design's own pins over the 80 ps slew limit in run ``head4`` (``runs/head4.rst``).
Each database was extracted the way the sign-off command extracts (OpenRCX with the platform's rules and the command's via resistances), and timed in a session for each corner with the command's libraries and functional SDC; ``scripts/check_skew.tcl`` read the same database and parasitics.
The figures are those sessions', not the sign-off command's; run ``head5`` is the round made by ``make signoff``.

Routing the changed nets alone
==============================

The detailed router, given a routed database in which a few nets have lost their wires, keeps the routed nets (it rips up only unrouted nets in its first three passes) but still works over the whole die.
Three trials on run ``head2``'s database with six data nets unrouted, at 12 threads:

* Plain incremental route: pin access 6 minutes, track assignment over every net (309,000 vertical wires), then 20% of the first pass in 6 minutes, at a first route's pace. It was stopped.
* Every other routed net held as a special net, its shapes copied as special wires: the six nets routed clean in 2.5 minutes, but writing the result stopped with DRT-0300 (preferred access point not found), and the held nets' wires would have been lost, since the router's write-back destroys every wire that is not FIXED.
* As before, with each held net's wire parked in the net's global-wire slot during the route and given back after it, and the stored access points cleared: routed clean in under 3 minutes, and 3,980 held nets sampled (one in twenty) had the same shapes as before.

``eco_edit.py`` routes this way. Its stops were seen once each on a bad list: an instance whose master differs from the listed one, and a listed pin that is not on the named net.

Trials
======

``edit1``: a root buffer at the ``clk`` pin, repeaters on the ``u_cell_in`` and ``u_tables`` clock nets, a twin of bank 6's capture-clock driver, and six larger data drivers.
The route was clean in 10 minutes (101,982 fill and decap cells out and back). A check of every held net against the input found one differing: the twin's parent net kept its wire to the pins it had given up, which would short the two nets. Since ``edit2`` every net that gives pins to a new cell is routed again.

``edit2``: as ``edit1`` with that fix, a twin beside the driver of ``u_tables``' clock instead of the repeater, and ``place28876`` moved among its 19 loads.

``edit3``: as ``edit2`` with a repeater for the twin's farthest input (``clkbuf_leaf_66``), one more leaf of ``u_tables`` swapped to SLVT (``flow/eco_swaps.txt``), and the nets of cells beside changed ones routed again too. With the repeater at (136, 82) four M2 spacing violations between its input wire and a held wire stood for 30 passes; at (140, 75) the route was clean in 12 minutes.

=================== ============ ============ ============ ============ =============
figure              head4        edit1        edit2        edit3        limit
=================== ============ ============ ============ ============ =============
pins over 80 ps SS  148          139          130          130          0
pins over 80 ps FF  8            10           1            0            0
pins over 80 ps TT  4            8            0            0            0
setup, aged SS      +0.075 ps    +0.09 ps     +0.09 ps     +0.09 ps     0
hold, FF            +0.538 ps    +0.60 ps     -0.56 ps     +0.56 ps     0
hold, TT            +8.8 ps      +2.37 ps     +0.64 ps     +0.64 ps     0
hold, aged SS       +11.7 ps     +4.33 ps     +2.45 ps     +2.45 ps     0
port skew, SS       22.6 ps      17.6 ps      15.9 ps      15.9 ps      50 ps
clock spread        79.8 ps      84.5 ps      79.8 ps      79.8 ps      80 ps
clock pins > 50 ps  107          89           94           92           0
=================== ============ ============ ============ ============ =============

The ``head4`` column is the sign-off command's (pins, setup, hold, port skew) and ``check_skew``'s (spread, clock pins); hold and port skew in the trials come from the sessions named above.

* The 130 pins left at aged SS are the 66 APB and scan input ports and the 64 buffer inputs on their nets, which the limits' port model (BUFx2 into 10 fF) puts over 80 ps before any wire of the block.
* The repeater on ``u_tables``' clock (``edit1``) cleared its slew but made the four branches 25 ps later, and ``u_tables.srch_set`` became the latest register at 522.2 ps (spread 84.5 ps). A twin beside the driver makes them earlier instead.
* The twin loads ``clkbuf_1_1_0_u_tables.active_clk`` one input more, which made the leaf that clocks ``u_tables.tbl_f[58]`` 1.1 ps later at FF: hold -0.56 ps in ``edit2``. That leaf goes to SLVT in ``edit3``.
* Rerouted in place, the net of ``place28876`` read 87.4 ps (81.2 before), so the buffer moves from 25 um north of its loads into their middle.
* The repeater on ``u_cell_in``'s clock moves its western registers, the port registers' latest, earlier: port skew 22.6 to 15.9 ps; hold from them into ``u_store`` falls to +2.45 ps at aged SS and +0.64 ps at TT.
* The clock-tree transition (50 ps at every clock-net input, ``check_skew``) stays open: 92 pins, worst 77.3 ps, mostly nets of 13 to 16 BUFx24 inputs (``u_store`` capture clocks, ``u_tables`` leaves).

What follows
============

``edit3``'s list is committed as ``flow/eco_edits.txt`` and made by ``make signoff`` in run ``head5``.
