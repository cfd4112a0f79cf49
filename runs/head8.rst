=====================================================================
head8: the ECO round and sign-off again with the pin-aware repair
=====================================================================

Run ``head8`` is ``make signoff FLOW_VARIANT=head7 SIGNOFF_FLAGS=--record`` in run ``head7``'s clone at commit ``5669d0d``, whose repair rounds block a marked spot only for a net whose pins keep 0.1 um clear of it and route both nets of a marker together when each has a pin there (``runs/check.rst``, ``edit5``).
Every stage up to the final report kept ``head7``'s stamp; the ECO round and the whole sign-off run were made again, so this run's figures are those of ``make signoff`` at ``5669d0d``.

It decided that the step as committed clears the markers on the full design, and the figures of the README come from it.

The ECO round
=============

Swaps and edits as in ``head7``; route 1 clean and check 1 the same four corner-spacing markers.
Round 2 routed ``_009188_`` and ``net26870`` together (each has a pin at their two markers) and ``net28875`` with two spots blocked: 3 markers; round 3 routed ``net26870`` and ``net28875`` again with three spots blocked: none. The step took 735 s.

Own checks
==========

As in ``head7``: ``clk`` spread 79.8 ps (pass), 92 clock-net inputs over 50 ps (worst 77.3 ps), 79,112 instances (fail), 8.9% SLVT, trunk 94.1% (fail); the floorplan check, the scan flush of all 17 chains, the four-state start-up and the lane check passed.

Sign-off
========

The tool's lines are in ``runs/head8_signoff.txt``.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 216 s
   PASS  routing      6 of 6 items passed, 784 s
   PASS  drc          3 of 3 items passed, 1142 s
   SIGNOFF OPEN icicle_dmap (not signed off): 26 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +0.086 ps, hold +0.458 ps at the worst corner and mode, power 60.55 mW, routed wire 443,497 um (``runs/signoff.csv``); electrical open on the input-port nets as in ``head7``.
The make ends with an error because three own checks fail (instances, clock-tree transition, trunk share), each with its row in ``signoff/pending``.
