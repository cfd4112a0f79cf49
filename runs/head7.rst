=====================================================================
head7: make signoff from an empty build, with the edits' rule check
=====================================================================

Run ``head7`` is ``make signoff FLOW_VARIANT=head7 SIGNOFF_FLAGS=--record`` in a fresh clone at commit ``41a3b37``, with ``build/`` a link to an empty folder on a new machine, so every stage from synthesis on was made again.
While the detailed route ran, the clone was moved to commit ``fe98dce`` (``eco_edit.py`` only: each check and repair route in a process of its own), and the ECO round ran with it.
That round stopped after its third round with one marker left (below); the clone was moved to commit ``a0b90f4`` (``eco_edit.py`` only: the repair route blocks the marked spot), and ``make signoff`` was started again: every stage before the ECO round kept its stamp, and the round and the sign-off run were made again.
The stage hashes were computed when each ``make`` started, so the ECO stamp of the first try was named by ``41a3b37``'s script; no result depends on the name.
The sign-off run failed only on the ``routing`` and ``drc`` rows of ``signoff/pending``, under which nothing failed any more; the rows were taken out (commit ``5d78569``) and the sign-off command was run again on the same databases with ``--record`` (``head7r``).

It decided that the edits' step, with its rule check and repair rounds, leaves no marker for the command's routing check and DRC, and that the flow repeats on a new machine: every stage up to the final report gave run ``head2``'s figures.

Stages
======

================== ============ =========== ========================================================================
stage              elapsed      peak memory result
================== ============ =========== ========================================================================
synthesis          1 min 20 s   1.1 GB      63,255 cells (as ``head2``)
floorplan          51 s         0.9 GB
global placement   5 min 18 s   1.6 GB
clock tree         8 min 8 s    1.8 GB      30 buffers and 836 resized in the setup repair, 1,357 hold buffers (as ``head2``)
global route       9 min 32 s   2.6 GB      564,427 um, no overflow, 978 slew buffers, 331 hold buffers (as ``head2``)
detailed route     1 h 1 min    30.4 GB     17,803, 2,203, ... 8, 4, 3, 3, 0 violations; 443,510 um (as ``head2``)
final report       2 min 35 s   2.9 GB
ECO edits          12 min 12 s              45 nets routed, check 4 markers; three rounds (below)
================== ============ =========== ========================================================================

The stages ran about three times faster than on ``head2``'s machine, at the same pinned thread counts, with the same results.

The ECO round
=============

46 listed swaps and 98 threshold swaps in all, 4,215 delay cells kept, and the 13 edits (12 cells new or resized, 45 nets routed again with 79,567 held), as in ``head6``.

First try, each check and route in a process of its own (``fe98dce``): the check after the route found ``head6``'s four corner-spacing markers (42 boxes, 149 s), so the check now sees what the command sees.
Routing both nets of each marker again over the box of their pins left 3 new markers, then 1 (``clknet_leaf_17_u_tables.g_build[3].build_clk`` against ``net34321``, M3), and the step stopped after its third round.
On a copy of that database two further tries were made by hand:

* every signal net with a wire within 0.5 um of the marker routed with it (39 nets): 8 markers, then 222 nets to route; stopped. Routing more nets against held shapes makes more markers.
* only the marker's non-clock net, with the marked spot blocked on its layer (0.05 um around the marker) for the route: no marker left after one round, and a check over all 51 nets that the round had routed found none.

Second try (``a0b90f4``): route 1 clean, check 1 the four markers; round 2 (``net26870``, ``net28875`` routed again, four spots blocked) 3 markers; round 3 (the same two nets, three spots blocked) none. The step took 732 s.

Own checks
==========

As in ``head6``: ``clk`` spread 79.8 ps (pass), 92 clock-net inputs over 50 ps (worst 77.3 ps at ``clkbuf_leaf_16_u_tables.active_clk/A``), 79,112 instances (fail), 8.9% SLVT, trunk 94.1% (fail; 453.8 um of the 659 um below M5 in 4,239 steps under 0.5 um); the floorplan check, the scan flush of all 17 chains, the four-state start-up and the lane check passed.

Sign-off
========

The tool's lines are in ``runs/head7_signoff.txt`` (run ``head7r``, the whole command again after the two rows came out; the first run's lines differ only in the two stale rows and a hold figure of 0.557 ps that the records of earlier runs carried).

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 266 s
           fail slew/func/SS_aged: 130 pins over; worst wire40380/A 0.1048 ns (at most 0.08), scan_in[15] 0.1048 ns (at most 0.08)
           fail slew/shift/SS_aged: 406 pins over; worst wire11117/A 0.1085 ns (at most 0.08), cell_data[129] 0.1085 ns (at most 0.08)
   PASS  routing      6 of 6 items passed, 784 s
   PASS  drc          3 of 3 items passed, 1212 s
   SIGNOFF OPEN icicle_dmap (not signed off): 26 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

* Routing and DRC pass: the four corner-spacing markers of runs ``head5`` and ``head6`` are gone, and the deck's 80 windows hold no marker in a rule that stock blocks keep.
* In the first sign-off run of ``make signoff`` both items failed only with ``nothing fails under the pending row``: the rows of ``signoff/pending`` had to come out.
* Electrical is open as in ``head6``: every pin over 80 ps is on an input-port net under the limits' port model.
* Setup +0.086 ps, hold +0.534 ps at the worst corner and mode (``runs/signoff.csv``), power 60.55 mW, as in ``head6`` to the figures shown.

The lock item is not applicable in the clone, which lies outside the folder that holds the locked limits.

What follows
============

* The clock-tree transition (92 inputs over 50 ps) with more twins: a trial on this run's database is in ``runs/check.rst`` (``edit5``).
* The trunk share and the instance count, which the ECO round does not reach.
