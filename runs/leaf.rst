=====================================================
leaf1 to leaf5: far leaf registers and delay cells
=====================================================

Run ``head1`` showed two ``u_cell_in`` clock pins at 162 ps at global route (``store_req_word[54]`` and ``[24]``), and after routing they read 122 ps against the 50 ps clock slew limit.
Their leaf net has the buffer at (69.9, 72.1) and its two registers at the SRAM field's edge, 60 to 90 um away, which the tree's single-sink rule did not catch.
A read-only count of each leaf net's farthest register found 44 leaf nets in ``head1``'s tree database with a register more than 40 um from its buffer.
The runs below repeat the clock-tree stage and global route of ``head1``'s placed database (RTL 7e0e13f) with changes to ``flow/scripts/post_cts.tcl`` on four threads, and read the global-route database with the flow's SDC.
They also allow the kit's LVT delay cells for hold repair on the tree and at global route (``leaf2`` onwards), as run ``hold_cause`` suggested.

The changes, one run each:

* ``leaf1`` moved a leaf buffer whose nearest register is more than 40 um away to the midpoint between its driver and the registers' centre. It was stopped during hold repair, which had placed over 400 buffers on ``u_cell_in.store_req_word`` paths at -59 ps, and is not counted.
* ``leaf2`` moved such a buffer to 20 um short of the registers' centre instead, so that the distance is covered by the trunk net on M5 to M7. The tree builder's dummy loads, which sit next to the buffer, still counted as its nearest sinks, so most far nets were not moved.
* ``leaf3`` left the dummy loads out of the distance and moved them with the buffer, and split a leaf net along its longer extent instead of by distance from the driver.
* ``leaf4`` also split a net whose registers lie more than 60 um from the buffer, whatever its estimated slew. The ``u_cell_in`` nets were still not split: with one cluster of registers 57 um to the east and one 90 um to the north-west, the buffer was moved to the centre of both, which is where it stood.
* ``leaf5`` splits a net whose registers span more than 40 um at the widest gap between them, keeps the dummy loads on the old buffer, and moves a buffer only to registers that lie together.

Results
=======

======================================= ========== ========== ========== ========== ==========
figure (global route)                   ``head1``  ``leaf2``  ``leaf3``  ``leaf4``  ``leaf5``
======================================= ========== ========== ========== ========== ==========
leaf nets with a register over 40 um    44         35         25         22         11
register clock pins over 80 ps          2          5          5          5          0
worst register clock pin (ps)           162.9      468.2      217.0      214.3      under 80
slew violators, functional SDC          150        146        147        145        134
worst setup slack (ps)                  -59.8      -61.2      -59.6      -55.5      -60.0
total negative setup slack (ns)         -12.54     -12.75     -12.36     -10.98     -12.07
worst hold slack (ps)                   10.0       9.5        10.0       10.0       9.0
hold buffers                            7,439      4,567      4,511      4,484      4,536
instances, fill, tap and decap aside    83,766     80,885     80,808     80,776     80,869
======================================= ========== ========== ========== ========== ==========

The leaf-net counts are taken on each run's tree database, the other rows on its global-route database.
``leaf5`` is the first with no register clock pin over 80 ps at global route; its farthest remaining leaf registers are in the SRAM capture groups of ``u_store``, 55 to 60 um from a buffer that has other registers within 10 um.
The delay cells take about 2,900 hold buffers out in every run, and ``leaf2`` to ``leaf5`` differ from each other in setup by no more than the noise of the repair.
The clock pins were read against the 80 ps limit that this reading applies to every pin, not against the 50 ps clock limit of the sign-off command, and at the aged corner, not at TT where the command judges clock slew.

Slack and slews are OpenSTA's on the global-route database with global-route parasitics and the functional SDC, as ``head1`` was read.
Hold buffers and instances are counted with fill, tap and decap cells aside.
No run was routed, so the slews after routing and the hold repair that routing needs are not known.
