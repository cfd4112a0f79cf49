============================================
hold_cause: where the hold buffers come from
============================================

``base3r`` ends with 83,692 instances (fill, tap and decap aside) against 63,895 after synthesis, and 7,402 of them are hold buffers.
We read the run's databases to see what was added at which stage, timed the hold paths that the tree's repair found, term by term, and tried the changes that the timing pointed to on a copy of the tree database.
Nothing here was routed and no flow file was changed.
The scripts are ``scripts/hold_cells.py`` (instances by kind and stage), ``scripts/hold_paths.tcl`` and ``scripts/hold_terms.py`` (hold paths and their terms), ``scripts/hold_owners.py`` (hold buffers per endpoint class) and ``scripts/hold_trial.tcl`` (hold repair under one change).

Instances added after synthesis
===============================

``hold_cells.py`` names every instance of ``6_final.odb`` by the stage whose database first holds it and sorts the new ones by name and master.
Of the synthesized cells, 2,612 are gone, nearly all of them the 2,610 buffers that global placement removes before it starts (RSZ-0026), so 22,409 were added for a net 19,797.

.. list-table::
   :header-rows: 1

   * - kind
     - instance names
     - added
     - stage
   * - slew repair in timing-driven placement
     - ``place*``
     - 10,837
     - global placement
   * - hold buffers
     - ``hold*``
     - 7,402
     - clock tree 6,929, global route 473
   * - clock tree buffers
     - ``clkbuf_*``, ``delaybuf_*``, ``clock_delay_*``, ``clock_split_*``, ``sram_*``, ``useful_skew_*``
     - 1,331
     - clock tree (tree builder and ``post_cts.tcl``)
   * - other slew repair
     - ``wire*``, ``load_slew*``
     - 1,814
     - placement repair 987, global route 825, global placement 2
   * - clock tree dummy loads
     - ``clkload*``
     - 715
     - clock tree
   * - port buffers
     - ``input*``, ``output*``
     - 236
     - global placement
   * - setup rebuffers
     - ``rebuffer*``
     - 35
     - clock tree
   * - scan port buffers
     - ``scan_out_buffer_*``
     - 17
     - clock tree (stitching)
   * - tie cells
     - ``TIE*`` masters
     - 22
     - floorplan

The largest item is not hold.
Timing-driven global placement ran the slew repair for real in its first pass (``Timing-driven iteration 1/2, virtual: false``), which found 2,718 slew violations and inserted 10,616 buffers in 2,678 nets, and those buffers stay.
Why so many nets were over the slew limit on a half-spread placement was not looked at.

The configured ``HOLD_SLACK_MARGIN = 20`` repairs nothing.
Placement does not repair hold in this flow, the floorplan's repair is setup only, and ``post_cts.tcl`` and ``pre_grt.tcl`` both set 10 ps, so all 7,402 hold buffers were placed to a 10 ps margin (``-hold_margin 10`` in both logs).

Traced forward through buffers, the hold buffers of ``6_final.odb`` feed:

=============================== ========
sinks                           buffers
=============================== ========
logic gates                     2,764
flop D pins only                2,489
scan SI pins only               1,550
SI pins and other pins          503
SRAM inputs                     96
=============================== ========

Hold paths before repair
========================

``post_cts.tcl`` writes ``4_1_tree.odb`` after the tree, the SRAM feeds, the useful skew and the second reading of the SDC, right before ``repair_timing``, so that database has the tree but no repair.
``hold_paths.tcl`` times it as the tree stage does: the flow's Liberty through ORFS's ``read_liberty.tcl`` (kit FF set, aged SS set), the flow's SDC read between two placement estimates, clock wires estimated on M5.
It finds 3,876 endpoints under 10 ps at FF, which is exactly the count the tree's repair reported (RSZ-0046), and 746 at the aged SS corner, all of them among the 3,876.
The FF corner therefore decides the repair.
Each of these endpoints' worst FF path was reported in full and again with every derate at 1, and ``hold_terms.py`` split the slack as

   slack = launch clock + clock-to-Q + data - capture clock - uncertainty + pessimism removed - hold time

The terms add up to the reported slack within 0.03 ps on every path.
We call capture clock minus launch clock minus the pessimism removed the effective skew, and its part that disappears without derates the derate skew.

A typical table copy path, where the build registers of ``u_tables`` load the active tables through an inverter:

.. code-block:: text

   Startpoint: u_tables.g_build[2].g_narrow.table_entries[135]$_DFF_P_
   Endpoint: u_tables.tbl_c[135]$_DFF_P_
    190.44 ^ u_tables.g_build[2].u_build_gate.u_gate/GCLK (ICGx1_ASAP7_75t_L)
    251.13 ^ u_tables.g_build[2].g_narrow.table_entries[135]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    281.90 ^ u_tables.g_build[2].g_narrow.table_entries[135]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    286.57   data arrival time
    187.22 ^ u_tables.u_active_gate.u_gate/GCLK (ICGx1_ASAP7_75t_L)
    299.56 ^ clkbuf_leaf_11_u_tables.active_clk/Y (BUFx24_ASAP7_75t_L)
    300.16 ^ u_tables.tbl_c[135]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    310.16   clock uncertainty
    298.50   clock reconvergence pessimism
    304.04   library hold time
    -17.47   slack (VIOLATED)

The active gate is reached no later than the build gate, but the active tables sit one buffer level deeper, and the paths part at the second trunk buffer, so only 11.7 ps of the derates' pessimism comes back.

Endpoints under 10 ps at FF, medians in ps (deficit: the sum of 10 ps less the slack):

============ ===================== ====== ====== ====== ======= ====== ====== ====== ===== ========
endpoint     launched from         count  slack  skew   nominal derate clk-Q  data   hold  deficit
============ ===================== ====== ====== ====== ======= ====== ====== ====== ===== ========
D            flop, other gate      2,219  -3.0   27.7   10.2    17.7   31.7   5.1    5.3   27.5 ns
SI           flop, same gate,      1,205  7.8    7.3    3.3     3.9    29.7   0.1    5.3   4.7 ns
             other leaf
SI           flop, other gate      158    -2.5   25.1   9.4     17.0   35.9   0.8    4.9   2.1 ns
SRAM input   flop, other gate      147    -2.4   18.4   -2.1    20.4   35.5   44.7   55.0  1.8 ns
D            input port            136    -57.3  64.9   36.3    28.6   0.0    21.4   5.4   8.8 ns
SI           input port            5      -10.4  36.0   8.7     27.2   0.0    38.5   0.0   0.1 ns
D            flop, same leaf       4      7.7    0.2    0.1     0.1    28.5   0.0    10.7  0.0 ns
============ ===================== ====== ====== ====== ======= ====== ====== ====== ===== ========

``hold_terms.py`` also lists every 12th of the 3,876 paths (323) one by one, in ps; a few of them:

.. code-block:: text

   endpoint                                          launch capture  crpr  skew nomin clk-Q data hold  unc slack relation
   g_lane[0].u_lane.lane_label[0]$_DFF_P_/D           255.4   288.8 -11.7  21.7   3.8  30.1  4.9  4.4 10.0  -1.2 other gate
   u_cancel.operand_a[37]$_SDFF_PN0_/SI               261.7   300.1 -31.3   7.1   3.9  30.3  0.1  5.3 10.0   7.9 other leaf, same gate
   u_llr.difference[108]$_DFF_P_/SI                   248.6   286.0 -30.5   7.0   2.6  28.1  0.1  4.6 10.0   6.5 other leaf, same gate
   u_store.g_bank[3].u_bank.rd_word[1]$_DFF_P_/SI     256.1   296.9 -32.2   8.7   4.9  29.2  0.1  5.2 10.0   5.3 other leaf, same gate
   u_tables.tbl_a[1]$_DFF_P_/D                        247.7   288.1 -11.7  28.7  11.3  32.3  5.3  5.3 10.0  -6.4 other gate
   u_tables.tbl_d[80]$_DFF_P_/D                       251.7   283.6 -11.7  20.3   2.8  30.8  5.0  5.1 10.0   0.4 other gate
   u_cell_in.store_req_word[12]$_DFF_P_/D             254.7   320.7   0.0  66.0  37.4   0.0 21.2  5.2 10.0 -60.1 port

No D endpoint fails between two leaves of one gate.
The 136 port endpoints are all ``cell_data`` into ``u_cell_in.store_req_word``, whose input delay counts from the mean clock arrival (254.7 ps at FF) while those registers are clocked at 311 ps (median), behind the three delay buffers that the group balance puts in front of ``u_in_gate`` and several slew splits.
1,366 of the 2,219 cross-gate D endpoints are the table copy above, from the six ``g_build`` gates into ``u_active_gate``.

``hold_owners.py`` divides each of the tree's 6,929 hold buffers (in ``4_cts.odb``) over the short endpoints in its fanout:

============ ===================== ========= =========== ===============
endpoint     launched from         endpoints buffers     per endpoint
============ ===================== ========= =========== ===============
D            flop, other gate      2,219     4,119       1.86
SI           flop, same gate,      1,205     1,223       1.01
             other leaf
D            input port            136       1,000       7.35
SI           flop, other gate      158       281         1.78
SRAM input   flop, other gate      147       203         1.38
SI           input port            5         15          3.00
D            flop, same leaf       4         4           1.00
none short                                   83
============ ===================== ========= =========== ===============

Of global route's 473, 308 feed no endpoint that was short before the tree; in ``base3``'s global-route log, which ``base3r`` continues, the repair spent over 400 passes on ``u_cell_in.store_req_word[90]/SI`` at -109.4 ps, the slow leaf that ``base3r`` records.

Which term dominates
====================

At FF an SDFH takes about 30 ps from clock to QN (29.7 to 35.9 ps in the class medians), and its library hold time is about 5 ps.
Uncertainty (10 ps) and the repair margin (10 ps) take 20 ps of the clock-to-Q, so a flop-to-flop path through at most one gate fails once its effective skew passes 5 to 12 ps.
That skew is the dominant term.
Between gate groups the larger part of it comes from the derates, early 0.95 on the launch clock and late 1.05 on the capture clock over the 160 to 200 ps of tree after the point where the two paths part.
That part is 17.7 ps in the median, against a nominal skew of 10.2 ps.
The library hold time is not what fails these paths, except at the SRAMs (55 ps with their 10% check derate).

Counting the 3,876 endpoints that one change alone would have cleared:

======================================== ========= ======================
change                                   cleared   deficit removed (ns)
======================================== ========= ======================
no effective skew                        3,689     44.3 of 45.1
no derate on the clock paths             2,822     36.6
uncertainty and margin both 0            3,376     37.3
no nominal skew                          1,580     28.0
no uncertainty, or repair margin 0       2,088     25.5
no library hold time                     1,564     16.9
======================================== ========= ======================

A simple model, one BUFx2 (11 ps at FF) per 11 ps of deficit rounded up per endpoint, gives 6,407 buffers against the 6,929 placed, and it predicted the margin trials below within 5%.

Scan chains
===========

Every SI link of the 17 chains (10,533), timed the same way:

======================== ======= ====== ================== ====================
chain neighbours         links   short  skew median, 90%   nominal median, 90%
======================== ======= ====== ================== ====================
same leaf net            6,987   0      0.2, 0.6           0.1, 0.4
other leaf, same gate    3,292   1,205  4.8, 9.3           2.0, 5.0
other gate               237     158    22.3, 39.1         7.3, 19.5
======================== ======= ====== ================== ====================

An SI link has no logic (0.1 ps of data), so it is short once the effective skew passes 5.3 ps (median).
``scan_stitch.tcl`` already keeps each chain's run within one gate's flops, but its serpentine crosses leaf nets 3,529 times against 910 leaf nets, and more than one crossing in three fails.
Between two leaves of one gate the nominal skew is small (2.0 ps median); the derates on the last one or two buffer levels make up the rest.

Trials
======

``hold_trial.tcl`` takes the 6,929 hold buffers out of ``4_cts.odb``, applies one change, and repairs hold with the flow's command (``repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -hold``) on 4 threads.
It starts from 3,558 endpoints under 10 ps rather than 3,876, because the tree's setup repair and the 36 cells resized by the hold repair stay in that database, and it places 5,640 buffers where the flow placed 6,929.
The trials are compared with that baseline, at the same stage.
Setup is the aged SS worst slack and total with placement estimates and without the setup repair that the flow would run first.

.. list-table::
   :header-rows: 1

   * - trial
     - change from ``4_cts.odb`` without its hold buffers
     - short before repair (SI, other)
     - hold buffers
     - against baseline
     - short after repair
     - setup WNS (ps), TNS (ns) after
   * - base
     - none
     - 1,139, 2,419
     - 5,640
     - baseline
     - 24 (worst -8.1 ps)
     - -28.2, -0.92
   * - margin20
     - repair margin 20 ps (the configured value)
     - 13,641 under 20 ps
     - 15,248
     - +9,608
     - 1,032 under 20 ps (worst -30.2 ps)
     - -28.2, -0.86
   * - margin5
     - repair margin 5 ps
     - 2,171 under 5 ps
     - 3,324
     - -2,316
     - 0
     - -28.2, -0.91
   * - margin0
     - repair margin 0
     - 1,540 under 0 ps
     - 2,104
     - -3,536
     - 0
     - -28.2, -0.90
   * - delay
     - ``HB1xp67`` to ``HB4xp67`` allowed
     - 1,139, 2,419
     - 3,604 (3,541 ``HB4xp67``)
     - -2,036
     - 0
     - -28.2, -0.95
   * - build1
     - one BUFx4 in front of each of the six ``u_tables.g_build`` gates
     - 1,143, 1,910
     - 4,075
     - -1,565
     - 0
     - -28.2, -0.90
   * - build2
     - two BUFx4 in front of each
     - 1,137, 2,242
     - 3,965
     - -1,675
     - 16
     - -28.2, -0.92
   * - build1_delay
     - build1 and delay
     - 1,143, 1,910
     - 3,037 (2,987 ``HB4xp67``)
     - -2,603
     - 0
     - -28.2, -0.93
   * - ingate
     - the three delay buffers in front of ``u_cell_in.u_in_gate`` taken out
     - 1,139, 2,515
     - 5,498
     - -142
     - 13
     - -28.2, -0.92
   * - leaf
     - each chain regrouped by leaf net, leaves in order of first flop (34,049 um flop to flop)
     - 322, 2,391
     - 4,797
     - -843
     - 26
     - -36.0, -4.00
   * - arrival
     - as leaf, leaves under one gate from the latest clock to the earliest (38,578 um)
     - 246, 2,377
     - 4,702
     - -938
     - 0
     - -69.1, -10.36
   * - near
     - as leaf, each leaf walked nearest first (28,290 um)
     - 403, 2,431
     - 4,964
     - -676
     - 27
     - -46.4, -4.53
   * - near_delay
     - near and delay
     - 403, 2,431
     - 2,967
     - -2,673
     - 0
     - -46.4, -4.98

What the trials show:

* The tree's margin is expensive. At 20 ps, the configured value, the repair doubles to 15,248 buffers and still leaves 1,032 endpoints short, as ``post_cts.tcl`` records. At 5 ps it places 3,324, and at 0 ps 2,104, both with nothing left short.
* With the kit's hold buffers allowed, the repair takes ``HB4xp67`` nearly every time (28.6 ps against 11.0 ps for BUFx2 at the smallest slew and load of the FF tables): 3,604 cells of 365 um2 against 5,640 of 414 um2, and setup TNS moves by 0.03 ns.
* Six delay buffers in front of the ``g_build`` gates (about 15 ps each at FF) save 1,565 hold buffers, with setup unchanged, because the table copy is nearly all launched from those groups and short by one buffer's delay. A second buffer each gains only 110 more and leaves 16 endpoints short, since it starts to fail the paths that those groups capture.
* Taking the delay buffers away from ``u_in_gate`` helps the 136 port endpoints but fails paths that ``store_req_word`` launches into later groups (2,515 endpoints short before repair against 2,419), so it saves only 142.
* Regrouping the chains by leaf cuts the leaf crossings from 3,529 to 1,280 and the short SI endpoints from 1,139 to 246 to 403, and saves 676 to 938 buffers. But every ordering cost setup before any setup repair: the worst setup slack goes from -28.2 to -46.4 ps in ``near`` (on ``u_qr.x1[0][0]`` to ``u_qr.kept_cs[0][34]``) although the chains are 348 um shorter, because some setup-critical flops now drive an SI pin farther away through a weak output (the worst path's SDFHx1 takes 90.3 ps from clock to QN into 4.3 fF at aged SS). Which paths lost how much was not listed.

Proposals
=========

The savings are against the 5,640 of the trial baseline, measured where a trial ran and from the deficit model otherwise.
They overlap and do not add up.

.. list-table::
   :header-rows: 1

   * - change
     - where
     - saving
     - cause it answers
   * - allow ``HB4xp67`` for hold repair only (``unset_dont_use`` around the ``repair_timing -hold`` of ``post_cts.tcl`` and ``pre_grt.tcl``)
     - flow
     - 2,036 measured (36%), 12% less area
     - every ps of deficit costs a cell of 11 ps
   * - delay the launch groups of the table copy: one BUFx4 in front of each ``g_build`` gate, or a general step in ``post_cts.tcl`` that delays a group whose launched paths are short for hold and long for setup, as the useful-skew step does for setup
     - flow (tree)
     - 1,565 measured (28%) for six cells; 2,603 (46%) with ``HB4xp67`` as well
     - skew between gate groups, 1,366 endpoints of one transfer
   * - tree repair margin 5 ps instead of 10
     - flow (tree)
     - 2,316 at the tree; part of it returns at global route, not measured
     - margin on top of the 10 ps uncertainty
   * - chains grouped by leaf net, restitched after the tree in ``post_cts.tcl`` ahead of its setup repair, keeping the setup-critical flops' neighbours
     - flow (scan)
     - 676 to 938 measured (12% to 17%), with the setup cost above until the setup repair runs
     - chain neighbours on different leaves
   * - a minimum input delay on ``cell_data`` of a sender's clock-to-Q (about 30 ps at FF) instead of 0 at the mean arrival
     - interface budget
     - about 400 of the 1,000 on the 136 port endpoints (model)
     - port reference 56 ps ahead of the ``in_clk`` registers
   * - clock-path derate at FF of 2.5% instead of 5%
     - sign-off constraints
     - about 45% (model: 3,528 of 6,407 buffers)
     - derate on the part of a 300 ps tree that launch and capture do not have in common

The first three are settings or a few lines in the tree script, and the first two together saved 2,603 in one trial.
The derate and the port budget belong to the sign-off constraints and the interface, and are listed because they are the largest terms, not as flow changes.

Repeating the measurement
=========================

With ``base3r``'s results in ``build/flow/results/asap7/icicle_dmap/base3r`` (``R`` below), the instance count and the forward trace need only OpenROAD:

.. code-block:: text

   HOLD_RESULTS=$R openroad -python -no_init -exit scripts/hold_cells.py

The timing scripts run through ORFS so that they see the flow's Liberty and settings, with the Makefile's don't-use list:

.. code-block:: text

   ORFS="make -C /opt/orfs/flow DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
     FLOW_VARIANT=hold AGED_LIB_DIR=$PWD/build/lib/aged NUM_CORES=4 \
     DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*' run"
   HOLD_ODB=$R/4_1_tree.odb HOLD_REPORTS=build/hold/tree $ORFS RUN_SCRIPT=$PWD/scripts/hold_paths.tcl
   python3 scripts/hold_terms.py build/hold/tree --table build/hold/tree/short.tsv
   HOLD_ODB=$R/4_cts.odb HOLD_TABLE=build/hold/tree/short.tsv \
     openroad -python -no_init -exit scripts/hold_owners.py
   HOLD_ODB=$R/4_cts.odb HOLD_CHAINS=$R/4_scan.chains HOLD_GATE_SHIFT="u_tables.g_build* 1" \
     $ORFS RUN_SCRIPT=$PWD/scripts/hold_trial.tcl RUN_LOG_NAME_STEM=trial_build1

``hold_paths.tcl`` took 2 minutes and a trial 3 to 6 minutes on 4 threads, each under 1.7 GB.

Not measured
============

* No trial was carried on to global route, so what each change does to global route's hold repair (473 buffers in ``base3r``) and to routed hold is open. That matters most for a smaller tree margin, which is there to cover the change from placement estimates to routed wires.
* The shift mode was not timed. Its hold at 10 ns is the same check as here, but with ``scan_en`` held at 1.
* The restitching trials did not run the setup repair that the flow runs before hold, so their setup figures are an upper bound of the damage; which paths lost it was seen for one run only.
* The ``place*`` slew buffers of global placement, the largest item, were counted only.
* No trial changed the SDC's derates, uncertainty or port budgets; those figures come from the model and the counts above.
* The kit's ``HB*xp67`` cells are on the platform's don't-use list with every other ``xp`` cell; their pin access and any reason for that list entry beyond drive strength were not checked.
