===========================================================
head4: five more listed swaps for the clock spread
===========================================================

Run ``head4`` is run ``head3`` again with five more swaps in ``flow/eco_swaps.txt`` (commit ``9e7367b``): ``make signoff FLOW_VARIANT=head2 SIGNOFF_FLAGS=--record`` in run ``head2``'s clone, every stage up to the final report reused from ``head2``, the ECO round made again, the sign-off output in a folder of its own.
The layout is ``head2``'s (``runs/head2_route.png``); the round changed 89 masters and no placement or wire.

It decided that the clock-spread target closes by swaps on this database, and that the sign-off verdict stays OPEN on the slew item alone.

The swaps
=========

After ``head3`` the spread over every register and SRAM clock pin was 89.2 ps at aged SS against 80: from ``u_store.g_bank[0]``'s SRAM clock pin at 434.0 ps to 21 registers over 514 ps, the 13 ``u_cell_in`` registers under ``clkbuf_4_15__f_u_cell_in.in_clk`` (523.2 ps) and 8 ``u_tables.active_clk`` registers under ``clkbuf_leaf_66``.
The SRAM pins cannot be clocked later by a swap (their chains are LVT already), so the late end moved: three more delay buffers before ``u_cell_in``'s clock gate and the leaf buffer ``clkbuf_leaf_66_u_tables.active_clk`` go to SLVT.
The registers of ``u_qr.row_clk``, which the tree stage delays on purpose for setup (``useful_skew_0``), are then the latest at 513.8 ps, and were left as they are.
``place29808``, a ``BUFx3`` whose own output read 83.8 ps, goes to SLVT as well.
They were tried as for ``head3``, on ``head3``'s sign-off timing in a session for each mode and corner, before they were listed.

Stages
======

=================== =========== ===================================================================
step                elapsed     result
=================== =========== ===================================================================
ECO swaps           4 min 20 s  52 setup swaps, then 37 listed; the flow's reading: setup +0.1 ps, hold +0.5 ps
swaps made          9 s         89 threshold swaps, every routed net kept
ECO final report    5 min 46 s  with its GDS
own checks          5 min       as below
sign-off command    39 min      at ``-j 6``
=================== =========== ===================================================================

Own checks
==========

``check_skew``: ``clk`` spread 79.8 ps (pass; 89.2 ps in ``head3``), from ``u_store.g_bank[0]``'s SRAM clock pin at 434.0 ps to ``u_qr.row[0][47]`` at 513.8 ps; no register or SRAM clock pin over 50 ps; the transition at clock-net inputs fails as in ``head3`` (107 of 12,726 pins over 50 ps, worst 106.5 ps at ``clkbuf_4_15__f_u_cell_in.in_clk/A``); ``pclk`` 15.2 ps.
``check_final``: 79,107 instances (fail), 8.9% SLVT. ``check_trunk``: 94.2% (fail).
``check_floorplan``, the scan flush of all 17 chains, the four-state start-up and the lane check passed.
The spread passes by 0.2 ps.

Sign-off
========

The tool's lines are in ``runs/head4_signoff.txt``.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 479 s
   PASS  slack        42 of 42 items passed, 481 s
   PASS  clocks       16 of 16 items passed, 1059 s
   SIGNOFF OPEN icicle_dmap (not signed off): 26 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

================================ =========================================================================
figure                           head4 (head3)
================================ =========================================================================
setup, aged SS, func             +0.075 ps (+0.075 ps)
hold, FF, func and shift         +0.538 ps (+0.538 ps)
hold, aged SS and TT             +11.7 and +8.8 ps (+22.6 and +10.4 ps)
port skew, clk                   22.6 ps at aged SS, 29.5 at TT, 34.5 at FF (34.1, 35.5, 37.0)
pins over 80 ps, func            148 at aged SS, 4 at TT, 8 at FF (149, 4, 8)
pins over 80 ps, shift, aged SS  440 (441)
power, workload at TT            60.53 mW
IR drop                          VSS 2.96%, VDD 2.17%
DRC, LVS, routing                clean
================================ =========================================================================
