======================================================================
head3: listed threshold swaps on run head2's routed database
======================================================================

Run ``head3`` is ``make signoff FLOW_VARIANT=head2 SIGNOFF_FLAGS=--record`` in run ``head2``'s clone, moved to commit ``f181a35``, with the sign-off command's output in a folder of its own (``SIGNOFF_OUT``) so that ``head2``'s stayed readable.
No input of a stage up to the final report changed between ``4e3ed38`` and ``f181a35``, so their stamps held and only the ECO round was made again: the resizer's setup swaps as in ``head2``, then the 32 swaps listed in ``flow/eco_swaps.txt``.
The layout is ``head2``'s: a swap between an LVT cell and its SLVT twin changes no placement and no wire, so ``runs/head2_route.png`` shows this run's layout too.

It decided that the hold miss and the port-skew miss of ``head2`` close without new routing, and that what stays open in sign-off is the slew item alone.

How the swaps were chosen
=========================

The swaps were chosen on ``head2``'s sign-off timing: the command's own layout, extracted parasitics, Liberty and SDC, read in one OpenSTA session for each mode and corner as the command reads them, with the candidate swaps made by ``replace_cell``.
The sessions and their scripts are not part of the repository; the list and the figures it was chosen on are in ``flow/eco_swaps.txt``.

* Hold: the FF miss (``u_tables.tbl_c[150]``, -0.68 ps) and 25 other endpoints under 3 ps are ``tbl_c`` and ``tbl_f`` registers on two leaves of ``u_tables.active_clk`` that take 52 ps a stage at FF. Their two leaf buffers go to SLVT, which clocks them earlier.
* Port skew: the 15 port registers under ``clkbuf_3_7_0_u_cell_in.in_clk`` (``u_cell_in.in_noise_q`` and ``store_req_word``) sit at the far end of a 130 um net with 99 to 105 ps of transition at its far pins. The branch's three buffers and the last two delay buffers before ``u_cell_in``'s clock gate go to SLVT.
* Slew: the drivers of pins over 80 ps at aged SS whose own output transition sets the pin's (flops with three to five loads, ``AO21x1``, ``INVx1``, small buffers), and the buffers and clock buffers on long nets, where the swap helps less.

In those sessions, before and after the whole list:

=================================== ===================== =====================
figure                              before (head2)        after
=================================== ===================== =====================
worst setup, aged SS, func          +0.08 ps              +0.08 ps
worst hold, FF, func and shift      -0.68 ps              +0.54 ps
endpoints under 3 ps of hold, FF    26                    14
worst hold, aged SS                 +25.6 ps              +22.6 ps
latest port register, aged SS       510.1 ps              488.2 ps
pins over 80 ps, aged SS, func      214                   149
pins over 80 ps, aged SS, shift     506                   441
=================================== ===================== =====================

Stages
======

=================== =========== ===================================================================
step                elapsed     result
=================== =========== ===================================================================
ECO swaps           2 min 50 s  52 setup swaps, then 32 listed; the flow's reading: setup +0.1 ps, hold +0.5 ps
swaps made          8 s         84 threshold swaps, 79,607 routed nets kept
ECO final report    5 min 54 s  with its GDS
own checks          6 min       as below
sign-off command    50 min      at ``-j 6``
=================== =========== ===================================================================

Own checks
==========

``check_final``: 79,107 instances (fail, at most 55,000), 8.9% SLVT, 4,307 hold buffers, 5 on SRAM inputs.
``check_skew``: ``clk`` spread 89.2 ps (fail), from ``u_store.g_bank[0]``'s SRAM clock pin at 434.0 ps to ``u_cell_in.in_noise_q[5]`` at 523.2 ps (112.8 ps in ``head2``); no register or SRAM clock pin over 50 ps, worst 43.8 ps; ``pclk`` 15.2 ps.
``check_trunk``: 94.2% of 11,189 um on M5 to M7 (fail), as in ``head2``.
``check_floorplan``, the scan flush of all 17 chains, the four-state start-up and the lane check passed.

``check_skew`` measures a further target since this run: the transition at every input pin on a clock net, which the requirement holds to 50 ps at the aged corner.
The sign-off command judges the register and SRAM clock pins against 50 ps; the inner pins of the tree it judges against the 80 ps data limit only, since with propagated clocks the timer gives them the data limit (its slew report shows 0.080 at ``clkbuf_4_15__f_u_cell_in.in_clk/A``).
The make in this run used the script without it; it was run on the same final database and SPEF afterwards, and it fails:

====================================== ============= ============ =================================================
database                               input pins    over 50 ps   worst
====================================== ============= ============ =================================================
head2, clock-tree stage (estimate)     12,726        54           133.7 ps at ``clkbuf_0_clk/A``
head2, final (extracted)               12,726        109          107.1 ps at ``clkbuf_4_15__f_u_cell_in.in_clk/A``
head3, final (extracted)               12,726        107          106.5 ps at ``clkbuf_4_15__f_u_cell_in.in_clk/A``
====================================== ============= ============ =================================================

The pins over are the inputs of buffers on long tree nets above the leaves (130 to 195 um on M5 and M6), of the tree builder's buffers that drive up to 17 ``BUFx24`` inputs, and of the two loads on the ``clk`` port's net, which runs 127 um from the pin to the root buffer.
They need a different tree, not an ECO swap: the trials in ``runs/tree.rst``.

Sign-off
========

While the own checks ran, before the sign-off command started, the clone's ``signoff/pending`` lost its rows for ``slack`` and ``clocks``, which had passed in the sessions above.
The tool's lines are in ``runs/head3_signoff.txt``.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 388 s
           fail slew/func/SS_aged: 149 pins over; worst clkbuf_4_15__f_u_cell_in.in_clk/A 0.1065 ns (at most 0.08), clkbuf_0_clk/A 0.1052 ns (at most 0.08)
           fail slew/func/TT: 4 pins over; worst clkbuf_4_15__f_u_cell_in.in_clk/A 0.1057 ns (at most 0.08), clock_split_22/A 0.1037 ns (at most 0.08)
           fail slew/func/FF: 8 pins over; worst clkbuf_4_15__f_u_cell_in.in_clk/A 0.1083 ns (at most 0.08), clock_split_22/A 0.1062 ns (at most 0.08)
           fail slew/shift/SS_aged: 441 pins over; worst wire11117/A 0.1085 ns (at most 0.08), cell_data[129] 0.1085 ns (at most 0.08)
   PASS  slack        42 of 42 items passed, 391 s
   PASS  clocks       16 of 16 items passed, 1323 s
   SIGNOFF OPEN icicle_dmap (not signed off): 26 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

================================ ===================================================================================
figure                           head3 (head2)
================================ ===================================================================================
setup, aged SS, func             +0.075 ps (+0.075 ps), ``u_llr.scale_index`` to ``u_llr.partial_sum[47]``
hold, FF, func and shift         +0.538 ps (-0.681 ps), ``u_cfg.cfg_length[6]`` to ``u_cell_in.final_index_q[6]``
port skew, clk, aged SS          34.1 ps (55.7 ps), ``u_cell_in.in_noise_q[5]`` at 488.2 ps against a mean of 454.1
port skew, clk, TT and FF        35.5 and 37.0 ps (47.9 and 43.3 ps)
register clock-pin slew          40.1 ps at TT, 43.8 ps at aged SS
power, workload at TT            60.52 mW (60.52 mW)
IR drop                          VSS 2.96%, VDD 2.17%
DRC, LVS, routing                clean
================================ ===================================================================================

Of the 149 pins over 80 ps at aged SS in func, 133 are on port nets: the 66 APB and scan input ports and 64 buffer inputs on their nets, which the limits' port model (``BUFx2_ASAP7_75t_R`` into 10 fF) puts near 79 ps before any wire or cell of the block, and the ``clk`` port at 91.1 ps with the two inputs on its net.
The other 16 are on long nets: four clock-tree buffer inputs up to 106.5 ps and 12 data pins up to 89.1 ps, whose wires the swaps cannot shorten.

What follows
============

The slew item can close in the block only for the ``clk`` port and the 16 long-net pins, and with them the clock-tree transition target: a root buffer beside each clock port and a tree whose upper nets stay short, then a full run.
The 130 pins on the APB and scan port nets stay open with the limit that sets them.
