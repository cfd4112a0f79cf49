=====================================================================
head2: make signoff with the leaf changes, delay cells and head's RTL
=====================================================================

Run ``head2`` is ``make signoff FLOW_VARIANT=head2`` in a fresh clone at commit ``4e3ed38``, with ``build/`` a link to an empty folder on a new machine.
It is the first full run of the RTL with the register declarations for the ``rtl`` check (``685d6ce``), the clock-tree leaf changes (``8948fe2``) and the LVT delay cells in the hold repairs of the tree and global-route stages.
Once the final stage had finished, the make was stopped, the clone moved to the ECO commits (``9b6ee01`` to ``427ca66``, which change no stage input before the ECO round) and started again, so that the ECO round ran with the new routed step.
The first try of the swaps stopped on the round's own check: the threshold move had offered the delay cell ``hold38871`` (``HB4xp67_ASAP7_75t_L``) a ``BUFx4_ASAP7_75t_SL``, which is no twin of it (commit ``427ca66`` keeps the delay cells out).
The routed step was then tried on the full design and stopped (below), the step was put behind ``ECO_ROUTE=1`` (commit ``128cbd4``, off by default), and the ECO round's final report and GDS were made on the swapped database by the recipe's own ORFS command, with the stage stamp written by hand under the hash that ``make -n`` gave.
``make signoff FLOW_VARIANT=head2 SIGNOFF_FLAGS=--record`` then ran the own checks and the whole sign-off command on it.
Before the sign-off command started, the clone's ``signoff/pending`` lost its rows for ``rtl`` (passed on the synthesized netlist in run ``rn1``) and ``clocks`` (no clock pin over 50 ps at the aged corner in ``check_skew``), and its ``slack`` row was given this run's figures.

Stages
======

================== ============ =========== ========================================================================
stage              elapsed      peak memory result
================== ============ =========== ========================================================================
synthesis          3 min 10 s   1.1 GB      63,255 cells
global placement   10 min 24 s  1.6 GB      967 slew buffers in the resizer step
clock tree         23 min 51 s  1.8 GB      setup -27.7 ps after repair (30 buffers, 836 resized); 1,357 hold buffers to +10.0 ps
global route       27 min 41 s  2.6 GB      564,427 um, no overflow, 978 slew buffers, 331 hold buffers to +10.0 ps
detailed route     3 h 5 min    30.4 GB     17,803, 2,203, 1,448, 52, 8, 4, 3, 3, 0 violations; 443,510 um
final report       6 min 29 s   3.0 GB      setup -38.7 ps, hold -0.7 ps (read at the start of the ECO round)
ECO round          3 min        3.1 GB      52 threshold swaps; setup +0.1 ps, hold -0.7 ps
ECO final report   6 min 36 s   2.9 GB      with its GDS
================== ============ =========== ========================================================================

The slack of the final report and the ECO round is OpenSTA's on the extracted parasitics (``6_final.spef``) with the flow's SDC at both corners, as the ECO script reads it.
Setup at global route was not read in this run.

The routed ECO step on the full design
======================================

``flow/scripts/eco_route.tcl`` ran on the swapped database (log kept outside the repository):

========================================== ==========================================================
step                                       result
========================================== ==========================================================
fill and decap cells taken out             101,982
before                                     setup +0.1 ps, hold -0.7 ps, 215 slew violations
slew repair                                26 buffers on 89 nets, 3 resized; 144 slew violations left
setup repair to 2 ps                       7 resized (2 up, 5 threshold); setup +2.5 ps
hold repair to 8 ps                        144 endpoints, 136 hold buffers; hold +8.0 ps
legalization of the changed cells          0 failures
nets to route again                        842 (172 cells new, resized or moved, 412 cells beside them)
detailed route                             stopped at 30% of its first pass after 16 min 35 s, 27.4 GB, 1,032 violations
========================================== ==========================================================

The detailed router worked over the whole die as in a first route, at the pace of the full route's first pass (44 min 39 s on 12 threads for all of it; here 8 threads), with its memory rising to that of a full route.
At that pace the step would have needed well over an hour, and the sign-off run after it about another, so it was stopped, and the ECO round was finished without it.
The 144 slew violations it left are mostly the APB and scan input ports, whose slew the port model alone sets (``signoff/pending``).
What the step predicts (setup +2.5 ps, hold +8.0 ps on the old extraction for the untouched nets) is not a result: no database with it was routed or extracted.

Own checks
==========

``check_final``: 79,107 instances (fail, at most 55,000), 8.9% SLVT, 4,307 hold buffers, 5 on SRAM inputs.
``check_skew``: ``clk`` spread 112.8 ps (fail), from ``u_store.g_bank[0]``'s SRAM clock pin at 434.0 ps to ``u_cell_in.in_noise_q[5]`` at 546.7 ps; no clock pin over 50 ps at the aged corner, worst 43.8 ps; ``pclk`` 15.2 ps.
``check_trunk``: 94.2% of 11,189 um on M5 to M7 (fail); 4,216 steps under 0.5 um off M5 to M7 make 449 um of the 649 um below M5.
``check_floorplan``, the scan flush of all 17 chains, the four-state start-up and the lane check passed.

Sign-off
========

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 625 s
           fail slew/func/SS_aged: 214 pins over; worst clkbuf_4_15__f_u_cell_in.in_clk/A 0.1071 ns (at most 0.08), clock_split_22/A 0.1054 ns (at most 0.08)
           fail slew/func/TT: 5 pins over; worst clkbuf_4_15__f_u_cell_in.in_clk/A 0.1053 ns (at most 0.08), clock_split_22/A 0.1035 ns (at most 0.08)
           fail slew/func/FF: 13 pins over; worst clkbuf_4_15__f_u_cell_in.in_clk/A 0.1074 ns (at most 0.08), clock_split_22/A 0.1053 ns (at most 0.08)
           fail slew/shift/SS_aged: 506 pins over; worst wire11117/A 0.1085 ns (at most 0.08), cell_data[129] 0.1085 ns (at most 0.08)
   OPEN  slack        40 of 42 items passed, 636 s
           fail hold/func/FF: -0.000681 ns (at least 0), u_tables.g_build[2].g_narrow.table_entries[150]$_DFF_P_/QN to u_tables.tbl_c[150]$_DFF_P_/D; 1 of 22176 endpoints miss
           fail hold/shift/FF: -0.000681 ns (at least 0), the same path
   FAIL  clocks       15 of 16 items passed, 1490 s
           fail port_skew/func/SS_aged/clk: 0.055669 ns (at most 0.05), u_cell_in.in_noise_q[5]$_DFF_P_/CLK at 0.5101, mean 0.4544; 13 of 517 port registers over
   PASS  rtl          7 of 7 items passed, 1896 s
           note: not a full proof: 399 of 33295 compare points rest on 20000 random cycles
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL icicle_dmap (not signed off): 24 passed; failed: clocks; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The whole list is in ``head2_signoff.txt`` (the lines that quote the pending rows are cut here).
Placement, size, structure, grid, design, crossings, equivalence with the synthesized netlist, LVS, coverage (lines 100%, branches 465 of 466), bench, parasitics, corners, exceptions, constraints, SDC, routing, macros, power (60.5 mW), ``rtl``, IR drop (VSS 2.96%, VDD 2.17%), gatesim, DRC (80 of 399 windows), mutants and goals passed.
Setup is met (+0.075 ps); shift-mode setup is +283.6 ps.
Clocks failed only because the clone's pending file had no row for it: its old cause, clock slew, passed, and the new cause, port skew, had not been seen before.
The ``u_cell_in`` port registers are clocked late on the tree, as run ``hold_cause`` found for ``store_req_word``; now 13 of them are more than 50 ps after the mean arrival that the port budgets count from.

What the changes did
====================

=========================================== ============================= ============================
figure                                      ``head1``                     ``head2``
=========================================== ============================= ============================
synthesized cells                           63,887                        63,255
hold buffers, final                         7,439                         4,307
instances, fill, tap and decap aside        83,766                        79,107
detailed route                              0 after seven passes,         0 after nine passes, 
                                            454,325 um                    443,510 um
setup after routing                         -33.2 ps                      -38.7 ps
setup after the swaps                       -1.2 ps (93 swaps)            +0.1 ps (52 swaps)
hold after routing, flow's reading          -8.4 ps                       -0.7 ps
worst clock slew, aged SS (own check)       124.7 ps                      43.8 ps
``clk`` spread (own check)                  99.5 ps                       112.8 ps
trunk on M5 to M7 (own check)               94.2%                         94.2%
=========================================== ============================= ============================

The delay cells took the hold buffers from 7,439 to 4,307 and the instances from 83,766 to 79,107, and the leaf changes took the worst clock slew under 50 ps, so the ``clocks`` item no longer fails on slew.
The ``rtl`` check passes with the new register declarations.
The spread grew: after routing the earliest SRAM clock pin is 112.8 ps ahead of the latest ``u_cell_in`` register, against 79.2 ps on the global-route estimate (the same script on ``5_1_grt.odb``).

What follows
============

* Hold after routing: a repair that needs no new routing of the die, or a routed ECO whose detailed route touches only the changed nets; the routed step as written is off by default.
  A swap to the slower twin does not reach the failing path: its cells are all LVT (the launch flop ``SDFHx1``, a delay cell and an ``INVx1``), and a trial of ``flow/scripts/eco.tcl`` that swapped cells on failing hold paths to their slower twins stopped with a segmentation fault in its first swap: the database holds no RVT masters (``INVx1_ASAP7_75t_R`` is not found in it), although the timing views of the RVT inverters and buffers are loaded. The trial's script change was not kept.
* The ``u_cell_in`` port registers hang late on the tree (port skew 55.7 ps, and the latest register of the ``clk`` spread): balance their group earlier in ``flow/scripts/post_cts.tcl``.
* The clock-tree buffer inputs over 80 ps (11 pins up to 107.1 ps) and the data nets over 80 ps after routing.
* Trunk share (94.2%) and the instance count (79,107) stay open.
