===============================================================================
head9: the whole flow on a new machine, and clock-load resizes in the ECO round
===============================================================================

Run ``head9`` is ``make FLOW_VARIANT=head9 signoff`` in a fresh clone at commit ``d43bd6e``, with ``build/`` an empty folder on a new machine, so every stage from synthesis on was made again.
It was stopped once the final stage's stamp stood (``head9a``), and the ECO round was then made again in the same clone with a longer list of edits and new repair rules in the edits' step (``head9b`` to ``head9h``, on the branch ``clock-resizes``).
It decided that a new machine gives run ``head2``'s stages again; that with the route's own violations and repeated markers sent to the repair rounds, the step routes the 122 clock-load resizes below clean in eight rounds; and that those resizes take the clock-tree inputs over 50 ps from 92 to 11, but leave two hold misses of 3.1 ps at FF, so the sign-off verdict of ``head9h`` is FAIL where ``head8``'s is OPEN.
Nothing of it is on the main line: ``flow/eco_edits.txt`` and ``flow/scripts/eco_edit.py`` stay as ``head8`` ran them, and the README's figures stay those of run ``head8``.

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

The route's own violations to the repair rounds (head9e)
========================================================

The four violations of ``head9d`` are of the kind that the step's repair rounds answer after a clean route: each lies between a net of the route and a held signal net, which the router does not hold its new wires to.
On the branch, ``eco_edit.py`` hands a violation that the detailed router leaves between a routed net and another to the next round's repair together with the rule check's markers, and still stops on any other violation, or when the router's count and its report disagree; the Makefile pins the router's passes for each route at ``ECO_DRT_END_ITER = 8``.
``head9e`` is ``make FLOW_VARIANT=head9 eco`` with it and the 122 resizes: the router left the same four violations after eight passes, the rule check of the 366 routed nets found 64 markers between a routed net and a held one (59 tiles, 555 s), and the first repair round routed 61 nets again with 51 spots blocked.
It ended there: the system's out-of-memory killer stopped the step's main process (17.9 GB) while the repair round (up to 19 GB) and the next run (below, the same pair) worked beside it.
One ECO round at a time fits in the machine's 48 GB; two do not.

The list without the trunk net's loads (head9f)
===============================================

``head9f`` ran the step alone (``openroad -python flow/scripts/eco_edit.py``, outside the make) beside ``head9e`` (six threads, on a copy of ``head9e``'s swapped database) with 116 of the resizes: the five loads of ``clknet_0_u_store.out_clk`` and ``clkbuf_leaf_10_u_tables.g_build[1].build_clk`` left out.
Its route of 345 nets ended clean after eight passes, so the four violations of ``head9d`` came with those six resizes.
The rule check then found markers between the routed nets and held ones, and the five repair rounds went:

.. code-block:: text

   round        1    2    3    4    5
   nets routed  345  51   21   11   12
   markers      52   23   12   13   10     (49 of the first 52 corner spacing on M2 and M3)

   eco_edit: error: 10 markers left after 5 rounds

Two markers stood at the same spot from round 2 to round 5: a signal net with a pin there against a held clock net (``_057568_`` against ``clknet_3_1_0_clk_regs``, ``net34237`` against ``clknet_leaf_6_u_tables.g_build[0].build_clk``), which the repair keeps, so the signal net alone was routed into the same spot each round.
In two dense spots (near (27, 94) and (115, 96)) each round moved the marker to the next held neighbour of the net routed again.
A sixth round on ``head9f``'s result that routed also every signal net within 0.5 um of each marker on a net marked the round before routed 261 nets and left 80 markers; that rule was dropped.

Repair rounds for repeated markers (head9g and head9h)
======================================================

On the branch, ``eco_edit.py`` then routes the nets of a marker that names a net of a marker of the round before together, clock nets too, and without a block, and allows eight rounds.
``head9g`` is ``make FLOW_VARIANT=head9 signoff SIGNOFF_FLAGS=--record`` with the 122 resizes. The rule for repeated markers took its present form while the first route ran: the step's main process (the first route and the loop over the rounds, which is the same in both versions) had read the version before, which routed also every signal net within 0.5 um of such a marker (above), and every repair round, run as the script again in a process of its own, read the committed version.
Its rounds went:

.. code-block:: text

   round        1    2    3    4    5    6    7    8
   nets routed  366  61   34   15   10   6    4    2
   markers      67   24   9    5    4    2    1    0     (round 1: 64 of the check and the route's 4, one of them both)

   eco_edit: check 8: 2 boxes in 21 s, 0 markers between a routed net and another
   eco_edit: done in 5792 s

The make then went on to the own checks, whose ``eco`` prerequisite saw the script's new hash and made the ECO round again from the start, after removing ``head9g``'s results; that second round with the committed script from its first round on is ``head9h``.

``head9h`` made its rounds again with the same counts (366, 61, 34, 15, 10, 6, 4 and 2 nets routed; 67, 24, 9, 5, 4, 2, 1 and 0 markers; the step took 5,523 s), then the final report and GDS.
The own checks and the sign-off command then ran side by side on its database (``make FLOW_VARIANT=head9 own-checks``, and ``signoff run`` with ``-D variant=head9_eco -j 8 --record``, the make's serial chain stopped once the ECO stamp stood).
The own checks, against run ``head8``:

.. code-block:: text

   check_skew: clk 10313 clock pins (8 SRAM), latency 438.0 to 517.8 ps, spread 79.8 ps, worst clock slew 42.9 ps
   check_skew: clock tree 12731 input pins, worst transition 71.0 ps at clkbuf_0_u_store.g_bank[6].u_bank.capture_clk/A, 11 over 50 ps
     71.0 clkbuf_0_u_store.g_bank[6].u_bank.capture_clk/A, 71.0 clktwin_bank6/A, 55.1 clock_split_23/A,
     53.9 clkbuf_4_11__f_u_cell_in.in_clk/A, 52.8 clkbuf_0_clk/A, 51.3 clkrep_leaf_66/A, 51.0 and 50.5 two leaves
     of u_tables.active_clk, 50.7, 50.6 and 50.3 three leaves of clk_regs
   check_trunk: 93.6% of 11152.6 um on M5-M6-M7 (4205 segments under 0.5 um off M5-M6-M7, 447.7 um)
   check_final: 79112 instances, 79104 cells, 9.1% SLVT, 4307 hold buffers, 5 on SRAM inputs

   target                              head8      head9h
   clock-tree inputs over 50 ps        92         11 (worst 77.3 -> 71.0 ps)
   clk spread                          79.8 ps    79.8 ps
   trunk on M5 to M7                   94.1%      93.6% (the trunk nets routed again went lower)
   SLVT share                          8.9%       9.1%

The sign-off command (excerpt in ``runs/head9h_signoff.txt``):

.. code-block:: text

   FAIL  slack        40 of 42 items passed
         fail hold/func/FF: -0.003114 ns (at least 0), u_tables.tbl_b[128]$_DFF_P_/QN to u_tables.tbl_b[64]$_DFF_P_/SI; 2 of 22176 endpoints miss, by 0.003174 ns in all
         fail hold/shift/FF: -0.003114 ns (at least 0), u_tables.tbl_b[128]$_DFF_P_/QN to u_tables.tbl_b[64]$_DFF_P_/SI; 2 of 22176 endpoints miss, by 0.003174 ns in all
   OPEN  electrical   11 of 13 items passed (the 130 and 406 input-port pins of head8)
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL icicle_dmap (not signed off): 25 passed; failed: slack; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   recorded (runs/signoff.csv of the branch)   head8       head9h
   setup slack                                 +0.086 ps   +1.752 ps
   hold slack                                  +0.458 ps   -3.114 ps
   power                                       60.55 mW    60.44 mW
   cell area                                   11,063 um2  11,038.1 um2
   wire length (the command's reading)         443,497 um  443,529 um

Two scan paths inside ``u_tables``' tables, from one register's inverted output to the next register's scan input, miss hold at FF by 3.1 ps. The what-if before routing gave +0.54 ps at FF as the design's worst hold with the resizes made; on the routed and extracted database these two paths read -3.1 ps. How much of that comes from the resized buffers' delays and how much from the clock nets' new wires was not read.
Since a hold miss turns the verdict from OPEN to FAIL, the list is not merged, and the main line keeps ``head8``'s ECO round; the list, the step's new rules and the Makefile's pass limit stand on the branch ``clock-resizes`` (commit ``433243d``), with which ``make FLOW_VARIANT=head9 signoff`` gave this run.
A picture of ``head9g``'s routed database (the same rounds as ``head9h``) is ``runs/head9g_route.png``.

What follows
============

* The two hold misses of ``head9h`` at FF (``u_tables.tbl_b[128]`` to ``tbl_b[64]``, -3.1 ps, and ``tbl_c[132]`` to ``tbl_c[2]``, -0.06 ps (the 3.174 ps in all less the worst), both to a scan input): in the command's report both launch from ``clkbuf_leaf_0_u_tables.active_clk``, which the list made a BUFx12_ASAP7_75t_SL (29.1 ps from ``clktwin_u_tables``, launch clock at 251.4 ps), and both capture on leaves that kept their BUFx24 (``clkbuf_leaf_1``, capture clock at 298.7 ps, and ``clkbuf_leaf_65``, whose output reads 295.7 ps). ``scripts/clock_whatif.tcl`` at FF on ``head9h``'s final database and SPEF reads the same -3.114 ps; with that resize undone (``WI_EDITS`` one line, ``clkbuf_leaf_0_u_tables.active_clk`` back to BUFx24_ASAP7_75t_L, timed on the same wires without routing) it reads -0.260 ps, still at ``tbl_b[64]``'s scan input, with the next endpoint at +2.16 ps. That path needs more than the undone resize (a hold cell on the scan input's wire, or a later capture leaf), timed the same way; then the round again and the whole sign-off run before the branch is merged.
* The 11 inputs left: two on bank 6's capture-clock root and its twin, the rest on nets that the list's twins and repeaters split or at the ``clk`` root, and five leaves of 50.3 to 51.0 ps.
* The trunk share fell to 93.6% with the clock nets routed again; the ECO step may give trunk nets a lowest layer of M5 where their pins allow it.
* One ECO round at a time: the step's main process holds 17.9 GB while a repair round takes up to 19 GB more.
