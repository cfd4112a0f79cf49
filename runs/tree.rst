============================================================
tree5 to tree10: clock-tree trials for the 50 ps clock limit
============================================================

Runs ``tree5`` to ``tree10`` are the clock-tree stage alone, run again from run ``head2``'s placed database (``3_place.odb``, copied into a variant of their own) with the recipe's ORFS command, each with a change to ``flow/config.mk`` or ``flow/scripts/post_cts.tcl`` on a branch that is not merged.
They look for a tree whose every clock-net input stays under the 50 ps clock limit, which run ``head3``'s final database misses at 107 pins (``runs/head3.rst``).
The figures are the placement estimate with clock wires as M5, which is all a tree stage can read: ``post_cts.tcl``'s own lines (spread after its balance and useful-skew steps, worst estimated transition on a clock net) and ``scripts/check_skew.tcl`` on the stage's database.
No trial was taken to global or detailed routing.

Runs ``tree9`` and ``tree10`` ran one after the other. Runs ``tree6`` and ``tree7``, and ``tree7`` and ``tree8``, overlapped in time in the one variant folder.
Each trial's lines come from its own log, and each check read the database that its trial had written before the next trial wrote one: ``tree8``'s final copy (``4_cts.odb``) was not made, because ``tree7`` had moved the shared temporary log, so its check read ``4_1_cts.odb``, the tree stage's own output.

Changes
=======

* Root buffers: after the tree builder, each clock port gets one ``BUFx24`` of its own beside its pin, which drives what the port drove. In ``head2`` the ``clk`` port drove 127 um of wire to the tree builder's root buffer, and two inputs on it read 133.7 ps on the estimate and 105.2 ps after routing.
* ``tree5``: root buffers, and the tree builder's ``-distance_between_buffers 60``.
* ``tree6``: root buffers, and the leaf split of ``post_cts.tcl`` (a second buffer on the same input, placed at the centre of the far part of the loads) also on nets above the leaves whose estimated transition is over 40 ps.
* ``tree7``: root buffers, and before the balance step a repair of nets above the leaves over 35 ps: loads within 40 um shared with a twin beside the driver, farther loads given a repeater at their centre.
* ``tree8``: root buffers alone.
* ``tree9``: root buffers, ``-distance_between_buffers 60``, and before the balance step the first half of ``tree7``'s repair alone: a net above the leaves over 40 ps whose loads lie within 40 um shares them with a twin beside its driver.
* ``tree10``: root buffers and that twin repair, without ``-distance_between_buffers``.

Results
=======

========= =============== ============ ================ ================= ======================================================
run       delay buffers   spread (1)   spread (2)       pins over 50 ps   worst transition (2)
========= =============== ============ ================ ================= ======================================================
head2     186             88.1 ps      79.2 ps          54 of 12,726      133.7 ps at ``clkbuf_0_clk/A`` (the ``clk`` port's net)
tree5     135             98.4 ps      88.8 ps          187 of 12,663     81.9 ps at ``clkbuf_leaf_66_u_tables.active_clk/A``
tree6     180             149.9 ps     157.5 ps         39 of 12,779      181.4 ps at ``clock_split_0/A``
tree7     465             336.3 ps     333.8 ps         68 of 13,154      128.5 ps at ``clock_twin_59/A``
tree8     180             87.7 ps      88.4 ps          52 of 12,721      83.0 ps at ``clkbuf_leaf_66_u_tables.active_clk/A``
tree9     131             108.8 ps     82.6 ps          123 of 12,695     81.3 ps at ``clkbuf_leaf_66_u_tables.active_clk/A``
tree10    174             91.3 ps      96.2 ps          43 of 12,742      83.1 ps at ``clkbuf_leaf_66_u_tables.active_clk/A``
========= =============== ============ ================ ================= ======================================================

(1) ``post_cts.tcl`` after its balance and useful-skew steps; (2) ``scripts/check_skew.tcl`` on the stage's database.

* The root buffer takes the ``clk`` port's net off the list in every trial.
* ``-distance_between_buffers 60`` (``tree5``) lowers the worst pin but puts more pins over 50 ps (ten ``u_tables.operand_clk`` buffer inputs near 77 ps), and widens the spread.
* Splitting nets above the leaves with a twin at the far loads (``tree6``) lengthens the net above each split: the first split's input read 181.4 ps.
* Repeaters before the balance (``tree7``) make some branches so late that the balance, at 465 delay buffers, stopped 142 ps short of its target.
* With the root buffers alone (``tree8``) the worst is the ``u_tables.active_clk`` net with 12 loads over 135 um, as in ``head2`` after routing; the spread on the estimate is 9 ps wider than ``head2``'s at this stage.
* Twins beside the driver (``tree9``: 39, ``tree10``: 32) lower the count: 187 to 123 pins with ``-distance_between_buffers``, 52 to 43 without. Without it the spread widens to 96.2 ps on the estimate, 17 ps over ``head2``'s at this stage.

What follows
============

None of the trials is merged.
The estimate at this stage misses what routing adds: the far inputs of ``clknet_3_7_0_u_cell_in.in_clk`` were not among the 20 worst pins on it in ``head2`` (all over 52.6 ps) and read 106.5 ps after routing, with 195 um of M5 and M6 wire against a 130 um bounding box.
A tree change has to be judged at global route or after routing, with the root buffers as its first part, and the nets above the leaves held by length as well as by their estimated transition.
