==================================================================
long_block: blocks whose window cells reach index 2048
==================================================================

Bench runs at commit ``1898f22``, which adds the ``long_block`` case (``model/make_cases.py``, run after ``d3n12``) and the ``make unit`` step of ``make ci``.
It decided that the bench needs a block with N - D above 2048 to show, at the ports, a window slot map that reaches into the head slots, and that the case costs the RTL runs 1.8 s.

Why
===

Window cell j has window slot j mod 1024 (specification, cell store section).
A slot map that takes the window slot from the cell index over the whole store (``SLOT_INDEX_W = SLOT_W + 1`` in ``rtl/dmap_cell_in.sv``) gives each cell a slot of its own as long as no window cell reaches index 2048, so the pairs come out right; only a window cell at 2048 or later writes over a head slot, and only a block with N - D above 2048 has one.
No case had such a block: the longest were ``d1024``'s N = 2048 and N = 2600 at D = 1024 (N - D = 1576).

The case
========

.. code-block:: text

   block 1   16-QAM, D = 1024, N = 4096   window cells 1024 to 3071, tail 3072 to 4095 (design review R4)
   block 2   QPSK,   D = 1,    N = 2050   window cells 1 to 2048, the shortest such block at D = 1
   6,146 LLR words, 6,162 events, about 329,000 clk cycles (the generator's estimate)

Runs
====

On a copy of the RTL with that line changed (scratch clone, not committed):

.. code-block:: text

   bench, 12 runs            11 pass; case=d3n12,then=long_block: BENCH FAIL, word 2049 (16-QAM):
                             expected 0x8f0d0323bc43, got 0xeecc02e02489
   block 2 alone             BENCH FAIL, word 2049 (QPSK): expected 0x00085f0007df, got 0x00085f0007ce
   make unit                 dmap_cell_in_tb fails all nine runs ("cell 4097 written to slot 0, expected 1024");
                             dmap_cell_store_tb passes; exit 2

Word 2049 is in each block the first pair that reads a head cell written over.
Without the case, the same copy passed all twelve runs.

On the RTL of ``1898f22`` (``signoff run --only lock,design,bench,coverage,mutants``):

.. code-block:: text

   bench      16 of 16 items passed; rtl_simulation_s 6.3 (4.5 before the case)
   coverage   lines 100% (1165 of 1165), branches 467 of 468 (dmap_reset_sync.sv:50), as before
   mutants    30 of 30 drawn, 18 of 20 in control logic; survivors 97 and 100 of dmap_tables, the two
              listed in the specification
   make unit  every run of both unit benches passes (about 20 s)

Gate-level simulation (``signoff run --only gatesim -D variant=head11`` on the synthesized netlist of the rebuild of ``head11``'s stages at ``f8d7856``, whose RTL and synthesis inputs are those of ``1898f22``): every run passes from the three random starts and from all ones, ``d3n12,then=long_block`` among them, in 122 s.
The final netlist part stopped there on the missing ``6_final.odb``, since that rebuild had not reached it; the whole sign-off run of ``runs/rebuild2.rst`` then passed ``gatesim`` on both netlists, this run among them.
