=============
Design review
=============

The plan was reviewed against the requirements before design work began, by reviewers who had no part in it.
They worked concrete cases through it by hand and ran nothing.
Findings R10 to R14 come from a second review of the plan.
Each finding below was fixed in the plan, and the last column names the test or run that covers it.
R10 to R14 were run again on the frozen RTL, each together with a copy of the RTL in which its fix was taken out (three lanes allowed, a set loaded while its pairs are in flight, a staging write that takes effect without COMMIT, port gating from the unregistered synchronizer output, and ``llr_first`` one word late or not held).
Every named run passed on the design and failed on the faulty copy.
The bench runs are the ``+case=`` runs of ``tb/icicle_dmap_tb.sv``, whose cases ``model/make_cases.py`` writes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 16-QAM, four lanes, tail cell accepted at cycle 0: the second pair left at cycle 250 against a bound of 200 (190 against 140 at QPSK).
     - serious
     - The system is block diagonal, so each cell's half is prepared on its own. The older half is prepared before the completing cell arrives, and the arriving cell's halves side by side. Everything outside the search fits in 136 - S cycles.
     - Every run checks each pair's latency against 136 + S. ``workload`` (16-QAM) and ``qpsk`` print ``FIGURE pair_latency_cycles``, ``d1`` and ``d1024`` cover D = 1 and D = 1024.
   * - R2
     - D = 3, N = 12: nothing marked cell 9 as a tail cell until cell 11, so pair 9 left at least 314 cycles late and out of order.
     - serious
     - A block length register N, applied with the configuration at the first cell, with ``last`` checked against it.
     - ``d3n12`` (order 0 to 6, 9, 7, 10, 8, 11 and latency), ``d1024``.
   * - R3
     - Block A at 16-QAM followed by block B at QPSK: A's last pairs were searched with B's settings.
     - serious
     - Two configuration sets in the core. Every pair job carries its set index and noise exponent through every unit.
     - ``config``: back-to-back blocks changing modulation, rotation, LLR scale and noise exponent, every LLR compared with the model.
   * - R4
     - D = 1024, N = 4096: when cell 2048 arrives, cells 1024 and 2048 share window slot 0.
     - serious
     - The partner is always read before the completing cell is written, and the completing cell reaches its pairs from the ingest register.
     - ``d1024`` at N = 2048 and 2600, and ``long_block`` at N = 4096, the failing case itself (16-QAM), and at D = 1 with N = 2050.
   * - R5
     - D = 8 with a block of 5 cells stalled the next block for ever. A write of D = 1500 let head cell 1024 overwrite slot 0.
     - serious
     - Illegal D or N writes are refused with ``apb_pslverr``. A wrong ``last`` or a ``first`` inside a block sets a sticky error, ends the block and frees its head slots.
     - ``illegal``: writes of D = 0, D = 1025, N below 2D and N = 32768, a truncated block followed by a legal one.
   * - R6
     - With a synchronous reset synchronizer, up to three cells were accepted and dropped after ``rst_n`` fell, ``apb_pready`` stayed high for 30 ns after ``presetn`` fell, and the first block after a core reset used stale settings.
     - serious
     - Reset synchronizers assert asynchronously, port handshakes are gated by the synchronized reset (registered once more since R13), and ``cell_ready`` stays low after a core reset until the configuration reload is acknowledged.
     - ``core_reset`` and ``apb_reset``: each reset alone in mid-traffic, an access in the first cycle after it, and bench checks that no port completes a transfer in reset.
   * - R7
     - Two blocks whose noise exponents differ by 2 gave the same LLRs.
     - minor
     - The LLR unit shifts each difference of minima by the pair's noise exponent before the LLR scale.
     - ``config`` compares blocks on one channel with noise exponents 2 apart.
   * - R8
     - The 1,104 SRAM inputs need about 5,500 hold buffers (11% of the planned size, 1.3 points of utilization), which the budget left out.
     - minor
     - The size estimate counts them, and the channels reserve rows beside the SRAM input pins.
     - The first clock tree (run ``cts1`` in ``runs/``) clocked the SRAMs 60 ps after the median register and needed 10,426 hold buffers, 983 of them on SRAM inputs. Since the SRAM pins are fed about 15 ps ahead of the earliest register, run ``base`` needed 69 on SRAM inputs and run ``base2`` 96, of 7,364 and 6,999 in all, which ``scripts/check_final.tcl`` counts.
   * - R9
     - At one cell per 100 cycles with D = 1024, ``cell_ready`` is low for about 28,700 cycles of each block's tail.
     - minor
     - The integration notes give the longest stall and the buffering it needs upstream.
     - ``slow_input`` prints ``FIGURE cell_ready_low_max``.
   * - R10
     - Three lanes at 16-QAM: S = 86, and a tail cell's second pair needs 2 x 86 + 69 = 241 cycles against a bound of 222, so no tail cell could ever be accepted.
     - serious
     - LANES is limited to 4 to 6, and ``dmap_pkg`` stops elaboration for any other count. Four lanes are built.
     - ``scripts/check_lanes.sh`` elaborates with 3, 4 and 7 lanes and expects only 4 to pass. Every bench run checks the latency bound.
   * - R11
     - Block A on set 0, block B loaded into set 1 right behind A's last cell, then a third configuration arriving while A's last pairs are still searched: loading it into set 0 would change A's last LLRs.
     - serious
     - Already in the plan: a configuration is loaded only into the set that the running block does not use, and only once no pair of that set is in flight.
     - ``config_overlap``: blocks A, B and C with B of 12, 2 and 1 cells, with ``llr_ready`` free and throttled, every LLR compared with the model.
   * - R12
     - Software writes MODE and then ROTATION. A block that starts between the two writes is demapped with the new modulation and the old angle.
     - serious
     - The registers are staging registers, and a COMMIT write copies all of them together into the committed configuration that crosses into the core. The 2D <= N check moves to the commit.
     - ``config_commit``: a block started between two staging writes, refused commits, range checks, back-to-back commits and a core reset reload with uncommitted values staged. ``illegal`` covers the refused writes.
   * - R13
     - ``rst_n`` falling just before a clock edge dropped ``cell_ready`` inside the equalizer's setup window (``llr_valid`` and ``apb_pready`` likewise), which can corrupt a neighbour that was not reset.
     - serious
     - The synchronized reset is registered once more, and that clocked reset drives both the control flops and the port gating, so handshakes fall only just after a clock edge.
     - ``core_reset`` and ``apb_reset`` with resets at many phases of the clock period, checking that the three handshake outputs change only after their own clock edge and that no transfer completes while the logic is in reset. ``tb/unit/dmap_wrappers_tb.sv`` checks the synchronizer's edges.
   * - R14
     - N = 8100, D = 1, a new ``first`` after 5,000 cells: the deinterleaver, counting words, takes the next block's words for the old one and stays out of step for every later block (a core reset in mid-block does the same).
     - serious
     - A registered ``llr_first`` output marks the first word of every block and is held with it under backpressure, and the deinterleaver restarts its count there.
     - Every run compares ``llr_first`` on every word. ``illegal`` (early ``first``) and ``core_reset`` (three reset phases) cut a block of N = 60, D = 1 after 35 cells and check the next block's first word.
