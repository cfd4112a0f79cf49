================================================================
head1: make signoff at the head with the flow changes of 595836d
================================================================

Run ``head1`` is ``make signoff FLOW_VARIANT=head1`` in a fresh clone at commit ``c4afd3a``, with ``build/`` a link to an empty folder.
It is the first full run of the flow changes merged after ``rebuild1``: ``scan_mode`` free in the flow's SDC, the chain-end buffers at their ``scan_out`` ports, and the single-sink leaf buffers moved on the clock tree.
The RTL is the frozen one (7e0e13f), and synthesis gave the same netlist as ``base3r``'s but for source paths.
Once the ECO round had finished, the make was stopped and started again with ``SIGNOFF_FLAGS=--record`` (commit ``6aaaca4`` picked into the clone, which changes no stage input), so the own checks and the whole sign-off run ran on the ECO round's database and the figures went into ``runs/signoff.csv``.

Stages
======

================== ============ =========== ========================================================================
stage              elapsed      peak memory result
================== ============ =========== ========================================================================
synthesis          2 min 35 s   1.1 GB      63,887 cells
global placement   8 min 1 s    1.5 GB
clock tree         16 min 57 s  1.8 GB      setup -31.0 ps after repair; hold repair stopped at -19.9 ps (RSZ-0064)
global route       28 min 50 s  2.6 GB      578,720 um, 945 slew buffers, 640 hold buffers; -59.8 ps
detailed route     2 h 52 min   30.6 GB     17,972, 2,311, 1,567, 30, 3, 3, 0 violations; 454,325 um
final report       5 min 18 s   3.0 GB      setup -33.2 ps, hold -8.4 ps
ECO round          9 min        3.1 GB      93 threshold swaps; setup -1.2 ps; with its final report and GDS
================== ============ =========== ========================================================================

The slack at global route is OpenSTA's on ``5_1_grt.odb`` with global-route parasitics.
From the empty folder to the ECO round's GDS took 4 h 8 min, on 15 cores shared with the clock-tree and global-route trials of runs ``leaf1`` to ``leaf5`` and ``hold_cause``.

Sign-off
========

.. code-block:: text

   FAIL  slack        39 of 42 items passed, 468 s
           fail setup/func/SS_aged: -0.001239 ns (at least 0), u_cancel.job_valid$_SDFF_PN0_/QN to u_cancel.product[2][24]$_DFF_P_/D; 1 of 22229 endpoints miss
           fail hold/func/FF: -0.007443 ns (at least 0), cell_data[93] to u_cell_in.store_req_word[93]$_DFF_P_/D; 40 of 22176 endpoints miss, by 0.1487 ns in all
           fail hold/shift/FF: -0.003944 ns (at least 0), u_qr.x1[0][8]$_DFF_P_/QN to u_tables.srch_noise[2]$_DFF_P_/SI; 3 of 22176 endpoints miss
   OPEN  clocks       14 of 16 items passed, 1128 s
           fail slew/func/TT: 122.2 ps (at most 50), u_cell_in.store_req_word[54]$_DFF_P_/CLK; 2 of 10539 pins over
   OPEN  electrical   7 of 13 items passed, 465 s
           fail slew/func/SS_aged: 267 pins over; worst u_cell_in.store_req_word[54]$_DFF_P_/CLK 0.1247 ns (at most 0.08)
   OPEN  rtl          5 of 6 items passed, 2054 s
           fail registers: 334 of 10764 registers' next states differ from the RTL
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row icicle_dmap:record: remove the row
           note: 16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL icicle_dmap (not signed off): 23 passed; failed: slack, record; open: rtl, clocks, electrical

The whole list is in ``head1_signoff.txt``.
Placement, size, structure, grid, design, macros, crossings, equivalence with the synthesized netlist, LVS, parasitics, corners, bench, power (60.6 mW), constraints, exceptions, SDC, IR drop (VSS 2.96%, VDD 1.88%), routing (no violation), gatesim, coverage (lines 100%, branches 465 of 466), DRC (80 of 399 windows) and mutants passed.
Slack failed because ``signoff/pending`` had no row for it, since ``rebuild1`` had met it; the record failed only on its pending row, because the run wrote the figures it would have compared.

What the changes did
====================

=========================================== ============================= ============================
figure                                      ``rebuild1`` (``base3r``)     ``head1``
=========================================== ============================= ============================
``scan_out`` and reset bypass pins over 80  40 at global route            0
slew pins over 80 ps, func, aged SS         309 (worst 308 ps)            267 (worst 125 ps)
clock pins over 50 ps (TT)                  1, 148.1 ps                   2, 122.2 ps
setup at global route                       -69.9 ps                      -59.8 ps
setup after routing                         -29.4 ps                      -33.2 ps
setup after the ECO round                   +0.06 ps (165 swaps)          -1.2 ps (93 swaps)
hold, FF, after the ECO round               +2.6 ps                       -7.4 ps (40 endpoints)
hold buffers                                7,402                         7,439
instances, fill, tap and decap aside        83,692                        83,766
``clk`` spread (own check)                  81.3 ps                       99.5 ps
trunk on M5 to M7 (own check)               93.5%                         94.2%
=========================================== ============================= ============================

The chain ends and the reset feed-throughs are fixed, so the slew list is now led by two clock pins of ``u_cell_in``, whose leaf buffer sits 60 to 90 um from them (the single-sink rule did not take a net with two sinks), clock split buffers' inputs up to 107 ps, data nets up to 94 ps after routing, and the APB and scan input ports.
Those 66 ports and the 63 buffers on their nets (129 of the 267 pins, 80.5 to 109.7 ps) cannot be mended in the block: the limits drive each with ``BUFx2_ASAP7_75t_R`` into 10 fF, which gives 79 ps at the aged corner before any wire or pin of ours.
The hold misses in functional mode are the cell port's data into ``u_cell_in.store_req_word``, whose registers are clocked about 56 ps after the mean arrival that the port budget counts from (run ``hold_cause``); the tree's hold repair had stopped at -19.9 ps on them, and after routing 40 remained.
The spread grew because ``u_cancel``'s output gate, delayed twice for setup, now holds the latest register.

What follows
============

* The clock-tree script at the head splits leaf nets whose registers span more than 40 um and moves buffers to far clustered registers (run ``leaf5``, ``leaf.rst``), and hold repair may use the LVT delay cells.
* The RTL at the head has the register declarations that the ``rtl`` check needs (run ``rn1``).
* Not yet done: a hold ECO that inserts buffers on the routed database (the round swaps flavours only), a slew margin in the flow's repair for the data nets that routing pushes over 80 ps, and the setup miss of 1.2 ps, which the swaps alone no longer close.

Own checks
==========

``check_final``: 83,766 instances (fail, at most 55,000), 8.6% SLVT, 7,439 hold buffers, 49 on SRAM inputs.
``check_skew``: ``clk`` spread 99.5 ps (fail), 6 clock pins over 50 ps at the aged corner, worst 124.7 ps; ``pclk`` 12.9 ps.
``check_trunk``: 94.2% of 11,092 um on M5 to M7 (fail).
``check_floorplan``, the scan flush of all 17 chains, the four-state start-up and the lane check passed.
