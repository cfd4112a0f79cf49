=========================================================
rn0 to rn2: register names for the sign-off ``rtl`` check
=========================================================

The sign-off command's ``rtl`` check compares the final netlist with the RTL register by register.
It pairs flops by name first and by behaviour after that, so a pair made by name that is wrong shows up as a difference.
Runs ``rn0``, ``rn1`` and ``rn2`` are ORFS synthesis alone (``make stage-synth FLOW_VARIANT=... NUM_CORES=4``), each followed by ``signoff run signoff/icicle_dmap.toml --only rtl -j 2`` with the synthesized database standing in for the final one.
``rn0`` is the frozen RTL (commit c4afd3a), ``rn2`` adds the packed arrays of commit 50affb3 and ``rn1`` also the lane labels of commit 685d6ce.
On ``rn0`` the check failed with the same counts as on ``base3r``'s final netlist:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 629 s
           fail registers: 334 of 10764 registers' next states differ from the RTL: u_llr.running[1][0], u_llr.running[1][10], u_llr.running[1][11], u_llr.running[1][12], u_llr.running[1][13] and 329 more
           note: 32 registers of the RTL have no partner: u_llr.partial_sum[60], u_llr.partial_sum[59], u_llr.partial_sum[58], u_llr.partial_sum[57], u_llr.partial_sum[41] and 27 more
           note: 89 registers of the final netlist have no partner: u_llr.running[0][36], u_llr.running[0][37], u_llr.running[0][38], u_llr.running[0][39], u_llr.running[0][40] and 84 more

Its ``points.txt`` held 71 registers that differ (``u_llr.running[1]``, ``u_tables.sum_flipped[1]``, ``u_tables.value[1]``) and 263 that the check calls unmatched, which means that they differ only through registers without a partner (``u_llr.merged``, ``u_llr.difference`` and ``u_tables.g_build[*].table_entries``).
The other 438 points were undecided multiplier cones, which the check leaves to its random runs once nothing differs.

Memory rows
===========

``running`` in ``dmap_llr`` and ``sum_flipped`` and ``value`` in ``dmap_tables`` were unpacked arrays written one entry at a time, so read_slang made memories of them.
In the flow, Yosys's ``memory_share`` merged the ports of each memory into wide ones (for ``running``, one write port and two read ports of four entries each), and ``memory_map`` then built two rows of four entries (``u_llr.running[0][0]`` to ``[1][143]``).
The check reads the RTL with ``memory_collect`` and ``memory_map`` alone, which keeps one row for each entry (``u_llr.running[1][0]`` to ``[1][35]`` is label 1).
The names therefore paired the RTL's entry 1 with another entry of the netlist, which gave the 71 differences, and left the netlist's real entry 1 without a partner (the 89 flops of the note).
The difference of minima of label 1 (``u_llr.difference[114]`` to ``[132]``) and entries 1 and 2 of all six tables (172 bits of ``table_entries``) read those entries and came out unmatched.

We made the three arrays packed (``logic [7:0][1:0][METRIC_W-1:0] running``), indexed exactly as before.
No memory is inferred for a packed array, so both readings name each flop by its bit of the flat vector, as they already did for ``merged``.
A synthesis step could instead map these memories before ``memory_share`` (``SYNTH_CANONICALIZE_TCL`` runs right after the sources are read), but it would tie the flow script to three array names, and the second cause needs an RTL edit anyway.

Constant label bits
===================

With four lanes, lane L scores candidate 4n + L in step n, so label bits 5:4 (the low bits of ``point_2``) are the lane number in both QPSK and 16-QAM.
The lane still carried them through its four label stages.
Synthesis removes a flop with a constant input and no reset, while the check's reading of the RTL keeps it.
The check starts a flop that no reset sets at 0, so it proved the flops that hold 0 constant and found no partner for the 16 that hold 1 (bit 4 in lanes 1 and 3, bit 5 in lanes 2 and 3).
The merged minima of labels 4 and 5 (``u_llr.merged[72]`` to ``[143]``) read those bits and came out unmatched.

The packed arrays alone (``rn2``) already pass the check, but only through its fallback.
When the first, written reading of the RTL leaves points unmatched and none that differ, the check tries a reading that Yosys has optimised (``synth -run coarse:fine``).
The constant label flops are gone there too (six flops in each label stage when we repeated that reading), and it compared 10,667 registers, against 10,732 in the written one.
We keep the check on the RTL as written, so the label stages of ``dmap_lane`` now carry the other six bits, and bits 5:4 of ``lane_label`` are tied to the lane number.
``LANE_BITS`` is 0 for five or six lanes, where the labels are carried whole as before.
Bits 5:4 differ from the old RTL only before a lane loads its first label, when they were unknown, and the LLR unit reads a label only with its lane valid, so no port changes.
Commit 685d6ce can be left out if the freeze is to hold to the one change that the check needs.

Results
=======

========================================== ======================= ======================= =======================
``rtl`` check on the synthesized netlist   rn0 (frozen RTL)        rn2 (packed arrays)     rn1 (both changes)
========================================== ======================= ======================= =======================
reading of the RTL that was judged         written                 optimised (fallback)    written
registers compared                         10,764                  10,667                  10,732
differ                                     71                      0                       0
unmatched                                  263                     0                       0
failing in all                             334                     0                       0
undecided, left to the random runs         438                     333                     333
random runs (64 of 20,000 cycles)          not run                 0 differences           0 differences
RTL flops without a partner                32                      0                       16
netlist flops without a partner            89                      0                       0
check time                                 629 s                   790 s                   748 s
synthesized cells                          63,895                  62,524                  63,255
========================================== ======================= ======================= =======================

On ``rn1`` every register item passed, and only the row of ``signoff/pending`` failed (see below):

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 748 s
           fail pending/*: nothing fails under the pending row icicle_dmap:rtl: remove the row
           note: not a full proof: 333 of 33295 compare points rest on 20000 random cycles (u_cancel.m_short[0], u_cancel.m_short[10], u_cancel.m_short[1] and 330 more)

The passing items, from the run's ``report.json``:

.. code-block:: text

   registers  pass  10399 of 10732 registers' next states proved equal to the RTL
   random     pass  0 differences from the RTL in 64 random runs of 20000 cycles

The flop count is 10,539 in all three netlists.
The cell counts move by ABC's structure alone.

Function
========

``signoff run signoff/icicle_dmap.toml --only design,bench,coverage,mutants -j 4`` on commit 685d6ce passed.
All 12 bench runs ended with ``BENCH PASS``, lines were 100 % covered (1,160 of 1,160) and branches 99.8 % (465 of 466, the scan-mode arm of ``dmap_reset_sync`` line 50 missing).
Mutants were caught 30 of 30 and, in control logic, 18 of 20.
The two control survivors (``steps_left < 8'(BUILD_LEAD)`` inverted and ``build_table == 3'd5`` stuck at 0 in ``dmap_tables``) are the ones that ``base3r``'s sign-off run already reported, then at lines 267 and 276 of that file.
``tb/unit/run_search.sh`` with ``LANE_COUNTS="4 5 6"`` passed all 15 runs of the tables, lane and search benches on the same commit.
With the tie-off set to the lane number plus 1, the lane bench failed (``BENCH FAIL: 1600 errors``).

Open
====

The layout and its final netlist are older than these commits, so the check has not been run on a final netlist of this RTL.
The row ``icicle_dmap:rtl`` in ``signoff/pending`` stays until a full run of the flow shows the same result there, although the check on ``rn1`` asks for its removal.
The 333 undecided points (``u_cancel.product``, ``u_qr.product_1`` and ``_2``, ``u_qr.kept_cs`` and ``_sn`` and others) rest on the random runs and not on a proof.
The 16 low bits of ``u_llr.partial_sum`` that synthesis removed are still listed as RTL flops without a partner, and no point fails through them.
The function checks and unit benches were not run on commit 50affb3 alone.
Gate-level simulation, ``equiv`` and timing were not run on the new netlists.
