==========================================================================
head12: a second ECO round on run head11, setup and hold closed
==========================================================================

Run ``head12`` is the ECO round made again on run ``head11``'s routed database (``make FLOW_VARIANT=head11 eco`` in the clone of that run, every stage before the ECO round reused), with the lists of commit ``63934ec``, and the sign-off run on its result at the same commit.
It decided that threshold swaps on every path near the limit, the slew drivers' SLVT twins, five repeaters on long SRAM data nets and one delay cell close setup, hold and the design's own slew misses on the ``head11`` layout: the verdict is SIGNOFF OPEN, with electrical open on the port nets only, as for the previous layout's ``head8``.
Its database is the layout that the README describes.

Choosing the lists
==================

The entries were chosen on the database of ``head11``'s first ECO round with the sign-off command's SPEF of that run, in what-if sessions of OpenSTA that swap or resize cells without routing:

.. code-block:: text

   82 threshold swaps on the 14 failing paths, 46 slew resizes and swaps, clkbuf_leaf_1/2_clk_regs to SLVT
                                                           setup -10.6 to -7.0 ps (aged), FF hold -2.8 to -0.8 ps, clk spread 108.4 ps
   + every LVT data cell on the setup paths within 12 ps    six passes: 526, 77, 75, 38, 41, 36 swaps; setup +7.5 ps, FF hold -0.8 ps
   remaining design pins over 80 ps                         wire36906/A 93.0 and wire37295/A 80.0 (70 um nets over banks 5 to 7),
                                                            bank 0's wd_in[20], [21], [44] 80.7 to 83.4 ps (67 to 72 um up the corridor)
   remaining FF hold miss                                   u_cell_in.in_noise_q[3] to noise_q[3], -0.8 ps (setup slack there +520.7 ps)

The worst setup path (``u_cancel.job_valid`` to ``u_cancel.product[1][25]``) is launched 60 ps after its capture register is clocked, so the swaps had to take back the clock's skew as well as the path.
The SLVT share goes from 9.4% to 10.5% of the cells.

Attempts
========

The edits' step (``flow/scripts/eco_edit.py``) routes the nets on new and resized cells with every other net held, then checks and routes marked nets again for at most five rounds, and stops on a marker left after them.

.. code-block:: text

   85454c6  37 resizes, 5 repeaters, 1 delay cell   270 nets; markers 66, ..., 8, 3, 3: stopped (corner spacing beside two
                                                     leaf clock nets and on the scan-enable tree, x 65 to 88 um)
   4136d65  29 of the resizes as SLVT swaps         78 nets; markers 18, 6, 5, 1, 1: stopped (bank 0's write-data nets,
                                                     beside the two resized drivers in the bank's lower corner)
   63934ec  those two drivers kept, a repeater       78 nets; markers 15, 4, 0 after three rounds (1004 s)
            each down the corridor instead

A driver that is swapped to its SLVT twin keeps its layout and needs no new wire, so where the twin leaves every pin of its net under 77.5 ps in the what-if (29 of 37) the swap replaced the resize.
The clock nets that a marker names are held, so a marker between a held clock net and a routed net with a pin at the spot comes back each round; the second list removes the resizes that made them.

The ECO round
=============

.. code-block:: text

   eco: before                      worst slack max -54.4 ps, min -6.5 ps (the flow's SPEF)
   eco: after the listed swaps      max +1.7 ps, min -6.5 ps; 1271 threshold-voltage swaps (361 of the resizer, 910 listed)
   eco_edit: 26 cells new or resized; 78 nets to route again; no marker after three rounds

Own checks on the round's database:

.. code-block:: text

   check_final: 82419 instances, 82411 cells, 10.5% SLVT, 4616 hold buffers, 19 on SRAM inputs     FAIL at 55000
   check_skew: clk 10314 clock pins, latency 438.3 to 546.6 ps, spread 108.3 ps                   FAIL at 80 ps
   check_skew: pclk spread 15.1 ps; clock tree 12732 input pins, 123 over 50 ps, worst 79.5 ps   FAIL at 50 ps
   check_clock_layers: trunk 93.5% of 10985.6 um on M5-M7                                          FAIL at 95%
   check_clock_layers: leaf 100.0% of 16672.4 um on M1-M4, 6.2 um off them                        FAIL (none allowed)
   scan_flush: PASS, 17 chains; four_state: PASS; lane check: PASS

Sign-off
========

The command's verdict is SIGNOFF OPEN (``runs/head12_signoff.txt``): 26 checks pass, electrical is open.

.. code-block:: text

   pass setup func SS_aged +7.6 ps (u_cancel.job_valid to u_cancel.product[1][25]); TT +181.8 ps; FF +259.5 ps; shift +318.6 ps
   pass hold FF +3.1 ps (u_llr.running[161] to u_llr.difference[75]); TT +11.3 ps; aged +24.2 ps
   pass port_skew/func/SS_aged/clk 45.8 ps; clock slew 31.3 ps; IR drop VSS 2.96%
   open slew/func/SS_aged 130 pins, slew/shift/SS_aged 410 pins; none at TT and FF

Every pin over the slew limit lies on a port net (65 input ports and 65 buffer inputs on their nets in func, 205 and 205 in shift), read off the database for each pin of the command's report: the design's own pins over 80 ps of ``head11`` (about 40) are gone, and what is left is the limits' port model.
The figures written to ``runs/signoff.csv`` come from this run.

What stays open: the clk spread (108.3 ps), the 123 clock-net inputs over 50 ps, the trunk share (93.5%), the 6.2 um of leaf wire above M4 and the instance count, each in ``signoff/pending``.

What-if of the clock-net inputs
===============================

``scripts/clock_whatif.tcl`` with ``WI_GREEDY=1`` on this database and its sign-off SPEF (aged corner) chose 137 resizes of clock buffers (BUFx24 to BUFx12 in SLVT where that sharpens their inputs, ICGx5 for gates):

.. code-block:: text

   before   123 clock-net inputs over 50 ps, worst 79.5 ps; clk spread 108.3 ps; setup +7.6 ps, hold (aged) +24.2 ps
   after     14 over 50 ps, worst 61.7 ps at clkbuf_0_clk/A; clk spread 107.9 ps; setup -2.4 ps, hold (aged) +19.6 ps

The resizes would cost setup and need the clock nets on them routed again, so they were not made; the FF hold of that set was not timed.
