==============================================================================
head14: a second pass of clock edits for the clk spread, stopped in its repair
==============================================================================

Run ``head14`` is the ECO round made again on run ``head11``'s routed database (``make FLOW_VARIANT=head11 eco`` in the clone of that run, every stage before the ECO round reused), at commit ``9dc1dec``: the swaps and edits of ``head13`` as its first pass, and the list ``flow/eco_clock_edits.txt`` as a second pass of ``flow/scripts/eco_edit.py``.
It decided that the clock edits, routed on ``head13``'s database as a trial, bring the ``clk`` spread within 80 ps (72.3 ps) and the clock-net inputs over 50 ps to 73, but that the round as a whole does not finish: the second pass stopped with one marker left after eight repair rounds, so there is no new layout and no sign-off run.
The layout that the README describes stays ``head13``'s.

Why
===

On ``head13`` the project's clock check failed: a ``clk`` spread of 108.3 ps against 80 ps, and 123 of 12,732 clock-net inputs over 50 ps (the layout before it, ``head8``, had 79.8 ps and 92).
Read on ``head13``'s database with the sign-off command's SPEF at the aged corner (each register's clock arrival, grouped by leaf net and by the tree's branches):

.. code-block:: text

   earliest  bank 3's SRAM clock 438.3 ps (meant 15 ps ahead of the registers), then u_llr's entry registers from 445.4 ps
   latest    the SRAM corridor's 10 registers behind clkrep_regs_0, 543.2 to 546.6 ps
             u_cell_in's in_clk registers behind the repeaters clkrep_in_1, _4, _6, _7: 516.9 to 528.9 ps
             every other register 445.4 to 515.8 ps (u_qr's kept coefficients, delayed for setup, the latest)
   inputs over 50 ps: 69 of the 123 are the BUFx24 loads of four nets (clknet_0 of bank 6's and bank 7's capture clocks,
             of u_llr's difference clock and of u_store's out clock), 20 of them on bank 6's at up to 79.5 ps

The corridor's repeater, added by the first ECO round for slew, hangs on ``clknet_3_0_0_clk_regs`` among twelve other loads and puts one more buffer and two long wires behind the registers' siblings.
The in_clk registers sit behind four delay cells in front of their gate and, on four branches, behind the first round's repeaters.

Choosing the edits
==================

Every register has 6 to 15 ps of hold at FF against its neighbours, since the flow repaired hold on this tree, so a group that moves earlier takes that much from the paths it launches into groups that stay.
Candidates were timed in OpenSTA on ``head13``'s database and sign-off SPEF, with the netlist changed in the session (a what-if, no routing), and the ones that change wires by a trial route: ``eco_edit.py`` run alone, at 4 to 8 threads, on a copy of ``head13``'s final database, extracted by OpenRCX with the sign-off command's rules and via resistances, and timed with the project's SDC at the aged corner, FF and TT.
These scratch sessions are not part of the repository.

.. code-block:: text

   what-if   in_clk gate fed before its last delay cell (-30 ps)      FF hold -3.5 ps (u_cell_in.in_tail_q to u_store.we_q)
   what-if   in_clk's two late splits onto an early one (-38 ps)      FF hold -16.2 ps (paths inside u_cell_in)
   what-if   three of the four delay cells to SLVT                    in_clk latest 528.9 to 516.1 ps, hold unchanged
             all four                                                  515.8 ps, aged hold +24.2 to +22.9 ps
   what-if   bank 3's SRAM clock driver BUFx24 to BUFx2, BUFx12, BUFx8   438.3 to 435.5, 442.0, over 445.4 ps
   what-if   loads to BUFx12 SLVT: bank 6's 20                        inputs over 50 ps 123 to 109, timing unchanged
             u_llr's difference clock's 16                            to 112, FF hold +3.0 to +4.5 ps
             u_store's out clock's 16                                 to 115, timing unchanged
             bank 7's 19                                              to 105, FF hold +1.4 ps (bank 7's rd_word[84] into bank 3's rd_word[93], a scan path)
             bank 7's 19 as BUFx12 LVT                                FF hold +2.9 ps
             u_cancel's cell clock's 16                               to 108, FF hold +1.2 ps
   trial     corridor repeater onto clknet_2_0_0_clk_regs             spread 90.6 ps (the corridor at 498.0 ps), setup +10.1, FF hold +2.2 ps:
                                                                       its 45 um branch made clkbuf_3_1_0's registers 3.6 ps later at FF,
                                                                       and the input path llr_ready to u_llr.buffer_valid[6] lost 4.1 ps
   trial     corridor repeater onto clknet_1_0_0_clk_regs             setup -19.9 ps, FF hold +1.5 ps

The list (``flow/eco_clock_edits.txt``) therefore hangs the corridor's repeater on a twin of ``clkbuf_2_0_0_clk_regs`` that drives it alone, so that ``clknet_2_0_0_clk_regs`` keeps its load, and takes out the tree builder's dummy load on the corridor's second leaf (the instance count stays); it makes three of the delay cells SLVT; it gives bank 3's SRAM clock a BUFx8 driver; and it makes 66 loads of the four nets BUFx12 SLVT, leaving bank 7's ``clkbuf_4_3_0`` as it is.
The edit kind ``reconnect`` is new in ``eco_edit.py``; on three bad lines (a missing net, a pin already on the net, an output pin) the step stopped with its message.

Routing the list
================

.. code-block:: text

   W2    twin at (100, 100), 164 nets         router at 2 to 5 violations from its 12th pass to its 46th; stopped
   W2b   twin at (116, 99), 165 nets          router clean; rule check 28 markers, then 18, 18: a marker between a held clock trunk
                                               and a routed leaf net named no net that a round could route again; stopped
   W2c   W2b without bank 7, 136 nets         the router ended with 1 violation; the step stopped
   W3    W2b without the two resizes whose    rounds 22, 6, 11, 4, 0; leaf pass (33 leaf nets above M4) 16, 3, then one marker
         output pins kept a marker            between bank 7's leaf nets clknet_4_0_0 and _4_1_0 for six rounds: stopped
   W3b   W3 with the repeated-marker rule     rounds 22, 6, 11, 4, 0; leaf pass 16, 3, 0; done in 2304 s

So the step's repair rounds may now route again a leaf clock net that they routed before, with guides up to M4, and route together, unblocked, the nets of a marker that an earlier round left as well; eight rounds are allowed.
On W3's database the repeated marker cleared in one round that way.
W3b measured:

.. code-block:: text

   aged  spread 72.3 ps (445.4 to 517.8 ps), inputs over 50 ps 73 (worst 67.9), setup +6.93 ps (u_cell_in.index_q[1] to u_store.ce_q[4]), hold +24.18 ps
   FF    setup +260.9 ps, hold +3.36 ps;  TT  setup +183.9 ps, hold +11.26 ps

The corridor had come 55 ps earlier, and a path into its first leaf fell 0.1 ps short of ``head13``'s setup, so the list makes the repeater and that leaf's buffer LVT again (+7.25 ps in a what-if on W3b's extraction, where the worst path is then ``u_cancel.job_valid`` to ``u_cancel.product[1][25]``).

With both lists in one pass of the step (238 nets), the rounds went 43, 17, 17 markers and the router then stood at 2 violations in the fourth round, twice (the second time with the repeated-marker rule); each was stopped.
``eco_edit.tcl`` therefore runs each list as a pass of its own: ``head13``'s edits with its leaf pass, then the clock list with its own.

The ECO round
=============

The first pass repeated ``head13``'s edits exactly: 26 cells new or resized, 78 nets, markers 15, 4, 0, and a leaf pass over the same eight leaf nets with markers 7, 4, 0 (1568 s), with the repair rules above in place.
The second pass made the 77 changes of the clock list (with the repeater and the first leaf's buffer resized to LVT) and routed 173 nets again:

.. code-block:: text

   router clean; markers 25, 9, 8, 3, 2, 9, 1, 1 over eight rounds
   left: Corner Spacing between clknet_4_0_0_u_store.g_bank[6].u_bank.capture_clk and net35371 at (66.690, 92.440) on M3
   eco_edit: error: 1 markers left after 8 rounds

The pass differs from W3b, which had cleared in five rounds, in the two LVT resizes (made as edits, they route the repeater's and the leaf's nets again), in its database (the first pass's, against ``head13``'s final database) and in its thread count (8 against 6); which of these decided was not read.
The list stands outside the build as ``flow/eco/head14_clock_edits.txt``; at commit ``9dc1dec`` it is ``flow/eco_clock_edits.txt`` and the round runs both passes.

Run head15
==========

Run ``head15`` is the same ECO round with the trial's list as routed in W3b: the repeater made LVT in ``flow/eco_edits.txt`` and the first leaf's buffer left out of ``flow/eco_swaps.txt`` in place of the two resizes, so that the second pass makes the same edits as W3b (a threshold flavour changes no layout).
Its lists are commit ``d3533f3`` on the branch ``head15``, not on ``main``, where the build routes ``flow/eco_edits.txt`` alone; the round ran with them in the clone of ``head11`` (``make FLOW_VARIANT=head11 eco``).

.. code-block:: text

   first pass    as head13: 26 cells, 78 nets, markers 15, 4, 0; leaf pass eight nets, 7, 4, 0 (1598 s)
   second pass   markers 22, 6, 11, 4, 0; leaf pass 33 nets, 16, 3, 0 (1863 s), as in W3b

Own checks on its database, with the flow's SPEF:

.. code-block:: text

   check_skew: clk 10314 clock pins, latency 445.4 to 517.8 ps, spread 72.3 ps                    pass (head13 108.3 ps)
   check_skew: clock tree 12732 input pins, 73 over 50 ps, worst 67.9 ps at clkbuf_0_clk/A       FAIL at 50 ps (head13 123, worst 79.5)
   check_final: 82419 instances, 82411 cells, 10.6% SLVT, 4616 hold buffers, 19 on SRAM inputs     FAIL at 55000 (head13 82,419, 10.5%)
   check_clock_layers: trunk 93.5% of 11053.6 um on M5-M7, 722.1 um off them                        FAIL at 95% (head13 714.7 of 10985.6 um off)
   check_clock_layers: leaf 100.0% of 16700.2 um on M1-M4, 0.0 um off them                        pass

The trunk share reads 93.47% against ``head13``'s 93.49%.

``signoff run signoff/icicle_dmap.toml -D variant=head11_eco -j 10 --out build/signoff/head15`` in that clone (without ``--record``) gave SIGNOFF OPEN, 27 checks passed, electrical open:

.. code-block:: text

   setup func SS_aged +7.25 ps (head13 +7.04); TT +184.5; FF +259.5; shift +318.6
   hold  FF +2.09 ps (head13 +2.97); TT +11.26 (same); aged +24.18 (same)
   port_skew/func/SS_aged/clk 36.7 ps (head13 45.8); IR drop 2.96%; routing and DRC pass; 459,329 um
   slew/func/SS_aged 142 pins over, slew/shift/SS_aged 422 (head13 130 and 410), worst wire42994/A and scan_in[2] as before

So ``head15`` closes the ``clk`` spread and brings the clock-net inputs over 50 ps to 73, but it signs off worse than ``head13`` in FF hold (-0.9 ps), in the count of slew pins over 80 ps (12 more in each mode; whether they lie on port nets was not read) and in the trunk share (-0.02 points), so it is not taken as the layout. Its worst FF hold path is the input path from ``llr_ready`` to ``u_llr.buffer_valid[6]`` (+2.1 ps, read in OpenSTA on its database and the command's FF SPEF), the one that trial T1 had cut to +2.2 ps by loading the clk_regs tree above that register.
