===========================================================================
rebuild2: run head13 made again from an empty build folder, with long_block
===========================================================================

Run ``rebuild2`` is ``make FLOW_VARIANT=head11 eco`` in a fresh clone at commit ``f8d7856`` with an empty build folder, every stage from synthesis to the ECO round with its leaf pass, then ``make own-checks FLOW_VARIANT=head11`` and the whole sign-off run in the same clone at commit ``7fdc7dd``, whose bench has the ``long_block`` case (``runs/long_block.rst``).
The stage inputs of ``f8d7856`` are those of run ``head13`` (no file that a stage hashes changed after ``83bb4d1`` except the ECO round's lists and ``flow/scripts/eco_edit.py`` of ``9f060ec``), and ``7fdc7dd`` changes none of them.
It decided that the layout of record repeats exactly from committed files, and that the final netlist passes the bench with the new case.

Stages
======

.. code-block:: text

   synthesis to placement   8 min      (global placement 4 min)
   clock tree               8.5 min    (CTS_CORES 6)
   global route             13 min
   detailed route           58 min     violations 18,209, 2,168, 1,550, 65, 4, 4, 0; 459,542 um; peak 30.9 GB
   final report             2.5 min
   ECO round                32 min     1271 threshold-voltage swaps (910 listed); 26 cells new or resized, 78 nets
                                       routed again; leaf pass: 913 leaf nets, 8 with wires above M4, markers
                                       7, 4, 0 over three rounds

Every count above is the one of ``head11`` (stages) and ``head13`` (ECO round).
The machine ran the CI test and short sign-off checks of the bench beside it.

Results
=======

Sign-off (``runs/rebuild2_signoff.txt``): SIGNOFF OPEN, 26 passed, only electrical open (130 pins in func, 410 in shift, worst ``wire42994/A`` and ``scan_in[2]`` at 108.1 ps), as in ``head13``.
Every figure that ``--record`` wrote to ``runs/signoff.csv`` equals the one there from ``head13``: setup +7.043 ps at the aged corner, hold +2.972 ps at FF, shift setup +318.6 ps, 459,238 um of wire, 61.17 mW, IR drop 2.96%, 64,939 synthesized cells.
``gatesim`` passed all 24 items, the run ``d3n12,then=long_block`` on the synthesized and the final netlist among them; ``bench``, ``coverage`` and ``mutants`` as in ``runs/long_block.rst``.

Own checks on the ECO round's database, the same lines as ``head13``'s:

.. code-block:: text

   check_final: 82419 instances, 82411 cells, 10.5% SLVT, 4616 hold buffers, 19 on SRAM inputs     FAIL at 55000
   check_skew: clk 10314 clock pins, latency 438.3 to 546.6 ps, spread 108.3 ps                   FAIL at 80 ps
   check_skew: pclk spread 15.1 ps; clock tree 12732 input pins, 123 over 50 ps, worst 79.5 ps   FAIL at 50 ps
   check_clock_layers: trunk 93.5% of 10985.6 um on M5-M7, 714.7 um off them                       FAIL at 95%
   check_clock_layers: leaf 100.0% of 16679.5 um on M1-M4, 0.0 um off them                        pass
   scan_flush: PASS, 17 chains; four_state: PASS; lane check: PASS
