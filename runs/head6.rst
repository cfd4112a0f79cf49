=======================================================
head6: output-buffer swaps for the shift mode's slew
=======================================================

Run ``head6`` is run ``head5`` again at commit ``43ae78b``, which adds eight threshold swaps to ``flow/eco_swaps.txt``: the BUFx2 output buffers of ``llr_data`` and ``cell_ready`` that read 80.4 to 85.1 ps under the shift mode's 10 fF port load in ``head5`` go to SLVT.
It is ``make signoff FLOW_VARIANT=head2 SIGNOFF_FLAGS=--record`` in a second clone of run ``head2``'s, started while ``head5``'s sign-off run was still going: its build folder is a copy of ``head2``'s, and the clone was mounted at the first clone's path in a mount namespace of its own, since the stage hashes include the RTL files' absolute paths. Every stage up to the final report was reused (their stamps held) and the ECO round was made again.
The layout is ``head5``'s (``runs/head5_route.png``): the swaps change no placement and no wire, and the edits' route came out the same.

It decided that the slew item's misses are now all on input-port nets under the limits' port model, in both modes.

Own checks
==========

As in ``head5``: ``clk`` spread 79.8 ps (pass), 92 clock-net inputs over 50 ps (worst 77.3 ps), 79,112 instances (fail), 8.9% SLVT, trunk 94.1% (fail); the floorplan check, the scan flush of all 17 chains, the four-state start-up and the lane check passed.

Sign-off
========

The tool's lines are in ``runs/head6_signoff.txt``.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 420 s
           fail slew/func/SS_aged: 130 pins over; worst wire40380/A 0.1048 ns (at most 0.08), scan_in[15] 0.1048 ns (at most 0.08)
           fail slew/shift/SS_aged: 406 pins over; worst wire11117/A 0.1085 ns (at most 0.08), cell_data[129] 0.1085 ns (at most 0.08)
   FAIL  routing      5 of 7 items passed, 2102 s
   FAIL  drc          3 of 5 items passed, 2488 s
   SIGNOFF FAIL icicle_dmap (not signed off): 24 passed; failed: routing, drc; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

* Slew in the shift mode: 422 to 406 pins at aged SS, every one on an input-port net (204 input ports and 202 cell inputs on their nets), which the limits drive with BUFx2 into 10 fF there. In the functional mode the 130 are unchanged, all on APB and scan input-port nets.
* Routing and DRC: the same four and three corner-spacing markers as in ``head5``, at the same places, from the edits' route.
* Setup (+0.086 ps), hold (+0.557 ps at FF, +0.64 ps at TT, +2.45 ps at the aged corner), port skew (21.0 ps), power (60.55 mW) and IR drop (VSS 2.96%) read as in ``head5``.

What follows
============

As for ``head5``: a tiled rule check in the edits' step, with each marked pair routed again, and then the next whole run.
