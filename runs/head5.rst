===================================================================
head5: the listed ECO edits, routed again, through sign-off
===================================================================

Run ``head5`` is ``make signoff FLOW_VARIANT=head2 SIGNOFF_FLAGS=--record`` in run ``head2``'s clone at commit ``213425e``: every stage up to the final report reused from ``head2`` (their stamps held), the ECO round made again with the swaps of ``flow/eco_swaps.txt`` (one more than in ``head4``) and then the thirteen edits of ``flow/eco_edits.txt`` (``runs/edit.rst``), the sign-off output in a folder of its own.
The layout picture is ``runs/head5_route.png``; the edits add five cells and change eleven others, which the picture at this scale does not show apart from ``head2``'s.

It decided that the listed edits clear every pin of the design's own over the slew limit, and that the held-shape route misses a rule that the sign-off command checks: the verdict is SIGNOFF FAIL on routing and DRC, with electrical open.

Stages
======

=================== =========== ===================================================================
step                elapsed     result
=================== =========== ===================================================================
ECO swaps           about 4 min setup swaps, then the 38 listed
ECO edits           17 min      at 8 threads beside other runs: 101,982 fill cells out and back,
                                45 nets routed again in 9 passes, the router's count 0
ECO final report    about 6 min with its GDS
own checks          about 6 min as below
sign-off command    47 min      at ``-j 6``
=================== =========== ===================================================================

Own checks
==========

``check_skew``: ``clk`` spread 79.8 ps (pass), from ``u_store.g_bank[0]``'s SRAM clock pin at 437.7 ps to ``u_qr.row[0][47]`` at 517.5 ps; no register or SRAM clock pin over 50 ps; 92 of 12,731 clock-net inputs over 50 ps, worst 77.3 ps at ``clkbuf_leaf_16_u_tables.active_clk/A`` (107 and 106.5 ps in ``head4``).
``check_final``: 79,112 instances (fail; five more than ``head4``), 8.9% SLVT. ``check_trunk``: 94.1% of 11,152 um (fail; 94.2% in ``head4``).
``check_floorplan``, the scan flush of all 17 chains, the four-state start-up and the lane check passed.

Sign-off
========

The tool's lines are in ``runs/head5_signoff.txt``.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 438 s
           fail slew/func/SS_aged: 130 pins over; worst wire40380/A 0.1048 ns (at most 0.08), scan_in[15] 0.1048 ns (at most 0.08)
           fail slew/shift/SS_aged: 422 pins over; worst wire11117/A 0.1085 ns (at most 0.08), cell_data[129] 0.1085 ns (at most 0.08)
   FAIL  routing      5 of 7 items passed, 1979 s
           fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _009188_ and net26870 at 67.386 101.115 um
           fail rules/Corner_Spacing/M3: 3 in .../routing/violations.txt: _009188_ and net26870 at 67.383 101.118 um, net28875 and net31006 at 172.323 134.399 um, net28875 and net40206 at 170.487 144.624 um
   FAIL  drc          3 of 5 items passed, 2708 s
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (67.39, 101.11) in icicle_dmap; stock blocks have none
           fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (67.38, 101.12) in icicle_dmap, (170.49, 144.62) in icicle_dmap; stock blocks have none
   SIGNOFF FAIL icicle_dmap (not signed off): 24 passed; failed: routing, drc; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

================================ ============================= =============================
figure                           head5                         head4
================================ ============================= =============================
setup, aged SS, func             +0.086 ps                     +0.075 ps
hold, FF, func and shift         +0.557 ps                     +0.538 ps
hold, aged SS and TT             +2.45 and +0.64 ps            +11.7 and +8.8 ps
port skew (worst corner)         21.0 ps                       34.5 ps
pins over 80 ps, func            130 at aged SS, 0 at TT, FF   148, 4, 8
pins over 80 ps, shift, aged SS  422                           440
power, workload at TT            60.55 mW                      60.53 mW
IR drop                          VSS 2.96%                     VSS 2.96%
routing and DRC                  4 corner-spacing markers      clean
================================ ============================= =============================

* Slew: the 130 pins at aged SS in the functional mode are the 66 APB and scan input ports and the 64 buffer inputs on their nets, which the limits' port model puts over 80 ps before any wire or cell of the block. Every pin of the design's own is under 80 ps at every corner in that mode.
* In the shift mode 406 of the 422 are on input-port nets under the same model, which the limits give every functional input there. The other 16 are eight BUFx2 output buffers of ``llr_data`` and ``cell_ready`` and their ports, 80.4 to 85.1 ps under the shift mode's 10 fF port load: the design's own, found here. ``flow/eco_swaps.txt`` takes them to SLVT since commit ``43ae78b`` (72.7 ps worst in a ``replace_cell`` session on this run's sign-off data).
* Routing: four corner-spacing markers on M2 and M3, each between a net that the ECO edits routed again (``net26870``, the input of the resized ``_087274_``, and ``net28875``, the moved ``place28876``'s output) and a held net. The KLayout deck finds the same at three of them on the windows it drew. The detailed router counted no violation: it sees the held wires as a supply net's special shapes, and does not hold new wires to the corner-spacing rule against those.

What follows
============

The edits' route needs a rule check of the routed area once every net has its own wire again, with each marker between a routed net and another routed again with both nets ripped up.
A first version (``drt::check_drc`` over the bounding box of all routed nets, on an unmerged branch) did not run to the end: on ``head5``'s database that one check grew to 27.6 GB beside the other runs and the kernel stopped it. The check has to go by tiles, as the sign-off command's routing check does (strips of the die, each in a session of its own).
One tile of 20 by 20 um around the markers at (67.38, 101.12) um, checked alone on ``head5``'s final database, took 35 s and 3.3 GB at two threads and found both (``_009188_`` against ``net26870`` on M2 and M3), beside six markers between pairs of nets that the edits did not route (five corner spacing, one end-of-line keep-out), which the sign-off command did not report: a local check has to keep to the pairs with a routed net.
Until the step has that check the listed edits leave these markers, and the next whole run is ``make signoff`` with it in place.
