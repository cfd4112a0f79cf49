=====================================
Icicle-DMAP demapper specification
=====================================

Icicle-DMAP is the rotated-constellation 2x2 MIMO demapper of the DVB-T2/NGH receiver.
Each symbol of each stream is a rotated QAM point whose in-phase part travels in one cell and whose quadrature part travels D cells later.
The block pairs those two cells, cancels the other symbols that share them, reduces the pair to a 4x4 real triangle by Givens rotations, scores every candidate of both streams with max-log distances and returns eight 6-bit LLRs for each pair.
It is one flat block, ``icicle_dmap``, clocked at 1.0 GHz by ``clk``, with an APB register file on ``pclk`` and eight 256x128 SRAM banks.

Ports and registers are specified in :doc:`interface`.
This document gives the signal model, the bit-exact arithmetic that the reference model (``model/``) and the RTL share, the pipeline and its latency, and the physical plan.

Signal model and pairing
========================

A block of N cells arrives in order, framed by ``first`` on cell 0 and ``last`` on cell N-1.
The Q delay D and the block length N come from the configuration that the block starts with.
Legal settings are 1 <= D <= 1024 and 2D <= N <= 32767.

For each stream t, cell n carries the in-phase part of symbol n and the quadrature part of symbol (n - D) mod N.
Symbol k therefore needs cell k (its I cell) and cell (k + D) mod N (its Q cell), and we call these two cells pair k.
A pair is completed by the later of its two cells to arrive:

================= ============================== ==============================
arriving cell j   pairs completed, in this order older cell read from store
================= ============================== ==============================
j < D (head)      none                           none
D <= j < N - D    pair j - D                     I cell j - D
N - D <= j (tail) pair j - D, then pair j        I cell j - D, Q cell j + D - N
================= ============================== ==============================

Pairs leave in completion order.
For example, with D = 3 and N = 12 the output order is 0, 1, 2, 3, 4, 5, 6, 9, 7, 10, 8, 11.

Cells 0 to D-1 (the head) are kept in head slots until the tail reads them again.
Cells D to N-D-1 are kept in a window of the last 1024 cells.
Tail cells are never read back and are not stored.

Cell store
----------

The store holds 2,048 cells in eight banks of 256 words.
Head slot s (0 to 1023) is bank s mod 4, address s / 4.
Window slot j mod 1024 of cell j is bank 4 + (j mod 4), address (j mod 1024) / 4.
At D = 1024 the completing cell j and its partner j - D share a window slot.
The partner is always read before the completing cell is accepted, so the write never overtakes the read, and the completing cell reaches its own pairs from the ingest register and not from the store.
The next block's head cell i reuses head slot i, which the tail pair of the previous block has read before the previous block's last cell was accepted.

Illegal blocks
--------------

An illegal block stalls the cell input no longer than a legal block would.

* A cell with ``first`` while a block is open sets STATUS.FIRST_ERR. It waits as the open block's next cell would, then the open block ends and the cell starts a new block as cell 0. For example, at 16-QAM with D = 1 and N = 12, a first cell offered after cells 0 to 2 of a block waits 63 cycles with four lanes and 42 with six.
* A cell with ``last`` at an index other than N-1 sets STATUS.LENGTH_ERR. The cell is processed as cell j of the block, with its pairs as in the table above, and the block then ends.
* Cell N-1 without ``last`` sets STATUS.LENGTH_ERR. It is processed as cell N-1 and the block ends.
* A cell without ``first`` while no block is open is accepted and dropped, and sets STATUS.ORPHAN_ERR. This includes the cells that follow an early end until the next ``first``, and the cells after a core reset.
* A cell with both ``first`` and ``last`` sets STATUS.LENGTH_ERR (N is at least 2). It is processed as cell 0 and the block ends.

A block that ends early produces exactly the LLR words of the pairs that its accepted cells completed, in completion order.
Pairs that were not completed produce nothing, and the block's head slots are free for the next block.

Number formats and arithmetic
=============================

Every operation below is on signed integers.
``x >> k`` is an arithmetic shift right (the floor of x / 2^k), ``sat(x, w)`` clamps x to the signed w-bit range [-(2^(w-1)), 2^(w-1) - 1], and ``ssat(x, w)`` clamps x to the symmetric range [-(2^(w-1) - 1), 2^(w-1) - 1].
The reference model computes exactly these operations, and the RTL must match it bit for bit at every stage named here.

Scales
------

The channel entries have 256 LSBs to a gain of 1.0.
The samples have 64 LSBs to one constellation unit at unit gain, so a noiseless sample is y = (h * x) / 4 with x in constellation units.
The constellation is the integer grid (coordinates +-1 and +-3 at 16-QAM, +-1 at QPSK), rotated by the angle in the ROTATION register.
The rotation coefficients have 1024 LSBs to 1.0.
The noise exponent E of a block is the base-2 logarithm of the noise variance of one complex sample, in squared sample LSBs.

Inputs
------

``cell_data[127:0]`` holds, from bit 0 upward, y0 (I then Q, 10 bits each), y1, then h00, h01, h10, h11 (I then Q, 11 bits each).
Index a of h_at is the receive antenna and index t the stream, so stream 1 is t = 0 and stream 2 is t = 1.
All fields are two's complement.

Cancellation
------------

Each cell gets its own 2x2 complex MMSE estimate of both streams.
The Gram matrix and matched filter are::

    g00  = (h00r^2 + h00i^2 + h10r^2 + h10i^2 + 2^7) >> 8
    g11  = (h01r^2 + h01i^2 + h11r^2 + h11i^2 + 2^7) >> 8
    g01r = (h00r*h01r + h00i*h01i + h10r*h11r + h10i*h11i + 2^7) >> 8
    g01i = (h00r*h01i - h00i*h01r + h10r*h11i - h10i*h11r + 2^7) >> 8
    b0r  = (h00r*y0r + h00i*y0i + h10r*y1r + h10i*y1i + 2^5) >> 6
    b0i  = (h00r*y0i - h00i*y0r + h10r*y1i - h10i*y1r + 2^5) >> 6
    b1r  = (h01r*y0r + h01i*y0i + h11r*y1r + h11i*y1i + 2^5) >> 6
    b1i  = (h01r*y0i - h01i*y0r + h11r*y1i - h11i*y1r + 2^5) >> 6

Both keep 256 LSBs to a gain of 1.0.
They are rounded, because a badly conditioned channel turns a truncation bias in g into an estimate error of several constellation units.
The regularization is rho = 2^min(max(E - 6, 0), 14), and the regularized matrix and the matched filter are brought to block floating point with one common shift k::

    a    = g00 + rho
    c    = g11 + rho
    k    = the smallest k >= 0 with max(a, c) >> k < 2^11
    an   = a >> k,  cn = c >> k,  grn = g01r >> k,  gin = g01i >> k
    b0rn = sat(b0r >> k, 14)                     and b0in, b1rn, b1in alike

Since the magnitudes of g01r and g01i never exceed max(a, c), all four matrix values fit in 12 bits.
Because a and c are at most 2^15, k is at most 5.
The determinant and its reciprocal are::

    det  = max(an*cn - grn^2 - gin^2, 1)
    (m, h) = rsqrt(det)
    ms   = min(m >> 1, 2047)
    inv  = (ms*ms) >> 11

so that 1/det is close to inv * 2^(2h - 41).
The estimate is the adjugate times the matched filter::

    p0r = cn*b0rn - grn*b1rn + gin*b1in
    p0i = cn*b0in - grn*b1in - gin*b1rn
    p1r = an*b1rn - grn*b0rn - gin*b0in
    p1i = an*b1in - grn*b0in + gin*b0rn
    pn  = sat((p * 2^(2h)) >> 24, 14)        for each of the four p
    xe  = sat((pn * inv) >> 11, 12)           x0r, x0i, x1r, x1i

Every product in this chain has factors of at most 12 and 14 bits.
det stays below 2^22 and each p needs 27 bits.
A pn that saturates always gives a saturated xe, because inv is at least 512.
The estimate xe has 64 LSBs to one constellation unit.
The I role of the cell drops the estimated quadrature parts, and the Q role drops the in-phase parts::

    yI0r = sat(y0r + ((h00i*x0i + h01i*x1i) >> 8), 12)
    yI0i = sat(y0i - ((h00r*x0i + h01r*x1i) >> 8), 12)
    yI1r = sat(y1r + ((h10i*x0i + h11i*x1i) >> 8), 12)
    yI1i = sat(y1i - ((h10r*x0i + h11r*x1i) >> 8), 12)
    yQ0r = sat(y0r - ((h00r*x0r + h01r*x1r) >> 8), 12)
    yQ0i = sat(y0i - ((h00i*x0r + h01i*x1r) >> 8), 12)
    yQ1r = sat(y1r - ((h10r*x0r + h11r*x1r) >> 8), 12)
    yQ1i = sat(y1i - ((h10i*x0r + h11i*x1r) >> 8), 12)

Each sum of two products needs 24 bits, since (-1024)(-2048) + (-1024)(-2048) = 2^22.

Both roles leave a real 4x2 system with the same columns, rows in the order (antenna 0 real, antenna 0 imaginary, antenna 1 real, antenna 1 imaginary) and columns (stream 1, stream 2):

=== ==== ==== ===========
row col0 col1 rhs I, Q
=== ==== ==== ===========
0   h00r h01r yI0r, yQ0i
1   h00i h01i yI0i, -yQ0r
2   h10r h11r yI1r, yQ1i
3   h10i h11i yI1i, -yQ1r
=== ==== ==== ===========

The Q role's own system has the rows (-h00i, -h01i, yQ0r), (h00r, h01r, yQ0i) and so on.
Swapping each antenna's two rows and negating one of them turns it into the system above, and that orthogonal change leaves the least-squares problem and its triangle unchanged.
The two roles therefore share every rotation, and only the rhs differs.
The negated rhs entries are 13 bits wide, so -(-2048) stays exact.

Reciprocal square root
----------------------

``rsqrt`` takes an unsigned x with 1 <= x < 2^32 and follows the table-and-slope method of "FPGA Implementation of the Complex Matrix Inversion Using QR Decomposition", sections III.A and III.B, after an even normalization shift::

    k    = the smallest even number >= 0 with (x << k) >= 2^30
    xn   = x << k                  (2^30 <= xn < 2^32)
    i    = xn[31:26]               (16 to 63)
    f    = xn[25:19]
    base(i)  = round(2^14 / sqrt(i))    for i = 16 to 64, so base(16) = 4096 and base(64) = 2048
    slope(i) = base(i) - base(i + 1)
    m    = base(i) - ((slope(i) * f) >> 7)
    h    = k / 2

The result approximates 1/sqrt(x) as m * 2^(h - 27), with m between 2048 and 4096.
Rounding in base() is to the nearest integer, with halves rounded up.

Givens QR
---------

Each half is a 4x2 system of rows R0 to R3, each row holding (col0, col1, rhs).
The coefficients of a rotation depend on the columns only, so a cell's two halves use the same rotations on their two rhs.
Five Givens rotations reduce it to an upper triangle, in three levels::

    level 1:  rotate(R0, R1, on col0)   rotate(R2, R3, on col0)
    level 2:  rotate(R0, R2, on col0)   rotate(R1, R3, on col1)
    level 3:  rotate(R1, R2, on col1)

Every rotation names its rows after the previous level's results.
``rotate(P, Q, on column j)`` computes, with a = P.j and b = Q.j::

    t = a*a + b*b
    if t == 0:   cs = 4095,  sn = 0
    else:        (m, h) = rsqrt(t)
                 cs = ssat((((a << h) >> 4) * m) >> 11, 13)
                 sn = ssat((((b << h) >> 4) * m) >> 11, 13)
    for each column k at or after j:
        P'.k = sat((cs*P.k + sn*Q.k) >> 12, 15)
        Q'.k = sat((cs*Q.k - sn*P.k) >> 12, 15)
    Q'.j = 0
    columns before j stay 0 in both rows

The shifted pivots (a << h) >> 4 and (b << h) >> 4 stay below 2^12 in magnitude and m is at most 4096.
Before the clamp, cs and sn stay within 4100 in magnitude, so the clamp acts only when a pivot is nearly the whole norm and keeps them in 13 bits.
The pivots are values of the two channel columns, which never exceed 2^12 in magnitude, so every product of a rotation, including the squares in t, has one factor of at most 13 bits and one of at most 14 bits.

The half's result is r11 = R0.col0, r12 = R0.col1, z1 = R0.rhs, r22 = R1.col1 and z2 = R1.rhs, each a signed 15-bit number.
The triangle has the scale of the channel and z the scale of the samples.

Tables
------

A pair has the I half (rI11, rI12, rI22, zI1, zI2) of its I cell and the Q half (rQ11, rQ12, rQ22, zQ1, zQ2) of its Q cell.
A point index p (0 to 15) carries the bit labels b0 to b3 of one stream, label bk being bit k of p.
Its grid coordinates are::

    qI = (b0 ? -1 : 1) * ((16-QAM and not b2) ? 3 : 1)
    qQ = (b1 ? -1 : 1) * ((16-QAM and not b3) ? 3 : 1)
    uI = cos*qI - sin*qQ
    uQ = sin*qI + cos*qQ

At QPSK only p = 0 to 3 exist.
The six tables of a pair are, for every point index p::

    TA(p) = sat((rI11 * uI(p)) >> 12, 16)
    TB(p) = sat(zI1 - ((rI12 * uI(p)) >> 12), 16)
    TC(p) = ssat(zI2 - ((rI22 * uI(p)) >> 12), 11)
    TD(p) = sat((rQ11 * uQ(p)) >> 12, 16)
    TE(p) = sat(zQ1 - ((rQ12 * uQ(p)) >> 12), 16)
    TF(p) = ssat(zQ2 - ((rQ22 * uQ(p)) >> 12), 11)

TA and TD are indexed by the stream 1 point and the rest by the stream 2 point, since stream 2 is the inner stream of the triangle.

Search
------

Candidate c of a pair has stream 1 point p1 = c / 16 and stream 2 point p2 = c mod 16 at 16-QAM (256 candidates), or p1 = c / 4 and p2 = c mod 4 at QPSK (16 candidates).
Its metric is::

    e1 = ssat(TB(p2) - TA(p1), 11)
    e2 = TC(p2)
    e3 = ssat(TE(p2) - TD(p1), 11)
    e4 = TF(p2)
    M  = min(e1^2 + e2^2 + e3^2 + e4^2, 2^18 - 1)

Its eight labels are the bits of p1 (labels 0 to 3) and of p2 (labels 4 to 7).
With L lanes, the search takes S = ceil(256 / L) cycles at 16-QAM and ceil(16 / L) at QPSK.
In search cycle n, lane l scores candidate n*L + l, and a candidate number at or beyond the candidate count is not scored.

LLRs
----

For every label bit b, min0(b) and min1(b) are the least metric over the candidates whose bit b is 0 and 1.
The LLR is::

    d      = min1(b) - min0(b)
    llr(b) = ssat(((d >> E) * scale) >> 4, 6)

where E is the pair's noise exponent and scale the LLRSCALE register of the pair's configuration (16 is 1.0).
A positive LLR favours bit 0.
At QPSK, labels 2, 3, 6 and 7 do not exist and their LLRs are 0.
``llr_data`` holds llr(0) in bits 5:0 up to llr(7) in bits 47:42.

Configuration
=============

The APB registers are staging registers, and a write of 1 to COMMIT copies all of them at once into the committed configuration on the APB side, after checking 2D <= N.
The committed configuration crosses into the core by a request and acknowledge handshake, held in a snapshot while the request is open, so a commit during an open handshake neither disturbs it nor waits for it.
The core keeps two configuration sets.
A block's first cell takes the newest configuration whose handshake has completed when the cell is accepted, so a first cell that waits can take one that arrived meanwhile.
Every configuration that completes a handshake is loaded into the other set at the next first cell, equal values too, once no pair of that set is in flight, and the cell input waits for that meanwhile (see Cell input in :doc:`interface`).
Every pair job carries its set index and its block's noise exponent through every unit, so a block never sees a mixed configuration and the last pairs of a block keep their set while the next block starts.

For example, block A runs on set 0 and a new configuration is loaded into set 1 for block B, whose first cell follows right behind A's last cell, three cycles after it.
A third configuration that arrives while B runs holds ``cell_ready`` low until A's last pair has left the LLR unit, and is then loaded into set 0 at the first cell of block C.
For example, with block A at 16-QAM, D = 6 and N = 12, block B at D = 3 and N = 8 right behind it, B's values committed during A and a third commit reaching the core just before B's first cell, B's cell 1 goes in 196 cycles after B's first cell with four lanes (154 with six), once A's last pair has left.

Pipeline, throughput and latency
================================

The older cell of each pair is read from the store and prepared (cancelled and triangularized in its role) before the completing cell is accepted.
When the completing cell is accepted it is cancelled, its one or two halves are triangularized, the tables are built, and the pair is searched.
Tables are double buffered, so the next pair's tables are built while the lanes search.

Latency runs from the rising edge at which the completing cell is accepted (``cell_valid`` and ``cell_ready`` high) to the first rising edge at which ``llr_valid`` is high with that pair's LLRs, counted in ``clk`` cycles.
While ``llr_ready`` is high it is at most 136 + S cycles for every pair (200 at 16-QAM with four lanes, 140 at QPSK).
A tail cell completes two pairs, which need 2S cycles of search after it is accepted, so everything outside the search must fit in 136 - S cycles (72 at four lanes).
The stages below take 69 cycles outside the search, so S may be at most 67, and LANES must lie between 4 and 6.
At three lanes S is 86 and a tail cell's second pair would need 241 cycles against a bound of 222, so no tail cell could ever be accepted.
``dmap_pkg`` stops elaboration with an error for any other lane count.

=============================================================== ======
stage                                                           cycles
=============================================================== ======
ingest, slot and pair decode                                    2
cancellation of the arriving cell, input register included      19
QR of its halves, side by side                                  24
tables                                                          12
lane pipeline, merge tree, running minimum, LLR scaling, output 12
spare                                                           3
=============================================================== ======

``cell_ready`` is held low for the two cycles after a first cell or a cell that completes a pair is accepted (three when that first cell takes a new configuration), while accepting a cell would make one of its pairs miss the bound, while the older halves of its pairs are not yet prepared, while the LLR output buffer could not take its pairs, while a configuration that has arrived in the core waits for the pairs of the other set to leave, and after a core reset until the configuration reload has been acknowledged.
The ingest counts the search cycles committed but not yet finished, and accepts a cell only when that count is at most the fixed preprocessing latency, so each pair's search starts as soon as its tables are ready.

Units
=====

=========================== =====================================================================================
module                      job
=========================== =====================================================================================
``dmap_cell_in``            cell skid buffer, framing, head and window slots, prefetch, pair decode, backpressure
``dmap_cell_store``         eight ``dmap_sram_bank`` banks, one access a cycle, read capture and bank mux
``dmap_cancel``             per-cell MMSE estimate and the I and Q role right-hand sides
``dmap_qr``, ``dmap_rsqrt`` Givens rotations of one or two halves, reciprocal square root
``dmap_tables``             pairing of halves, table products, double buffer, search sequencing
``dmap_lane``               one candidate metric a cycle
``dmap_llr``                merge tree, running minima, LLR scaling, output buffer
``dmap_apb_regs``           APB slave and registers on ``pclk``
``dmap_cfg_cdc``            configuration handshake, the two core configuration sets, status crossing
``dmap_sync``               two-flop synchronizer
``dmap_reset_sync``         reset synchronizer, asserted asynchronously and registered once more
``dmap_clock_gate``         kit clock gate with a test enable
``dmap_sram_bank``          one ``fakeram_256x128``
=========================== =====================================================================================

Preparation jobs
----------------

The ingest sends cells to the cancellation unit as preparation jobs.
A job carries the 128-bit cell word, a role mask and a tag.
Role I prepares the cell as the I cell of a pair, and role Q as its Q cell.

=========================== ========= ===================================================
job                          roles     when
=========================== ========= ===================================================
older I cell j - D           I         before cell j is accepted, for D <= j
older head cell j + D - N    Q         before cell j is accepted, for N - D <= j
completing cell j            Q, and I  when cell j is accepted (I only for a tail cell)
                             if tail
=========================== ========= ===================================================

The tag holds ``older`` (a prefetched partner), ``pair_first`` (the job completes pair j - D), ``pair_second`` (it completes tail pair j), ``block_first`` (the job completes the block's first pair), the configuration set index and the block's noise exponent.
``block_first`` travels with the pair to the LLR word, where it drives ``llr_first``.
The cancellation unit accepts a job at most once every ``CANCEL_II`` cycles and returns it after exactly ``CANCEL_LAT`` cycles.
Its right-hand sides follow, because the QR unit needs the channel columns first.
They are valid from ``CANCEL_RHS_LAT`` cycles after the job was accepted until the unit's next output, and the QR unit reads them ``QR_RHS_READ`` cycles after it takes the job, so ``CANCEL_RHS_LAT`` must not exceed ``CANCEL_LAT + QR_RHS_READ``.
The QR unit accepts a job at most once every ``QR_II`` cycles.
It returns the Q-role half after exactly ``QR_LAT`` cycles and, for a job with both roles, the I-role half ``QR_SECOND`` cycles later.
Both units share their multipliers over the job, which sets their intervals to 21 cycles.
A tail cell needs three jobs before its first pair can be searched, and 3 * 21 cycles still fit in the 64 search cycles of the pair before it.
The ingest spaces its jobs by the larger of ``CANCEL_II`` and ``QR_II``, so neither unit ever stalls.

The tables unit pairs the halves in arrival order.
An older half is held by role.
A completing Q-role half forms pair j - D with the held I-role half, and a completing I-role half forms tail pair j with the held Q-role half.
Up to two formed pairs wait for the build buffer, and a built pair waits for the lanes.

Search and output
-----------------

A search step broadcasts the active tables, the step number n, and the pair's first and last step, modulation, set index and noise exponent.
The lanes return their metrics and labels ``LANE_LAT`` cycles later, and the LLR unit merges them, keeps the 16 running minima and writes the pair's LLR word into an output buffer of ``OUT_DEPTH`` words.
The ingest admits a cell only while the buffer has room for all the pairs in flight, so the buffer never overflows and the pipeline never stalls.

Clocks, resets and modes
========================

``clk`` is the core clock at 1.000 ns and ``pclk`` the APB clock at 10.000 ns, asynchronous to each other.
Each reset acts on its own domain alone (see :doc:`interface`).
``dmap_reset_sync`` asserts asynchronously through two kit flops with an asynchronous set and releases after two clock edges, and a third kit flop, with its asynchronous pins tied off, registers the result once more.
The domain's control flops and its port handshakes (``cell_ready``, ``llr_valid``, ``apb_pready``) all take that registered reset, so they enter reset at the same clock edge, and a neighbour never sees a handshake fall between edges.
The three flops are kept off the scan chains, and in scan mode the output follows the reset pin, so the reset stays controllable.
Control flops take the registered reset synchronously, because ASAP7 has no scan flop with an asynchronous reset, and datapath registers have no reset.

Everything that crosses between the domains goes through ``dmap_cfg_cdc``.
The configuration word crosses as held data under a four-phase request and acknowledge, each error kind as its own four-phase request whose rising edge alone counts as an event, and the core's reload request as a level that rises only after the core has left its reset.
The core holds its acknowledge high while in reset, so it captures no request that was raised before it left the reset, and the reload carries the configuration committed when the core asks.
Every handshake flop is reset by the synchronized reset of its own domain, and a reset of one side abandons the open handshake, which the other side sees only as a falling request or acknowledge.
The two-flop synchronizers are not reset, because their first stage sees only the foreign signal and settles within two cycles once that signal is known.

The sign-off modes are ``func`` (``scan_en`` and ``scan_mode`` low) and ``shift`` (``scan_mode`` high, both clocks at 10.000 ns).
In ``shift`` the constraints leave ``scan_en`` free, so that its paths to the SE pins of every scan flop and clock gate are timed at the shift clock, with the 5.5 ns port budget against the clock of each domain, and the capture paths at that clock with them.
Clock gates are ``ICGx1_ASAP7_75t_L`` cells inside ``dmap_clock_gate`` with SE on ``scan_en``.
Scan chains 0 to 15 are on ``clk`` and chain 16 on ``pclk``, stitched by location, with no chain ending on a synchronizer's first stage.
The chains are stitched at the start of the clock-tree stage (``flow/scripts/scan_stitch.tcl``).
Each chain ends in a buffer placed at its ``scan_out`` port, so that the wire from the last flop is an ordinary net that the slew repair at global route buffers.
The ``clk`` flops are cut into 16 regions of equal count, four columns by four, and inside a region the flops behind one clock gate are stitched together in a serpentine before the next gate's, so that neighbours on a chain mostly share a subtree and the shift paths need little hold repair.

Clock tree
==========

``clk`` enters at the middle of the compute region's south edge.
The tree builder makes the tree with BUFx24 buffers and clock wires estimated on M5, with the ungated registers on a branch of their own and a subtree for each of the 70 clock gates, and ``flow/scripts/post_cts.tcl`` then completes it.

* It balances the subtrees. Each clock gate's subtree and each trunk branch without a gate is a group, and a group whose earliest register is more than 5 ps ahead of the latest group's earliest register gets a delay buffer in front of it, one a round.
* It mends leaf nets in up to four rounds. Behind gates whose registers are spread out, the tree builder leaves leaf nets whose registers lie far from their buffer or in two distant clusters, which placement estimates put under 45 ps but routing does not: in run ``base3r`` a register of ``u_cell_in`` 98 um from its buffer read 148 ps after routing, and in run ``head1`` two registers 60 to 90 um away read 122 ps. A leaf net whose registers span more than 40 um, or whose worst estimated slew is over 45 ps, is split at the widest gap between its registers, and the part farther from the driver gets a second BUFx24 at its centre (first three rounds). A leaf buffer whose registers lie together but more than 40 um away moves to 20 um short of their centre on the way from its own driver, so that the distance is covered by the trunk net on M5 to M7, and the tree builder's dummy loads move with it. Registers for which both L-shaped paths from their leaf buffer run through an SRAM move to a second BUFx24 at their centre, because a leaf net over an SRAM, which blocks M1 to M4, must leave M2 to M4 (run ``head10`` had 12 such nets of ``u_store``'s capture clocks, with 381.2 um above M4, and run ``head11`` 7.7 um in nine nets, where the detailed router left the guides). Run ``leaf5`` gives the effect at global route.
* It hangs the SRAM clock pins on the register tree. Each SRAM has its own chain of BUFx24 from a trunk net chosen by arrival, with delay buffers in front until the pin arrives about 15 ps ahead of the earliest register. The early SRAM clock gives the bank reads that time and keeps the hold repair on the 1,104 SRAM inputs small.
* It delays a gated group whose worst setup path ends in it while every path it launches keeps 30 ps of slack, one buffer a round, as long as the spread stays 8 ps inside its target. The kept Givens coefficients of ``u_qr`` are such a group.
* It reads the SDC again with the tree built, so the port budgets count from the mean arrival at the registers, and repairs setup and hold from there (hold to 10 ps, with the kit's LVT delay cells ``HB1xp67`` to ``HB4xp67`` allowed, which the platform's list of cells not to use otherwise bars).

Trunk nets (those that feed only buffers) get a rule of double width and spacing and route on M5 to M7 in global routing.
The global router routes the leaf nets (those with a register, latch or SRAM clock pin) with the signals on M2 to M7, so ``flow/scripts/post_grt.tcl`` then routes each leaf net whose guides reach above M4 again on M2 to M4, as a set of its own.
Ahead of detailed routing ``flow/scripts/trunk_rule.tcl`` moves the trunk to a rule of double spacing at the default width, because at double width the detailed router left about 10,000 violations of the kit's rectangles-only rule where the wide segments meet the buffers' via stacks, and none at the default width.
One tree over the gates and the ungated registers with the gates moved up it, and a buffer beside each clock port, was tried from the same placement (runs ``base4`` to ``base7``), but spread ``clk`` over 82.5 ps and ``pclk`` over 106 ps, so it is not used.
``scripts/check_skew.tcl`` measures the spread of arrivals over every register and SRAM clock pin (at most 80 ps) and the transition at every input pin on a clock net (at most 50 ps at the aged corner), and ``scripts/check_clock_layers.tcl`` the layers of both trees: the share of trunk wire on M5 to M7 (at least 95%), counting every net of ``clk`` and ``pclk`` from the port to the inputs of the last buffer level, the nets into clock gates among them, and the leaf wire above M4 (none allowed; pieces on M1 down to the pins count with M2 to M4).
The sign-off command holds the register and SRAM clock pins to the 50 ps clock limit; with propagated clocks the timer holds the tree's inner pins (the inputs of clock buffers, gates and delay buffers) to the 80 ps data limit only, so the project measures them itself.

Floorplan
=========

The outline follows from the synthesized area at 56% utilization, with the SRAM rows and the corridor fixing the height.

=========================== ========================================================
item                        size
=========================== ========================================================
SRAM bank (fakeram_256x128) 16.72 x 84.00 um
SRAM field width            4 x 16.72 + 2 x 15 = 96.88 um, within the planned 100 um
core height                 2 x 84.00 + 30 (corridor), rounded up to rows: 198.18 um
core width                  (cell area + 8 x 1,404.5 um2) / 0.56 / 198.18
core margin                 1.08 um on every side
=========================== ========================================================

With the cell area of the frozen netlist (9,008 um2 before placement, RTL commit 7e0e13f, run ``base2`` in ``runs/``) the outline is fixed as follows, an aspect ratio of 1.09.

===== ========== =========== ===========
area  width (um) height (um) area (um2)
===== ========== =========== ===========
die   184.626    200.340     36,988.0
core  182.466    198.180     36,161.1
===== ========== =========== ===========

The west 100 um is the SRAM field.
Banks 0 to 3 sit against the north edge and banks 4 to 7 against the south edge, each row as two mirrored pairs whose pin edges face a 15 um channel, with the pairs' backs abutted and the outer banks flush with the west edge.
North banks are MY or R0 and south banks R180 or MX, so every bank's read-data pins (the lower 37 um of the macro in R0) face the corridor between the rows.
Each bank has a 1 um halo.
The channels carry soft placement blockages, so global placement keeps logic out while the hold buffers that repair adds later can still be legalized next to the SRAM input pins.
The corridor holds the ingest, the write-data and address registers and the read mux, and the cell pins enter it at the middle of the west edge.
The east part holds the computation, with the LLR pins at mid-height of the east edge and the clock, reset, APB and scan pins on the compute region's part of the south edge, ``clk`` at its middle.

Power grid
==========

M1 and M2 carry the followpin rails.
M5 straps (0.12 um every 5.4 um) and M6 straps (0.288 um every 5.4 um) form the core grid, and M5 straps every 2.16 um cross each bank and join its M4 supply bars.
Sparse M7 straps (0.544 um every 10.8 um) join M6 to the M8 and M9 mesh (1.6 um every 10.8 um), which carries the supply to the block pins on M9.
The vias between M6 and M7 and between M8 and M9 use the cut pitches that the kit's spacing rules need (0.078 and 0.114 um).
The IR analysis feeds each rail at bump sites on a 50 um grid, with each SRAM counted at 2 mW while accessed, and each rail must stay within 3%.

Timing and technology
=====================

Setup is timed on the aged set, which ``scripts/aged_lib.py`` derives at build time from the installed ASAP7 SS libraries (LVT, SLVT and RVT) by scaling every delay and output-transition table by 1.06 and lowering max_transition to 80 ps.
Hold is timed on that set and on the kit's FF libraries.
Both have 5% OCV on cells and nets, and the SRAM, whose Liberty view is typical only, has 10%, so every SRAM timing figure is an estimate.
The constraints (``constraints/icicle_dmap_func.sdc`` and ``constraints/icicle_dmap_shift.sdc``) set 30 ps setup and 10 ps hold uncertainty on ``clk``, 300 and 10 ps on ``pclk``, 80 ps maximum transition on data and 50 ps on clock paths, and port budgets against the mean clock arrival: 450 ps on the cell port, 400 ps on the LLR port and 5.5 ns on APB and scan.
Crossings between the clocks and the asynchronous reset inputs are bounded by one core period with ``set_max_delay -ignore_clock_latency`` and have no hold check.
Implementation reads ``constraints/icicle_dmap_flow.sdc``, the functional constraints with ``scan_en`` and ``scan_mode`` left free, so that placement and the tree also repair the shift paths' hold, the ``scan_en`` net's slew and the slew of the reset bypass nets behind ``scan_mode``. No path from ``scan_mode`` is timed there, since it is static in both modes, and the reset feed-throughs to ``cell_ready``, ``llr_valid`` and ``apb_pready`` get the shift mode's bound of one shift period. Setup from the scan inputs and to the scan outputs is left to the shift mode there and in the functional mode, since their 5.5 ns budgets only fit the shift mode's 10 ns clocks, and with ``scan_en`` at 0 no scan flop captures its SI pin.
LVT is the main flavour, and SLVT is held to 25% of the instances.
Signals route on M2 to M7.

Misses left after routing are repaired on the routed database (``make eco``): setup by threshold-voltage swaps, as far as swaps reach, and hold, port skew and slew by listed swaps and listed edits.
``flow/scripts/eco.tcl`` chooses the swaps with the resizer on the extracted parasitics, allowing no other move, and ``flow/scripts/eco_apply.tcl`` makes them on the saved database in a session without the resizer and the global router, checking that each pair of masters has one size and the same pin shapes and that every routed net keeps its wires.
A swap leaves every placement and wire as it was, so the round needs no routing. Delay cells are kept out of the swaps, since the threshold move also offers masters of another function with the same footprint (a delay cell was offered a buffer in run ``head2``).
After the resizer's swaps the round makes those listed in ``flow/eco_swaps.txt`` (``ECO_SWAPS``), each as "instance old-master new-master": swaps chosen on the sign-off timing of one database for what the resizer's setup swaps do not reach, namely hold misses (a faster leaf buffer clocks its registers earlier), port skew (faster buffers on a late branch) and slew misses whose driver sets the transition.
The list holds for the database it was chosen on, and the round stops when a listed instance is missing or has another master.
Then the round makes the edits listed in ``flow/eco_edits.txt`` with ``flow/scripts/eco_edit.py``: a new buffer on a net that takes over some of its input pins (a root buffer beside a clock port, a repeater on a long clock net), a twin of a buffer that shares its input and takes over some of its loads, a cell placed anew, a larger drive of the same function, or the removal of a buffer whose output drives nothing (the step stops if it has a load).
It legalizes the new, moved and resized cells with every other cell locked, and routes again the nets on them, each net that gave up pins and the signal nets of the cells beside them. Every other net is held during that route as a special net with its shapes as special wires, its own wire parked and given back afterwards, so the detailed router routes the changed nets alone (10 to 17 minutes on the full design, runs ``edit3`` and ``head5``) and cannot move a held wire; the step stops on any violation or unrouted net.
The router does not hold new wires to the corner-spacing rule against the held shapes, which it takes for a supply net's: run ``head5`` left four such markers, which the sign-off command's routing check and DRC find. The step therefore runs the detailed router's rule check over the routed nets' area by tiles after the route, and routes the net of each marker between a routed net and another again with the marked spot blocked (both nets together and unblocked where each has a pin there), for at most five rounds, stopping on a marker left after them (runs ``head7`` and ``head8``). Like the swap list, the edit list names one database's instances and nets.
Last, the step's leaf pass routes again every leaf clock net that has a wire or via above M4, whether the flow's detailed router took it up past its guides on M2 to M4 or the edits' route did, with every other net held, its guides on M1 to M4 over its pins and M5 to M7 blocked over them, and checks it in the same way (with the router's top layer set to M4 instead, the router stacked vias from M4 up to two held port nets' M5 pins, which the sign-off routing check found as minimum-area markers). Its repair rounds may route those leaf nets again, up to M4, and keep the spots of earlier rounds' markers blocked, since a leaf net routed again with only the last spot blocked went back to the spot before. Run ``head12``'s database had 6.2 um of leaf wire on M5 and M6 in eight nets; the pass routed them on M2 to M4 with markers 7, 4 and 0 over three rounds (run ``head13``).
With ``ECO_ROUTE=1`` the round goes on with ``flow/scripts/eco_route.tcl``: slew repair, upsizing to 2 ps of setup and hold repair to 8 ps with the LVT delay cells, then only the new and resized cells are legalized, and the nets on them and on the cells beside them are routed again by the incremental global router and the detailed router. It is off by default: on the full design its detailed router went over the whole die again at the pace of a first route (run ``head2``), so misses left after routing are repaired by swaps and listed edits.
``make signoff`` signs off the ECO round's database.

Size
====

LANES is 4, the smallest count that meets the latency bound for tail cells (see above).
The frozen RTL synthesized to 63,895 cells with four lanes (run ``base2``), and with the register declarations changed for the sign-off ``rtl`` check (commits 50affb3 and 685d6ce) it synthesizes to 63,255 (run ``rn1``). Counted as the plan counts them, with fill, tap and decap cells aside, the routed design of run ``base3r`` has 83,692 instances (83,684 standard cells and the eight SRAMs), 7,402 of them hold buffers, against the planned 50,000. With the delay cells allowed and the leaf changes of the clock-tree script, the routed design of run ``head2`` has 79,107, 4,307 of them hold buffers.
Run ``hold_cause`` (``runs/hold_cause.rst``) sorted the 22,409 instances that ``base3r`` added after synthesis: 10,837 slew buffers from timing-driven placement, 7,402 hold buffers, 1,331 clock-tree buffers and 715 dummy loads, 1,814 other slew buffers and 236 port buffers, among smaller groups.
The slew buffers answer the 80 ps limit on the aged library. With none of the placer's kept (run ``gk1``), the repair after placement inserted 14,842 instead.
The hold buffers come mostly from skew between clock-gate groups at the FF corner. The median failing path between two groups sees 27.7 ps of skew, of which 17.7 ps is the 5% derate on the clock paths, against a clock-to-output of about 30 ps that the 10 ps uncertainty and the 10 ps repair margin already take two thirds of.
The copy of the ``u_tables`` build tables into the search tables alone has 1,366 such endpoints.
The cell port's data into ``u_cell_in.store_req_word`` is another case: those registers are clocked about 56 ps after the mean arrival that the port budget counts from, so 136 endpoints took 1,000 buffers.
Allowing the kit's LVT delay cells (``HB1xp67`` to ``HB4xp67``) for hold repair cut the hold buffers on ``base3r``'s tree from 5,640 to 3,604, and at global route on ``head1``'s placement from 7,439 to 4,511 (run ``leaf3``), so the flow now allows them.
Three lanes would bring the count nearest the plan, but they miss the latency bound of tail cells (design review R10) and the 64-cycle sustained throughput of the specification's workload, so four lanes are kept and the excess is listed as open in ``signoff/pending``.
The package accepts 5 and 6 lanes as well, but neither is built or part of the bench's runs.
A bench run of ``workload`` with each showed that they elaborate and meet the latency bound, and that both miss the bench's sustained throughput of S cycles a pair by a fraction of a cycle (764 words in 39,720 cycles at five lanes, against 52 a pair, and in 32,889 cycles at six, against 43).
The cause has not been traced. It is open, and would need work before either count is chosen.
The preparation units were rewritten once already for size, from about 60,000 cells to about 21,000, by sharing their multipliers over a 21-cycle initiation interval and normalizing the Gram matrix to 11 bits.

Verification
============

``model/dmap_model.py`` is the bit-exact reference model, written from this document.
``model/make_cases.py`` writes the testbench's cases into ``tests/cases`` and ``model/make_unit_vectors.py`` the unit vectors into ``tests/unit_vectors``, and ``model/check_cases.py`` replays the cases through the model.
``model/check_ber.py`` checks the arithmetic as a receiver: the hard-decision bit error rate must stay at or below 0.5% at E <= 4 on unclipped Rayleigh channels.
The top-level testbench ``tb/icicle_dmap_tb.sv`` was written from this document and :doc:`interface`, and its runs are listed in :doc:`design_review`.
Each unit also has its own bench under ``tb/unit``.

The design is flat, so there is no timing across a hierarchy to check apart from the sign-off command's own.

The ``reset_commit`` case, run after ``core_reset``, commits a configuration while the core is held in reset, with the new block's first cell waiting at the release, and ``cancel_wrap``, run after ``d1``, sends cells in which one of the eight sums above reaches 2^22 at both modulations and several E (``model/wrap_cells.py`` finds them).
The ``long_block`` case, run after ``d3n12``, sends two blocks in which the window cells reach index 2048, the store's size, before the tail reads the head: D = 1024 and N = 4096 at 16-QAM, and D = 1 and N = 2050 at QPSK, the shortest such block at D = 1.
A window slot taken from the cell index over the whole store instead of over the window's 1024 slots writes over head slots only in such blocks, and the tail pairs then get the wrong Q cell; a block with N - D of 2048 or less does not show it.
``tb/unit/run_cell_in.sh`` (``make unit``, part of ``make ci``) runs the ingest's and the cell store's own benches, which check the slot of each store write against the map of the cell store section.
The ``illegal`` run also sends orphan cells against a STATUS read or clear at each ``pclk`` edge around their event, which checks that an error event sets its bit at a single edge.

The sign-off mutant run passes its bars, and these survivors of its draw are open:

* ``dmap_tables``: ``steps_left < BUILD_LEAD`` inverted in ``lanes_ending``. The term only decides while a pair waits for the build engine and the lanes are still searching. The admission rule lets that happen only for the second pair of a tail cell, while the lanes have five steps left of a 16-QAM search, and the mutant then holds the build back until the next search starts. For a 16-QAM tail cell that search lasts 64 cycles, so the build is still in time, and every word of every bench run leaves on the same cycle as without the mutant. A QPSK tail cell accepted right behind a 16-QAM pair would have its second word six cycles late (84 cycles instead of 78). The tables' own bench (``tb/unit/dmap_tables_tb.sv``) drives such traffic directly.
* ``dmap_tables``: ``build_table == 5`` stuck at 0, which stretches a build from six cycles to eight. At 16-QAM the build is hidden behind the 64-cycle search. At QPSK the second word of a tail cell leaves at 80 cycles instead of 78, which the ``qpsk`` run shows on 63 words.

Both are seen at the ports only as a word leaving a few cycles later, inside the bound of 136 + S cycles.
The latency is bounded but not fixed by this document, so the bench has no exact cycle to hold these words to.
