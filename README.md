# Icicle-DMAP

Icicle-DMAP is the rotated-constellation 2x2 MIMO demapper of a DVB-T2/NGH receiver.
It pairs the two cells that carry each rotated symbol, cancels the other symbols that share them with a per-cell MMSE estimate, reduces the pair to a 4x4 real triangle by Givens rotations and scores all 256 candidates (16 at QPSK) on four search lanes, returning eight 6-bit max-log LLRs a pair.
It is one flat ASAP7 block, `icicle_dmap`, clocked at 1.0 GHz on an aged slow library, with eight 256x128 SRAM banks and an APB register file.

![Routed layout of run head13](runs/head13_route.png)

The picture is run `head13` after detailed routing and its ECO round, metal layers M2 to M7 with their supply straps (SRAM field on the west, corridor between the rows, computation on the east).

## Status

The design is not signed off: the sign-off verdict is SIGNOFF OPEN, with every check passed but electrical, whose slew misses lie on port nets that the limits' port model puts over 80 ps (read pin by pin on run `head12`, whose count and worst pins `head13` repeats).
The layout is run `head13` (`runs/head13.rst`): the stages of run `head11` (`runs/head11.rst`), every one from synthesis on, from an empty build folder, in a clone at commit `83bb4d1`, with the RTL of commit `9bd8f03` (the reload after a core reset and the 24-bit cancellation sum), and the ECO round with the lists of commit `63934ec` and the leaf pass of `flow/scripts/eco_edit.py` at commit `9f060ec`; the README's figures come from the sign-off run at `9f060ec` and the own checks on the same database, and the tool's lines are in `runs/head13_signoff.txt`.
Run `rebuild2` (`runs/rebuild2.rst`) made the same layout again from an empty build folder at commit `f8d7856`, and its sign-off run at `7fdc7dd` and its own checks gave the same verdict and every figure equal (`runs/rebuild2_signoff.txt`).
The bench, coverage and mutant figures come from those checks at commit `1898f22`, which added the bench case `long_block` (`runs/long_block.rst`), and again from run `rebuild2`'s sign-off, where its gate-level runs passed on the synthesized and the final netlist.
Setup passes at +7.0 ps at the aged corner and hold at +3.0 ps at FF; the 26 passing checks include slack, routing, DRC, LVS, IR drop, clocks and the shift mode's crossing bounds on `scan_en` (commit `089f0f5`).
Open items of the project's own checks, each in `signoff/pending`: the `clk` spread, the clock-net inputs over 50 ps, the trunk share on M5 to M7 and the instance count.
Run `head14` (`runs/head14.rst`) routed clock edits for the first two: as a trial on `head13`'s database they gave a `clk` spread of 72.3 ps and 73 clock-net inputs over 50 ps, but as the ECO round's second pass they stopped with one routing marker left, so `head13` stays the layout; its first pass, with `flow/scripts/eco_edit.py` as it stands, repeated `head13`'s edits with the same marker counts (15, 4, 0) and the same leaf pass (eight nets; 7, 4, 0).
Run `head15` (same record, `runs/head15_signoff.txt`) routed the trial's list as a second pass to the end (lists at commit `d3533f3`, branch `head15`): `clk` spread 72.3 ps and 73 inputs over 50 ps, SIGNOFF OPEN with 27 passed, but FF hold +2.1 ps against `head13`'s +3.0 ps, 12 more slew pins over 80 ps in each mode and a trunk share of 93.47% against 93.49%, so it is not the layout.
Run `head12` is the same layout without the leaf pass (6.2 um of leaf wire above M4), run `head11` the same with the first ECO round alone (SIGNOFF FAIL on setup, one FF hold path and the shift crossing bound), and run `head10` the same RTL and flow before the leaf split of the clock-tree stage.
The previous layout (RTL `685d6ce`, runs `head2` to `head8`) reached the same verdict with its own lists, which run at commit `163b009`.

| target | specification | measured | source |
|---|---|---|---|
| sustained 16-QAM throughput, four lanes | at most 64 cycles a pair | 64.00 | bench `+case=workload` |
| latency, every pair incl. tail pairs | at most 136 + S (200 at 16-QAM) | 196 | bench, all runs |
| longest `cell_ready` low at one cell per 100 cycles, D = 1024 | reported | 127 cycles | bench `+case=slow_input` |
| bench, coverage, mutants | pass | pass (lines 100%, branches 467 of 468; two mutant survivors listed in the specification) | whole sign-off run; CI |
| setup at aged SS, 1.0 GHz (estimate: SRAM view typical only, derated 10%) | 0 | +7.0 ps (-54.4 ps on the flow's SPEF before the ECO round's swaps) | whole sign-off run |
| shift mode at 100 MHz, setup (estimate) | 0 | +318.6 ps; `scan_en` to every SE pin timed against both clocks, within one shift period across the domains | whole sign-off run |
| hold, every corner and mode (estimate) | 0 | +3.0 ps at FF, +11.3 ps at TT, +24.2 ps at the aged corner | whole sign-off run |
| slew | at most 80 ps | 130 pins over at aged SS in func and 410 in shift, none at TT and FF (open): in `head12` all on the APB and scan input port nets, which the limits' port model puts over 80 ps | whole sign-off run |
| clock slew at register and SRAM clock pins | at most 50 ps | pass (worst 31.3 ps at TT in the command, 34.2 ps at the aged corner in `scripts/check_skew.tcl`) | whole sign-off run |
| clock slew at every input pin on a clock net | at most 50 ps | 123 of 12,732 pins over at the aged corner, worst 79.5 ps (open) | `scripts/check_skew.tcl` with the final SPEF |
| port skew (estimate) | at most 50 ps | 45.8 ps at the worst corner | whole sign-off run |
| clock spread over registers and SRAM clock pins | at most 80 ps | clk 108.3 ps (open), pclk 15.1 ps | `scripts/check_skew.tcl` with the final SPEF |
| trunk of both clock trees on M5 to M7, nets into clock gates included | at least 95% | 93.5% of 10,986 um (open) | `scripts/check_clock_layers.tcl` on the final database |
| leaf clock nets on M2 to M4 | all | pass: none of 16,679.5 um above M4 (6.2 um in run `head12` before the ECO round's leaf pass, 381.2 um in run `head10`) | `scripts/check_clock_layers.tcl` on the final database |
| instances, fill, tap and decap aside | about 50,000 | 64,947 synthesized, 82,419 final (4,616 hold buffers) (open) | `scripts/check_final.tcl` |
| SRAM hold buffers (design review R8) | about 5,500 planned | 19 | `scripts/check_final.tcl` |
| SLVT share of instances | at most 25% | 10.5% | `scripts/check_final.tcl` |
| utilization at floorplan, aspect ratio | 56%, at most 1.3 | 56.0%, 1.09 | `scripts/check_floorplan.tcl` |
| detailed route | no violation | pass: the router's count 0 (459,542 um, and the ECO rounds' routes; 459,238 um in the command's reading) and the command's routing check | whole sign-off run |
| DRC, LVS, antennas | clean | DRC pass on 80 of 399 windows as the command draws them; LVS clean; antennas not judged, since the command finds no antenna rules in the kit | whole sign-off run |
| IR drop, bumps on a 50 um grid, SRAMs at 2 mW | at most 3% | VSS 2.96% (20.7 mV), at 61.17 mW | whole sign-off run |
| scan chains | 17 by location, flush passes | 16 `clk` chains and one `pclk` chain; flush passes on the final netlist | `flow/scripts/scan_stitch.tcl`, `make scan-flush` |
| no unknown control output after reset | pass | pass | `make four-state` |
| final netlist against the RTL | proved or simulated | pass; 333 of 33,298 compare points rest on the check's 20,000 random cycles | whole sign-off run |

Rows marked estimate rest on the SRAM's typical-only Liberty view, derated by 10%.
Open items stand in `signoff/pending`, each with its figure.
The APB and scan ports of the slew item come from a limit that misstates the requirement: with the limits' driver and load the slew at those ports exceeds 80 ps before any wire or cell of the block, so the item cannot close in the block; none of the design's own pins was over 80 ps in `head12` (read off its database), and `head13` has as many pins over, with the same worst ones.
The slew at inner pins of the clock tree, the clock spread and the clock layers are measured by the project: the command holds register and SRAM clock pins to 50 ps, but with propagated clocks the timer holds the tree's inner pins to the 80 ps data limit only.
The leaf nets are routed again on M2 to M4 after global routing (`flow/scripts/post_grt.tcl`), and the clock-tree stage keeps a leaf net from crossing an SRAM; the few leaf nets that the detailed router takes up past those guides the ECO round's leaf pass routes again below M5 (eight in `head13`).
The clock-tree stage as committed leaves a leaf buffer without loads where every register of its net lies across an SRAM (five in `head11`), which the ECO round removes; the stage should move such a buffer instead.

### ECO after routing

The ECO round swaps threshold flavours on the routed database, which needs no new routing, and keeps the delay cells out of the swaps.
The resizer chooses swaps for setup; then the round makes the swaps listed in `flow/eco_swaps.txt`, chosen on the sign-off timing of the same database for hold misses, the port skew, the clock spread and slew misses and setup paths near the limit (the previous layout's in `runs/head3.rst` to `runs/head5.rst`, this layout's in `runs/head12.rst`).
Then it makes the edits listed in `flow/eco_edits.txt` with `flow/scripts/eco_edit.py`: new buffers on a net (a root buffer beside the `clk` pin, repeaters on long clock nets and long SRAM data nets, a delay cell for a hold miss), twins of a buffer that take over part of its loads, moved cells, larger drivers, input pins moved to another net and the removal of buffers that drive nothing (`runs/edit.rst`).
`ECO_EDITS` may name several lists, each routed as a pass of its own; the build names one.
Only the new, moved and resized cells are legalized, and the nets on them, the nets that gave up pins and the signal nets of the cells beside them are routed again while every other net is held as a special net with its shapes as special wires, so the detailed router routes those nets alone (10 to 17 minutes on the full design, against a whole-die pass at a first route's pace without the hold).
The router does not hold the new wires to the corner-spacing rule against held shapes (runs `head5` and `head6` left four such markers), so the step then runs the detailed router's rule check over the routed nets' area by 20 um tiles, and routes the net of each marker between a routed net and another again with the marked spot blocked (both nets together, unblocked, where each has a pin there or where an earlier round left the same marker; a leaf clock net with guides up to M4), for at most eight rounds; it stops on a marker left after them. Each check and each later route runs as the script again in a process of its own, since the router keeps the design it loaded first for the rest of a process (`runs/check.rst`).
Last, its leaf pass routes again every leaf clock net with a wire or via above M4, with the rest held, guides on M1 to M4 and M5 to M7 blocked over the net, and checks and repairs it the same way (`runs/head13.rst`).
Both lists name instances, nets and masters of one database, and the round stops when a name is missing or a master differs, so a change to any earlier stage needs the lists emptied or chosen again.
The lists of the previous layout (RTL `685d6ce`, runs `head2` to `head8`) are kept as `flow/eco/head8_swaps.txt` and `flow/eco/head8_edits.txt`, outside the build; they run at commit `163b009`, where they stand as `flow/eco_swaps.txt` and `flow/eco_edits.txt`.
The clock list of run `head14` is kept as `flow/eco/head14_clock_edits.txt`, outside the build; it runs at commit `9dc1dec`, where it stands as `flow/eco_clock_edits.txt` and the round routes it as a second pass.
With `ECO_ROUTE=1` it goes on with `flow/scripts/eco_route.tcl`: slew repair, upsizing and hold repair with the LVT delay cells, legalizing only the changed cells and routing their nets and their neighbours' nets again.
On a small routed example block of the flow it worked (a 40 ps hold margin gave 19 hold buffers and +41.1 ps of extracted hold, detailed route clean; a 12 ps slew limit stopped its slew repair with a segmentation fault).
On `head2` it repaired hold to +8.0 ps and setup to +2.5 ps with 136 hold buffers, 26 slew buffers and 10 resized cells, but the detailed router then worked over the whole die at a first route's pace, and it was stopped at 30% of its first pass after 16 minutes.
It is therefore off by default.

## RTL freeze

The RTL was frozen at commit `7e0e13f`.
It has changed twice since.
Commits `50affb3` and `685d6ce` change how three arrays and the lane labels are declared, and every bench run passes on them as before, because the sign-off command's `rtl` check failed on 334 registers of the frozen netlist (`runs/rtl_names.rst`).
Commit `9bd8f03` repairs two faults that the bench cases `reset_commit` and `cancel_wrap` show: a configuration committed while the core was held in reset missed the first block after it, because the reload handshake started during the reset with the older snapshot, and a cancellation sum of 2^22 wrapped in a 23-bit adder (`runs/head10.rst`).
The outline that 56% starting utilization gives for it is fixed in `flow/scripts/floorplan.tcl`: die 184.626 x 200.340 um (36,988.0 um2), core 182.466 x 198.180 um (36,161.1 um2).
A later RTL change needs a reason from a report, a review or a failing test.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module a file, `dmap_pkg.sv` first |
| `model/` | bit-exact reference model and the generators of the test cases and unit vectors |
| `tb/` | top-level testbench, SRAM simulation model, scan and four-state benches, unit benches under `tb/unit` |
| `tests/` | generated bench cases (`tests/cases`) and unit vectors (`tests/unit_vectors`) |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's SDC with `scan_en` and `scan_mode` free |
| `flow/` | ORFS configuration and our floorplan, power-grid, scan, clock-tree, global-route and ECO hooks |
| `scripts/` | aged library derivation, stage hashes, own checks, bump sites, views, layout pictures |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD and KLayout, and Python 3.
Only SIGNOFF PASS from `signoff run signoff/icicle_dmap.toml` counts as signed off.
Our own scripts check what the command does not measure: `scripts/check_floorplan.tcl` (utilization, aspect ratio, SRAM placement), `scripts/check_final.tcl` (SLVT share, instances, SRAM hold buffers), `scripts/check_skew.tcl` (clock spread over every register and SRAM clock pin, transition at every input pin on a clock net), `scripts/check_clock_layers.tcl` (trunk wire of both clock trees on M5 to M7, leaf wire on M2 to M4), `scripts/scan_flush.py` (a shift through every chain of the final netlist), `scripts/four_state.sh` (no unknown control output after reset) and `scripts/check_lanes.sh` (the lane-count check).
`scripts/clock_whatif.tcl` is no check: it times resizes of clock buffers and gates on a routed database without routing, and chooses them for the ECO list.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, the unit benches of `make unit`, then the flow to global placement with its checks and `signoff --early` |
| `make unit` | the ingest's and the cell store's unit benches (`tb/unit/run_cell_in.sh`), which check each store write's slot |
| `make libs` | derives the aged SS Liberty set into `build/lib/aged` |
| `make synth`, `make floorplan`, `make place` | ORFS stages, each redone only when the content of its inputs changes |
| `make cts`, `make grt`, `make route`, `make final` | clock tree with scan stitching, global route, detailed route, final report and GDS |
| `make eco` | ECO on the final database in the variant `FLOW_VARIANT_eco`: threshold swaps without routing, the listed edits with their nets routed again, and with `ECO_ROUTE=1` upsizing and hold buffers (LVT delay cells allowed) on what still fails, then its final report and GDS |
| `make signoff` | everything to GDS and the ECO round, then the own checks and the whole sign-off run on the ECO round's database (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make views` | hand-off views: GDS, LEF, slow and fast Liberty, netlist, SPEF and both SDCs |
| `make check-floorplan`, `make flow-checks` | floorplan targets and flow checks on the placed database |
| `make scan`, `make scan-flush` | stitches a placed database on its own, and shifts a pattern through each chain |
| `make four-state` | Icarus start-up simulation from unknown registers |
| `python3 model/make_cases.py` | rewrites the bench cases from the model |

`FLOW_VARIANT` names the build (`base` by default) and `NUM_CORES` its threads; results repeat at a fixed thread count, and the clock tree and detailed routing run at their own pinned counts (`CTS_CORES` 6, `ROUTE_CORES` 12). `make image IMAGE_ODB=... IMAGE_PNG=... IMAGE_MODE=routing` draws a routed database's signal layers.
`build/` may be a link to a folder outside the checkout; a clean checkout builds everything from committed files.
`make ci` took about 35 minutes on 15 cores in a fresh clone beside other runs, more than the 20 that CI aims at, mostly in the floorplan's timing repair and global placement.
