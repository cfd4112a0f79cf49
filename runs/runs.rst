====
Runs
====

Each row is one run of the flow on the full design, at the aged slow corner with the functional constraints.
Slack is from OpenSTA on the saved database: with placement parasitics up to the clock tree (ideal clocks before it), with global-route parasitics at global route, and from the sign-off command's extraction after routing, as the stage column says.
The record of each run that decided something is beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
     - record
   * - trial1
     - fdf8553 (preparation units before the size cut)
     - global placement
     - -238
     - -334.3
     - not run
     - not run
     - not run
     - 100,722 synthesized, 130,284 placed
     - :doc:`trial1`
   * - trial2
     - 744b0c0 with the dmap_cancel part-select fix
     - global placement
     - -355
     - -345.8
     - not run
     - not run
     - not run
     - 60,664 synthesized, 78,023 placed
     - :doc:`trial2`
   * - booth1
     - as trial2, ``synth -booth``
     - synthesis
     - -118 (unplaced)
     - not run
     - not run
     - not run
     - not run
     - 59,854 synthesized
     - :doc:`trial2`
   * - abcarea
     - as trial2, ``synth -booth`` and ``ABC_AREA = 1``
     - synthesis
     - +147 (unplaced)
     - not run
     - not run
     - not run
     - not run
     - 62,642 synthesized
     - :doc:`trial3`
   * - trial3
     - 8775674
     - global placement
     - -48
     - -2.5
     - not run
     - not run
     - not run
     - 62,914 synthesized, 76,604 placed
     - :doc:`trial3`
   * - cts1
     - 8775674 (trial3 database)
     - clock tree with hold repair
     - -15
     - -1.0
     - +10.2 SS, +2.2 FF
     - not run
     - not run
     - 88,888 placed, 10,426 hold buffers
     - :doc:`cts1`
   * - route0
     - 8775674 (cts1 database)
     - global route
     - -94 (global route)
     - not kept
     - not run
     - 0
     - not run
     - as cts1
     - :doc:`route0`
   * - cts2
     - 8775674 (trial3 placement), scan stitched
     - clock tree, stopped in repair
     - -73.6 before repair
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - :doc:`cts2`
   * - cts3, cts4
     - 8775674 (trial3 placement), scan stitched
     - clock tree, stopped in hold repair
     - -12.5, -14.9
     - not kept
     - 15,706 and 8,879 hold buffers, still failing
     - not run
     - not run
     - not kept
     - :doc:`cts3`
   * - base
     - 8bf8093 (review cases, before the cancel input register)
     - detailed route, stopped in its second pass
     - -23.6 after the tree, -52 at global route
     - -0.3 after the tree
     - repaired to 10 ps, 7,836 hold buffers
     - 0 at global route
     - not yet
     - 63,900 synthesized, 87,564 after the tree (7,364 hold buffers)
     - :doc:`base`
   * - base2
     - 7e0e13f (frozen)
     - global route
     - -46.7 after the tree, -97.0 at global route
     - -2.7 after the tree, -19.5 at global route
     - repaired to 10 ps, 7,543 hold buffers
     - 0
     - not run
     - 63,895 synthesized, 89,136 at global route
     - :doc:`base2`
   * - base3
     - 7e0e13f (frozen), scripts of 27cfd9a
     - detailed route, stopped after three passes
     - -22.2 after the tree, -69.9 at global route
     - -0.48 after the tree, -13.45 at global route
     - repaired to 10 ps, +9.6 at global route, 7,402 hold buffers
     - 0 at global route
     - 12,877 routing violations after three passes
     - 63,895 synthesized, 88,999 at global route
     - :doc:`base3`
   * - base3r (15 threads)
     - as base3, trunk at double spacing and default width
     - detailed route, two passes
     - as base3 at global route
     - as base3 at global route
     - as base3
     - 0 at global route
     - 2,216 routing violations after two passes
     - as base3
     - :doc:`base3`
   * - base3r (12 threads)
     - as base3, trunk at double spacing and default width (flow of d3d4323)
     - GDS, whole sign-off run
     - -29.4 (sign-off, functional SDC of 4ca35ae; -5,006 through the scan ports before it)
     - -2.10
     - +2.6 ps at the fast corner, all corners and both modes pass
     - 0 at global route
     - 0 routing violations after seven passes, no DRC marker in 80 of 399 windows
     - 63,887 synthesized, 88,999 final
     - :doc:`base3r`
   * - base3r_eco
     - base3r's final database, ``flow/scripts/eco.tcl`` (third attempt)
     - ECO, stopped in the second routing pass
     - -2.1 by the resizer's estimate (3 endpoints)
     - -0.0025 by the same estimate
     - repaired to 5 ps (18 buffers)
     - not run
     - 3,333 routing violations after the first pass
     - 157 buffers and 3 clones added, 75 sized up, 303 threshold swaps
     - :doc:`base3r`
   * - base3r_eco (fourth attempt)
     - as base3r_eco, corrected script, 14 threads
     - ECO, stopped after the first routing pass
     - -5.5 by the resizer's estimate (3 endpoints)
     - -0.0125 by the same estimate
     - repaired to 5 ps (18 buffers)
     - not run
     - 2,176 routing violations after the first pass
     - 207 cells new or resized, 253 threshold swaps
     - :doc:`base3r`
   * - base3r_vt
     - base3r's final database, threshold swaps only (``eco.tcl`` and ``eco_apply.tcl``)
     - ECO, final report and GDS, sign-off timing checks
     - -8.7 (sign-off, 3 endpoints)
     - -0.022
     - +2.6 ps, all corners and both modes pass
     - no routing needed
     - all wires kept (84,195 routed nets)
     - 339 threshold swaps, no flop
     - :doc:`base3r_vt`
   * - base3r_vt2
     - as base3r_vt, scan flops may take their SLVT twin
     - ECO, final report and GDS, sign-off timing checks
     - +0.06 (sign-off, no failing endpoint)
     - 0
     - +2.6 ps, all corners and both modes pass
     - no routing needed
     - all wires kept (84,195 routed nets)
     - 165 threshold swaps, 33 of them scan flops
     - :doc:`base3r_vt`
   * - syn_nim
     - frozen RTL, synthesis with ``read_slang --no-implicit-memories``
     - synthesis, sign-off ``rtl`` check on the synthesized netlist
     - not run
     - not run
     - not run
     - not run
     - not run
     - 63,025 synthesized; the rtl check fails 1,676 of 10,065 registers, against 334 of 10,764 on base3r's synthesized netlist
     - :doc:`syn_nim`
   * - rn0, rn2, rn1
     - rn0 frozen RTL; rn2 with the packed arrays of 50affb3; rn1 also with the lane labels of 685d6ce
     - synthesis, sign-off ``rtl`` check on the synthesized netlist
     - not run
     - not run
     - not run
     - not run
     - not run
     - 63,895, 62,524 and 63,255 synthesized; the rtl check fails 334 of 10,764 registers on rn0 and none on rn2 (fallback reading, 10,667) or rn1 (10,732)
     - :doc:`rtl_names`
   * - rebuild1
     - ``make signoff`` in a clean clone: stages of 81d699e (as base3r), ECO round and sign-off of 7494ed6
     - GDS, ECO round, whole sign-off run
     - +0.06 (sign-off)
     - 0
     - +2.6 ps at the fast corner, all corners and both modes pass
     - 0 at global route
     - 0 routing violations; placed, tree, routed and final databases identical to base3r's
     - 63,887 synthesized, 83,692 final, taps aside; 165 threshold swaps
     - :doc:`rebuild1`
   * - next1
     - frozen RTL; ``scan_mode`` free in the flow's SDC, ``scan_out`` buffers at the ports (8 threads)
     - global route
     - -4,619.5 (flow SDC, ``presetn`` to ``apb_pready``); -62.9 with the functional SDC
     - -17.87
     - repaired to 10 ps (8,952 hold buffers)
     - 0
     - not run
     - 85,281 instances, taps aside
     - :doc:`next2`
   * - next2
     - as next1, no timing from ``scan_mode`` and the reset feed-throughs bounded as in the shift mode (3 threads)
     - global route
     - -58.0
     - -12.55
     - repaired to 10 ps (7,423 hold buffers)
     - 0
     - not run; no ``scan_out`` or reset bypass pin over 80 ps
     - 83,757 instances, taps aside
     - :doc:`next2`
   * - next3, next4
     - next2's and base3's placements, clock-tree stage alone with next2's flow SDC and single-sink leaf buffers moved
     - clock tree
     - next4 -20.2 after the tree's repair (base3 -22.2)
     - not run
     - not run
     - not run
     - not run
     - next4: six leaf buffers moved, 6,949 hold buffers on the tree (base3 6,929), ``clk`` spread 75.5 ps by the tree script
     - :doc:`next2`
   * - base3o
     - as base3, previous tree script (control)
     - clock tree
     - -46.7 after the tree
     - -2.69 after the tree
     - repaired to 10 ps
     - not run
     - not run
     - as base3
     - :doc:`base3`
   * - exp1, base4, base5, base6
     - as base3, one tree with the gates hoisted
     - exp1 tree only; base4 global route; base5 and base6 clock tree
     - exp1 -71.5 before repair; base4 -25.0 after the tree, -69.0 at global route; base5 and base6 -25.0 after the tree
     - base4 -0.42 after the tree, -9.26 at global route
     - repaired to 10 ps (6,894 to 6,937 hold buffers)
     - 0 at global route (base4)
     - not run
     - as base3
     - :doc:`base4`
   * - hold_cause
     - frozen RTL; ``base3r``'s databases read, hold repair alone on its tree database without hold buffers
     - clock tree (hold repair only)
     - -28.2 before hold repair (placement estimates)
     - -0.90 before hold repair
     - repaired to 10 ps: 5,640 buffers as built, 4,075 with the ``g_build`` gates one buffer later, 3,604 with ``HB4xp67``
     - not run
     - not run
     - 22,409 added after synthesis in ``base3r``: 10,837 placement slew buffers, 7,402 hold buffers
     - :doc:`hold_cause`
   * - gk1
     - 53eff67, with ``GPL_KEEP_OVERFLOW = 0`` (not taken)
     - global placement
     - not compared
     - not compared
     - not run
     - not run
     - not run
     - 63,255 synthesized, 75,785 placed (``head1``: 73,313)
     - :doc:`gk1`
   * - head1
     - 7e0e13f, flow of c4afd3a (``scan_mode`` free, chain ends at their ports, single-sink leaf moves)
     - sign-off, after the ECO round
     - -59.8 at global route, -33.2 routed, -1.2 after the ECO round
     - -12.54 at global route
     - -7.4 at FF after routing (40 endpoints)
     - 0 at global route
     - 0 after seven passes; DRC clean on 80 of 399 windows
     - 63,887 synthesized, 83,766 final (7,439 hold buffers)
     - :doc:`head1`
   * - head2
     - 685d6ce, flow of 4e3ed38 (leaf changes, delay cells for hold), ECO of 128cbd4
     - sign-off, after the ECO round
     - -38.7 routed (flow's reading), +0.075 after the ECO round
     - not read
     - -0.68 at FF after the ECO round (1 endpoint)
     - 0 at global route
     - 0 after nine passes; DRC clean on 80 of 399 windows
     - 63,255 synthesized, 79,107 final (4,307 hold buffers)
     - :doc:`head2`
   * - head3
     - 685d6ce; ``head2``'s stages, ECO of f181a35 (listed threshold swaps)
     - sign-off, after the ECO round
     - +0.075 after the ECO round
     - not read
     - +0.538 at FF after the ECO round
     - 0 at global route
     - ``head2``'s routing; DRC clean on 80 of 399 windows
     - 63,255 synthesized, 79,107 final (4,307 hold buffers)
     - :doc:`head3`
   * - head4
     - 685d6ce; ``head2``'s stages, ECO of 9e7367b (37 listed swaps)
     - sign-off, after the ECO round
     - +0.075 after the ECO round
     - not read
     - +0.538 at FF after the ECO round
     - 0 at global route
     - ``head2``'s routing; DRC clean on 80 of 399 windows
     - 63,255 synthesized, 79,107 final (4,307 hold buffers)
     - :doc:`head4`
   * - head5
     - 685d6ce; ``head2``'s stages, ECO of 213425e (38 listed swaps, 13 listed edits routed again)
     - sign-off, after the ECO round
     - +0.086 after the ECO round
     - not read
     - +0.557 at FF after the ECO round
     - 0 at global route
     - router's count 0 after the edits' route; the command's routing check and DRC find 4 and 3 corner-spacing markers
     - 63,255 synthesized, 79,112 final (4,307 hold buffers)
     - :doc:`head5`
   * - head6
     - 685d6ce; ``head2``'s stages, ECO of 43ae78b (eight more listed swaps, the same edits)
     - sign-off, after the ECO round
     - +0.086 after the ECO round
     - not read
     - +0.557 at FF after the ECO round
     - 0 at global route
     - as ``head5``: 4 and 3 corner-spacing markers at the command's routing check and DRC
     - 63,255 synthesized, 79,112 final (4,307 hold buffers)
     - :doc:`head6`
   * - head8
     - 685d6ce; ``head7``'s stages, ECO of 5669d0d (repair rounds aware of pins)
     - sign-off, after the ECO round
     - +0.086 after the ECO round
     - not read
     - +0.458 at the worst corner after the ECO round
     - 0 at global route
     - none at the command's routing check and DRC (four markers cleared in three rounds)
     - 63,255 synthesized, 79,112 final (4,307 hold buffers)
     - :doc:`head8`
   * - head9a
     - 685d6ce; ``make signoff`` at d43bd6e from an empty build on a new machine, stopped after the final stage
     - final report
     - as ``head7``
     - as ``head7``
     - not read
     - 0 at global route
     - router's count 0 (443,510 um, as ``head7``)
     - as ``head7``
     - :doc:`head9`
   * - head9b to head9d
     - 685d6ce; ``head9a``'s stages, ECO with 122 clock-load resizes (with a twin and a repeater in ``head9b``)
     - ECO round, detailed route of the edited nets
     - not read
     - not read
     - not read
     - not run
     - router stood at 6 to 9 (``head9b``) and 4 (``head9c``, ``head9d``) violations for ten and more passes; three of the four on a trunk net whose loads were resized
     - 107 to 12 clock-net inputs over 50 ps in the what-if before routing
     - :doc:`head9`
   * - head9e
     - 685d6ce; ``head9a``'s stages, ECO with the 122 resizes, the route's own violations to the repair rounds
     - ECO round, first repair round
     - not read
     - not read
     - not read
     - not run
     - route 4 violations, check 64 markers; the step's main process was stopped by the out-of-memory killer while a second ECO ran beside it
     - as ``head9b``
     - :doc:`head9`
   * - head9f
     - 685d6ce; as ``head9e``, the step alone outside the make, 116 resizes (none on ``clknet_0_u_store.out_clk``'s loads and ``clkbuf_leaf_10_u_tables.g_build[1].build_clk``)
     - ECO round, five repair rounds
     - not read
     - not read
     - not read
     - not run
     - route clean; markers 52, 23, 12, 13, 10: the step stopped on 10 markers after five rounds
     - 116 resizes
     - :doc:`head9`
   * - head9g
     - 685d6ce; ``head9a``'s stages, ECO with the 122 resizes and repeated markers' nets routed together (eight rounds)
     - ECO round
     - not read
     - not read
     - not read
     - not run
     - markers 67, 24, 9, 5, 4, 2, 1, 0 in eight rounds; its results were removed when the make made the round again for the script's new hash
     - 122 resizes
     - :doc:`head9`
   * - head9h
     - 685d6ce; ``head9a``'s stages, ECO of branch ``clock-resizes`` at 433243d (122 resizes, eight repair rounds)
     - sign-off, after the ECO round
     - +1.752 after the ECO round
     - not read
     - -3.1 at FF on two scan inputs in ``u_tables`` (FAIL)
     - 0 at global route
     - markers 67 to 0 in eight rounds; none at the command's routing check and DRC
     - 79,112 final; clock-tree inputs over 50 ps 92 to 11
     - :doc:`head9`
   * - head10
     - 9bd8f03 (reload and cancellation-sum repairs); empty ECO lists
     - sign-off, after the ECO round's own swaps
     - -6.22 (func); -5517.5 in shift on ``scan_en`` to ``pclk`` SE pins, before ``36de3d4``
     - not read
     - +0.048 at the worst corner
     - 0 at global route
     - 0 after detailed route (459,714 um); the command's routing and DRC pass
     - 64,947 synthesized, 82,283 final; leaf clock wire above M4 381.2 um
     - :doc:`head10`
   * - head11
     - 9bd8f03; leaf split at SRAMs (83bb4d1), ECO edits of 541281c
     - sign-off, after the ECO round
     - -10.58 (func, 14 endpoints); shift +290.4
     - not read
     - -2.8 at FF (one endpoint), +24.2 at the aged corner
     - 0 at global route
     - 0 after detailed route (459,542 um); two markers cleared in the ECO round; the command's routing and DRC pass
     - 82,411 final; leaf clock wire above M4 7.7 um; clk spread 114.4 ps
     - :doc:`head11`
   * - head12
     - 9bd8f03; ``head11``'s stages, second ECO round of 63934ec (swaps near the limit, slew drivers, repeaters, one delay cell)
     - sign-off, after the ECO round
     - +7.6 (func); shift +318.6
     - not read
     - +3.1 at FF, +24.2 at the aged corner
     - 0 at global route
     - no marker after three repair rounds of the edits' step (two earlier lists stopped with 3 and 1 left); the command's routing and DRC pass
     - 82,419 final (4,616 hold buffers); SLVT 10.5%; leaf clock wire above M4 6.2 um; clk spread 108.3 ps
     - :doc:`head12`
   * - head13
     - 9bd8f03; ``head11``'s stages, the ECO round of ``head12`` with the leaf pass of 9f060ec
     - sign-off, after the ECO round
     - +7.0 (func); shift +318.6
     - not read
     - +3.0 at FF, +24.2 at the aged corner
     - 0 at global route
     - the edits' markers 15, 4, 0 and the leaf pass's 7, 4, 0 over three rounds each; the command's routing and DRC pass (the leaf pass of 129dfc7 failed routing on two M4 minimum-area markers at port pins)
     - 82,419 final (4,616 hold buffers); SLVT 10.5%; leaf clock wire above M4 0.0 um; clk spread 108.3 ps
     - :doc:`head13`
   * - rebuild2
     - 9bd8f03; ``head13`` made again, every stage from an empty build at f8d7856, sign-off at 7fdc7dd (bench with ``long_block``)
     - sign-off, after the ECO round
     - +7.0 (func); shift +318.6
     - not read
     - +3.0 at FF, +24.2 at the aged corner
     - 0 at global route
     - as ``head13``: router 0; the edits' markers 15, 4, 0 and the leaf pass's 7, 4, 0; the command's routing and DRC pass
     - 82,419 final (4,616 hold buffers), every figure equal to ``head13``'s
     - :doc:`rebuild2`
   * - T1, T2, W2 to W3b
     - 9bd8f03; ``head13``'s final database, clock edits by ``eco_edit.py`` run alone (trial routes, outside ``make``)
     - ECO trial, extracted (OpenRCX, the command's rules) and timed outside the flow
     - W3b: +6.93 (a corridor path)
     - not read
     - W3b: +3.36 at FF, +11.26 at TT, +24.18 at the aged corner
     - not run
     - W2: router stood at 2 to 5; W2b, W2c, W3: stopped in repair; W3b: markers 22, 6, 11, 4, 0 and leaf pass 16, 3, 0
     - W3b: clk spread 72.3 ps, 73 clock-net inputs over 50 ps
     - :doc:`head14`
   * - head14
     - 9bd8f03; ``head11``'s stages, the ECO round at 9dc1dec (``head13``'s lists, then the clock list as a second pass)
     - ECO round, stopped
     - not read
     - not read
     - not read
     - 0 at global route
     - first pass as ``head13`` (15, 4, 0; leaf pass 7, 4, 0); second pass 25, 9, 8, 3, 2, 9, 1, 1: stopped with one marker (single-pass attempts stood at 2 router violations in their fourth round)
     - no database
     - :doc:`head14`
   * - head15
     - 9bd8f03; ``head11``'s stages, the ECO round with the lists of d3533f3 (branch ``head15``): ``head13``'s edits, then the clock list as routed in W3b
     - sign-off, after the ECO round
     - +7.25 (func); shift +318.6
     - not read
     - +2.09 at FF, +11.26 at TT, +24.18 at the aged corner
     - 0 at global route
     - first pass as ``head13``; second pass 22, 6, 11, 4, 0 and leaf pass 16, 3, 0; the command's routing and DRC pass; SIGNOFF OPEN, 27 passed, slew 142 and 422 pins over
     - 82,419 final (4,616 hold buffers); SLVT 10.6%; clk spread 72.3 ps; 73 clock-net inputs over 50 ps; trunk 93.47%
     - :doc:`head14`
   * - head7
     - 685d6ce; every stage from an empty build at 41a3b37 (as ``head2``), ECO of a0b90f4 (the edits' step with its check and repair rounds)
     - sign-off, after the ECO round
     - +0.086 after the ECO round
     - not read
     - +0.534 at the worst corner after the ECO round
     - 0 at global route
     - none at the command's routing check and DRC (the edits' step cleared four corner-spacing markers in three rounds)
     - 63,255 synthesized, 79,112 final (4,307 hold buffers)
     - :doc:`head7`
   * - edit5
     - 685d6ce; ``head7``'s edited database, 16 and then 12 clock twins (``eco_edit.py`` at a0b90f4)
     - ECO round, outside ``make``, extracted and timed outside the flow
     - -2.2 (12 twins)
     - not read
     - -8.8 at the aged corner (12 twins)
     - not run
     - 16 twins: 10 router violations at pass 20; 12 twins: clean route, repair stopped on a block over a pin
     - 12 or 16 cells new
     - :doc:`check`
   * - check1, check2
     - 685d6ce; ``head6``'s edited database, the rule check of ``eco_edit.py`` alone and with its repair rounds (e052c9c, 5d4b378)
     - ECO round, outside ``make``
     - not timed
     - not timed
     - not timed
     - not run
     - check1: the four corner-spacing markers of ``head6`` (the check fails, as it should); check2: stopped in its second route before a result (see :doc:`check`)
     - 79,112
     - :doc:`check`
   * - check3
     - 5d4b378, fe98dce; the flow's small example design, routed, with a short drawn in
     - the edits' step on its own, outside ``make``
     - not timed
     - not timed
     - not timed
     - not run
     - a check after a route in one process misses the short; a route after a check reroutes held nets; in processes of their own the rounds find and clear it
     - not counted
     - :doc:`check`
   * - edit4
     - 685d6ce; ``head2``'s database with the swaps before the output buffers, the 13 edits and 19 clock edits
     - ECO round, outside ``make``
     - not timed
     - not timed
     - not timed
     - not run
     - 7 violations (six M3 spacing, one M2 short) standing from pass 20 to 46, stopped; not located
     - 32 cells new or resized
     - :doc:`check`
   * - edit1 to edit3
     - 685d6ce; ``head2``'s database with ``head4``'s swaps, listed edits of ``eco_edit.py`` (trials before 213425e)
     - ECO round, routed again and extracted
     - +0.09
     - not read
     - -0.56 to +0.60 at FF
     - not run
     - clean after the edits' route
     - pins over 80 ps at aged SS 139, 130, 130 (148 in ``head4``); 0 at FF and TT in ``edit3``
     - :doc:`edit`
   * - tree5 to tree10
     - 685d6ce; ``head2``'s placement, clock-tree changes on an unmerged branch
     - clock tree (placement estimate)
     - not read
     - not read
     - not read
     - not run
     - not run
     - spread 79.2 ps (``head2``) against 82.6 to 333.8 ps; 39 to 187 clock-net inputs over 50 ps (54 in ``head2``)
     - :doc:`tree`
   * - leaf2 to leaf5
     - 7e0e13f; ``head1``'s placement, clock-tree script variants, delay cells for hold
     - global route
     - -61.2, -59.6, -55.5, -60.0
     - -12.75, -12.36, -10.98, -12.07
     - repaired to 10 ps (4,484 to 4,567 hold buffers)
     - 0
     - not run
     - 80,776 to 80,885 at global route
     - :doc:`leaf`

