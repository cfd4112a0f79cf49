=========================
Icicle-DMAP interface
=========================

The block has a cell input from the equalizer, an LLR output to the bit deinterleaver, an APB slave for its registers, and scan ports.
Everything that a testbench sees at the ports is specified here.
The arithmetic behind the LLR values is in :doc:`specification`.

Ports
=====

=============== === ===== ================================ =====
port            dir width clock                            edge
=============== === ===== ================================ =====
``clk``         in  1     core clock, 1.000 ns             south
``rst_n``       in  1     asynchronous, core domain        south
``cell_valid``  in  1     ``clk``                          west
``cell_data``   in  136   ``clk``                          west
``cell_ready``  out 1     ``clk``                          west
``llr_valid``   out 1     ``clk``                          east
``llr_data``    out 48    ``clk``                          east
``llr_first``   out 1     ``clk``                          east
``llr_ready``   in  1     ``clk``                          east
``pclk``        in  1     APB clock, 10.000 ns             south
``presetn``     in  1     asynchronous, APB domain         south
``apb_psel``    in  1     ``pclk``                         south
``apb_penable`` in  1     ``pclk``                         south
``apb_pwrite``  in  1     ``pclk``                         south
``apb_paddr``   in  12    ``pclk``                         south
``apb_pwdata``  in  32    ``pclk``                         south
``apb_prdata``  out 32    ``pclk``                         south
``apb_pready``  out 1     ``pclk``                         south
``apb_pslverr`` out 1     ``pclk``                         south
``scan_en``     in  1     static in each mode              south
``scan_mode``   in  1     static in each mode              south
``scan_in``     in  17    chains 0-15 ``clk``, 16 ``pclk`` south
``scan_out``    out 17    chains 0-15 ``clk``, 16 ``pclk`` south
=============== === ===== ================================ =====

``clk`` and ``pclk`` are asynchronous to each other.
In functional use ``scan_en`` and ``scan_mode`` are held at 0.
Until scan insertion ``scan_out`` is tied low and ``scan_in`` is unused.

Cell input
==========

A cell is transferred at a rising edge of ``clk`` at which ``cell_valid`` and ``cell_ready`` are both high.
``cell_valid`` may rise at any time, and ``cell_ready`` may fall while ``cell_valid`` is low or high.
The source must hold ``cell_valid`` and ``cell_data`` until the transfer.

======= ==========================================================
bits    field
======= ==========================================================
9:0     antenna 0 sample, I
19:10   antenna 0 sample, Q
29:20   antenna 1 sample, I
39:30   antenna 1 sample, Q
50:40   h00 (antenna 0, stream 1), I
61:51   h00, Q
72:62   h01 (antenna 0, stream 2), I
83:73   h01, Q
94:84   h10 (antenna 1, stream 1), I
105:95  h10, Q
116:106 h11 (antenna 1, stream 2), I
127:117 h11, Q
128     ``first``, cell 0 of a block
129     ``last``, cell N-1 of a block
135:130 noise exponent E, unsigned (0 to 63), read from the first cell of a block only
======= ==========================================================

``cell_ready`` is low

* for the two cycles after a first cell or a cell that completes a pair is accepted (three when that first cell takes a new configuration),
* while accepting the cell would make one of its pairs miss the latency bound,
* while the older halves of its pairs are still being prepared,
* while the LLR output buffer could not take its pairs,
* while a configuration that has arrived in the core waits for the pairs of the other set to leave, for every cell, the running block's own cells and orphans included,
* and from a core reset until the configuration reload is acknowledged.

For example, with D = 4, N = 8, the same configuration and cells offered back to back, the gaps between accepted cells are 3, 1 and 1 cycles for cells 1 to 3 of each block, 3 from a block's last cell to the next first cell, and 3 from a last cell to an orphan.
A new configuration is loaded into the set that the running block does not use, and only once no pair of that set is still in flight, so the last pairs of the previous block keep their settings.
Cells that belong to no block, such as those that follow an early end of a block or a core reset until the next ``first``, are held only for the reasons above, and are dropped and counted as ORPHAN_ERR.

LLR output
==========

An LLR word is transferred at a rising edge of ``clk`` at which ``llr_valid`` and ``llr_ready`` are both high.
``llr_valid`` stays high and ``llr_data`` stays stable until the transfer.
``llr_ready`` may be low for any time.
The block then keeps up to eight words and stops accepting cells once the pairs in flight would not fit.

``llr_first`` is high with the first word of each block, which is the word of the first pair that the block completes, and low with every other word.
It is held with its word until the transfer, like ``llr_data``.
The deinterleaver restarts its word count at every word with ``llr_first``.
A block that ends early or is cut by a core reset delivers fewer words than its length implies, so counting words alone would lose step with the next block.
A block that completes no pair before it ends delivers no word, and so no ``llr_first``.

``llr_data`` holds eight signed 6-bit LLRs.
LLR b is in bits 6b+5 to 6b.
LLRs 0 to 3 are stream 1's labels b0 to b3, and LLRs 4 to 7 are stream 2's.
Labels b0 and b1 are the signs of the I and Q coordinates and b2 and b3 mark the inner amplitude of I and Q.
At QPSK, LLRs 2, 3, 6 and 7 are 0.
The values lie between -31 and 31, and a positive value favours a 0 bit.

Words leave in the order in which their pairs are completed (see the pairing table in :doc:`specification`).
With ``llr_ready`` held high, a pair's word appears at most 136 + S cycles after its completing cell is accepted, where S is 64 at 16-QAM and 4 at QPSK with four lanes.

Registers
=========

The APB slave has no wait states, so ``apb_pready`` is high outside the APB reset.
A transfer completes in the access phase (``apb_psel`` and ``apb_penable`` high), and a write takes effect at that edge.
A read returns the value that the register held just before the setup phase's edge, so an update at that edge is seen only by the next read.
``apb_paddr`` is a byte address, and bits 1:0 are ignored.

====== ======== ====== ========== ========================================
offset name     access reset      fields
====== ======== ====== ========== ========================================
0x000  ID       RO     0x444D01nn 31:8 = 0x444D01, 7:0 = number of lanes
0x004  MODE     RW     0x00000001 0: 1 for 16-QAM, 0 for QPSK
0x008  ROTATION RW     0x012803D4 11:0 cos, 27:16 sin, signed, 1024 is 1.0
0x00C  QDELAY   RW     0x00000001 10:0 Q delay D
0x010  BLKLEN   RW     0x00003F48 14:0 block length N
0x014  LLRSCALE RW     0x00000010 7:0 LLR scale, unsigned, 16 is 1.0
0x018  STATUS   RW1C   0x00000000 see below
0x01C  COMMIT   WO     0x00000000 0: write 1 to commit the configuration
====== ======== ====== ========== ========================================

The rotation reset value is cos 980 and sin 296 (16.8 degrees).
Unused bits read as 0 and are ignored on writes.

A write to QDELAY is refused unless 1 <= D <= 1024, and a write to BLKLEN is refused unless 2 <= N <= 32767.
In both cases the whole written word is the value compared, so a write of 0x801 to QDELAY is refused.
A write to COMMIT with bit 0 set is refused unless 2D <= N for the current QDELAY and BLKLEN.
A write to COMMIT with bit 0 clear does nothing, and COMMIT reads as 0.
A refused write sets ``apb_pslverr`` for that transfer and leaves every register unchanged.
An access to an offset outside the table, or a write to ID, also completes with ``apb_pslverr`` high, and a read then returns 0.

=== ========== ===========================================================================================
bit name       meaning
=== ========== ===========================================================================================
0   LENGTH_ERR a block's ``last`` disagreed with N (sticky, write 1 to clear)
1   FIRST_ERR  ``first`` arrived inside an open block (sticky, write 1 to clear)
2   ORPHAN_ERR a cell arrived outside any block (sticky, write 1 to clear)
8   CFG_BUSY   a configuration handshake is queued or open, from a commit, an APB reset or a core reload, until it has returned to idle, and during a core reset from at most 3 ``pclk`` cycles after it begins (read only)
=== ========== ===========================================================================================

Each error event sets its STATUS bit at a single rising edge of ``pclk``, and a write of 1 to the bit at that same edge leaves it set.
With ``pclk`` at 10 ns and ``clk`` at 1 ns, the bit is set within 5 ``pclk`` cycles of the acceptance of the cell that caused the event, counting a synchronizer stage that resolves a cycle late.
An event that arrives while a request of its kind is open waits, together with any others of its kind, and sets the bit again once that request has returned to idle, within 13 ``pclk`` cycles of its acceptance, counting late synchronizer stages, so software may see the bit set again after a clear for an event that came just before the clear.

Configuration transfer
======================

MODE, ROTATION, QDELAY, BLKLEN and LLRSCALE are staging registers.
Writing them changes only what they read back, and never reaches the core.
An accepted write of 1 to COMMIT copies all five into the committed configuration in that cycle, and the committed configuration then crosses into the core by a request and acknowledge handshake.
Software therefore writes every field that changes and then commits once, and a block never sees part of one update.

A commit during an open handshake replaces the committed configuration at once, and a second handshake with it follows when the open one completes.
The open handshake keeps the values that it started with.
The core applies the newest configuration that has arrived at the first cell of the next block.
A block started before the handshake completed keeps its configuration for all of its pairs, and so do its pairs still in flight when the next block starts.
With ``pclk`` at 10 ns and ``clk`` at 1 ns and no handshake open, the core holds the new values before the second ``pclk`` edge after the commit's edge, even when a synchronizer stage resolves a cycle late.
CFG_BUSY stays 1 until the four-phase handshake has returned to idle, so a STATUS read set up at the sixth ``pclk`` edge after the commit's edge returns 1 and one set up at the seventh returns 0 (the ninth when both crossings of the acknowledge resolve a cycle late).

Resets
======

Each reset acts on its own domain alone.
``rst_n`` and ``presetn`` are asynchronous inputs.
Each is synchronized to its clock and then registered once more, so its domain enters and leaves reset at clock edges only.
The clock must run while the reset is low, for at least three cycles.

Let edge 1 be the first rising edge of the domain's clock after the reset pin falls.
Just after edge 1, ``cell_ready`` and ``llr_valid`` (core reset) or ``apb_pready`` (APB reset) fall, and the domain's logic is held in reset at edge 2 and at every later edge while the pin is low.
A transfer at edge 1 completes normally, and what it delivered is then dropped with the rest of the domain's state.
No port completes a transfer at an edge at which the logic behind it is in reset.
When the pin rises, the logic leaves reset just after the third rising edge that follows (the fourth if the synchronizer's first stage resolves late), and a transfer can complete at the next edge.

A core reset (``rst_n`` low) drops every pair in flight and every stored cell, ends the open block and empties the LLR output buffer.
After the reset the core asks the APB side for the committed configuration, and ``cell_ready`` stays low until that reload has been acknowledged.
The reload carries the configuration committed when the core asks, so a commit made while the core is held in reset is used by the first block after it.
With ``pclk`` at 10 ns, ``clk`` at 1 ns, the APB side out of reset and no handshake open, ``cell_ready`` rises within 6 ``pclk`` cycles of ``rst_n`` rising, counting a synchronizer stage that resolves a cycle late.
The APB registers are not changed.
STATUS keeps the bits already set, and an error event that has not yet reached STATUS when the core enters reset can be lost.

An APB reset (``presetn`` low) returns the staging registers, the committed configuration and STATUS to their reset values.
An error event on its way to STATUS when the APB side enters reset is lost, and one that occurs later while it is in reset sets its bit after the reset ends.
``apb_pready`` is low while the APB side is in reset (see above).
The reset values are then sent to the core as a new configuration without a commit, and the core applies them at its next block.
Pairs and blocks in the core continue undisturbed.
A handshake that is open when the APB side enters reset is abandoned, and the handshake with the reset values starts once the core has dropped its acknowledge.

Neither reset sets a STATUS bit.
The first APB access after ``presetn`` rises completes once ``apb_pready`` is high, and the first cell after ``rst_n`` rises is accepted once ``cell_ready`` is high.

Scan
====

In scan shift (``scan_mode`` and ``scan_en`` high) both clocks run at 10 ns.
Chains 0 to 15 are clocked by ``clk`` and chain 16 by ``pclk``.
The reset synchronizers are bypassed by ``scan_mode`` and are not on a chain.
