===============================================================================
head9: the whole flow on a new machine, and clock-load resizes in the ECO round
===============================================================================

Run ``head9`` is ``make FLOW_VARIANT=head9 signoff`` in a fresh clone at commit ``d43bd6e``, with ``build/`` an empty folder on a new machine, so every stage from synthesis on was made again.
It was stopped once the final stage's stamp stood (``head9a``), and the ECO round was then made three times in the same clone with a longer list of edits (``head9b`` to ``head9d``, on a trial branch).
It decided that a new machine gives run ``head2``'s stages again, and that the ECO step's router does not clear the last few violations of the clock-load resizes below, with or without new BUFx24 among them.
Nothing of it is in ``flow/eco_edits.txt``: no sign-off run was made on an edited database, so the README's figures stay those of run ``head8``.

The stages on a new machine (head9a)
====================================

Every stage gave run ``head7``'s figures: detailed route 17,803, 2,203, 1,448, 52, 8, 4, 3, 3 and 0 violations and 443,510 um.
The machine is slower than the one of runs ``head7`` and ``head8``:

.. code-block:: text

   stage                  elapsed    (head7)
   synthesis              2 min      1.3 min
   global placement       9.7 min    about 5 min
   clock tree             18.1 min   8 min
   global route           22.5 min   9.5 min
   detailed route         2 h 9 min  1 h 1 min, peak 30.9 GB
   final report           5.2 min    2.5 min

Clock-load resizes (clock_whatif)
=================================

Run ``head8`` left 92 input pins of clock nets over the 50 ps limit at the aged corner, on nets where one BUFx24 drives 9 to 16 BUFx24 inputs (2.27 fF each) over 30 to 80 um.
A BUFx12_ASAP7_75t_SL has half that input capacitance (1.16 fF), and the fastest flavour gives back part of the delay that its smaller drive adds.
``scripts/clock_whatif.tcl`` (new) times resizes on a routed database with its extracted wires and no routing: on ``head9a``'s final database, with the swaps of ``flow/eco_swaps.txt`` and the resizes of ``flow/eco_edits.txt`` made, ``WI_GREEDY=1`` made each BUFx24 load of a net with an input over 50 ps a BUFx12_ASAP7_75t_SL, one after another, where every input that it drives stayed at or under 45 ps, until every input on the net was at or under 47 ps; the nets ``clk`` and ``clknet_3_7_0_u_cell_in.in_clk``, which edits of the list split or move, were left out.

.. code-block:: text

   WI_ODB=.../head9/6_final.odb WI_SPEF=.../head9/6_final.spef WI_CORNER=aged WI_GREEDY=1 \
   WI_EDITS=(eco_swaps.txt as resize lines, and the resize lines of eco_edits.txt) \
   WI_SKIP_NETS='clk clknet_3_7_0_u_cell_in.in_clk' openroad -exit -no_splash scripts/clock_whatif.tcl

It chose 123 resizes. One of them, ``clkbuf_4_10__f_u_cell_in.in_clk``, clocked ``u_cell_in.in_index_q[3]`` earlier, and ``u_store.addr_q[1]`` then missed hold at FF by 0.42 ps (``WI_CORNER=ff``, ``WI_REPORT_TO``); it was left out.
Timed without routing, the other 122 took the clock-net inputs over 50 ps at the aged corner from 107 to 12 (eight on the nets that the list's twins and repeaters split, which the what-if cannot route, and four on two nets of ``u_tables``' and ``u_cell_in``'s clocks under their ``clkbuf_3_5_0``), kept the ``clk`` spread at 79.8 ps (59.6 ps at FF), and moved the worst setup at the aged corner from -38.7 to -28.8 ps before the ECO round's own setup swaps and the worst hold from +11.7 to +15.1 ps (aged) and +0.54 ps (FF, unchanged).

The ECO round with the resizes, a twin and a repeater (head9b)
==============================================================

``head9b`` added to the list the 122 resizes, a twin of ``clkbuf_3_5_0_u_tables.active_clk`` among its six northern leaves (139.4, 182.0) and a repeater for ``u_cell_in``'s two far loads under its ``clkbuf_3_5_0`` (28.0, 84.0), both BUFx24.
The step made 136 cells new or resized, with 101 cells beside them, and routed 376 nets again with 79,238 held.
The detailed router went 1,009, 105, 78, 26, 23, 23 and then stood at 6 to 9 violations from its 6th to its 29th pass, and it was stopped there after 40 minutes, before it wrote its report, so the violations were not located.
Runs ``edit4`` and ``edit5`` (``runs/check.rst``) stood the same way with new BUFx24 among dense wiring.

The ECO round with the resizes alone (head9c)
=============================================

``head9c`` is ``make FLOW_VARIANT=head9 eco`` with the 122 resizes and neither the twin nor the repeater (134 cells new or resized, 98 beside them, 366 nets routed again).
The router went 1,024, 108, 82, 28, 21, 21 and then stood at 4 violations from its 6th to its 16th pass; it was stopped there, before it wrote its report.
So the stubborn violations come with the resizes too, not only with a new BUFx24.

``head9d`` made the same ECO round again with ``ECO_DRT_END_ITER=8``, so that the router wrote its report: the same counts to 4 at its 6th pass, and the step stopped on them as it should.

.. code-block:: text

   violation type: Metal Spacing  nets clknet_0_u_store.out_clk, net29573                        M2 (39.27, 99.45)
   violation type: Metal Spacing  nets clknet_0_u_store.out_clk, u_store.g_bank\[0\].u_bank.wd\[107\] M3 (40.90, 97.81)
   violation type: Metal Spacing  nets clknet_0_u_store.out_clk, _037901_                        M3 (47.61, 100.00)
   violation type: Short          nets clknet_leaf_10_u_tables.g_build\[1\].build_clk, net31005   M2 (164.55, 156.64)

Three of the four are on ``clknet_0_u_store.out_clk``, a net of the trunk (its loads are all buffers), routed again because loads of it were resized, against signal wires that the step holds; the fourth is at the output pin of the resized ``clkbuf_leaf_10_u_tables.g_build[1].build_clk``.

What follows
============

* The list without the resizes that put a net of the trunk back into the route (loads of ``clknet_0_u_store.out_clk``) and without ``clkbuf_leaf_10_u_tables.g_build[1].build_clk``, or those nets routed with their neighbours free to move, then the whole sign-off run on the edited database before the list goes into ``flow/eco_edits.txt`` (about twice as long on this machine as on that of ``head8``).
* The four inputs that the resizes leave on the two nets under ``clkbuf_3_5_0`` need another answer than a BUFx24 beside them; a smaller twin, or one placed where the wiring leaves room, is next.
