# Icicle-DMAP

Icicle-DMAP is the rotated-constellation 2x2 MIMO demapper of a DVB-T2/NGH receiver.
It pairs the two cells that carry each rotated symbol, cancels the other symbols that share them with a per-cell MMSE estimate, reduces the pair to a 4x4 real triangle by Givens rotations and scores all 256 candidates (16 at QPSK) on four search lanes, returning eight 6-bit max-log LLRs a pair.
It is one flat ASAP7 block, `icicle_dmap`, clocked at 1.0 GHz on an aged slow library, with eight 256x128 SRAM banks and an APB register file.

![Clock tree of run base](runs/base_cts.png)

The picture is run `base` after the clock tree (SRAM field on the west, corridor between the rows, computation on the east); there is no routed picture yet.

## Status

The RTL is frozen at commit `7e0e13f` (see below).
The design is not signed off, and the whole sign-off run on a routed layout is still to come.

The furthest run is `base3r`.
It took the frozen RTL through synthesis, placement, the clock tree and global route with the scripts of commit `27cfd9a` (run `base3`), moved the clock trunk to a rule of double spacing at the default width with `flow/scripts/trunk_rule.tcl`, and ran two passes of the detailed router on it, which left 2,216 violations.
There is no final database or GDS of it yet.
`base3`'s own detailed routing, with the trunk at double width and spacing, stood at 12,877 violations after three passes, four fifths of them the kit's rectangles-only rule, and was stopped (`runs/base3.rst`).
At global route setup misses the period by 69.9 ps (-13.45 ns TNS) at the aged SS corner, spread over `u_cancel`, `u_llr`, `u_tables` and `u_qr`, and the clock slew misses its target (table below).

The scripts at the head of `main` differ from `base3`'s in the clock-tree stage: one tree over the clock gates and the ungated registers with the gates moved up it, a buffer beside each clock port, and the trunk rule at double spacing and default width.
From `base3`'s placement the new tree gave -69.0 ps and -9.26 ns of TNS at global route against -69.9 ps and -13.45 ns, and took the clock port net from 128 to 35 ps of slew (runs `base4` to `base7`, `runs/base4.rst`); it has not been routed yet.
`make signoff` at the head builds that tree, so it does not repeat `base3r`.
Figures are from run `base3` unless a row names another run.

| target | specification | measured | source |
|---|---|---|---|
| sustained 16-QAM throughput, four lanes | at most 64 cycles a pair | 64.00 | bench `+case=workload`, RTL `7e0e13f` |
| latency, every pair incl. tail pairs | at most 136 + S (200 at 16-QAM) | 196 | bench, all runs, RTL `7e0e13f` |
| longest `cell_ready` low at one cell per 100 cycles, D = 1024 | reported | 127 cycles | bench `+case=slow_input` |
| bench, coverage, mutants | pass | pass (two survivors listed in the specification) | `signoff --only bench,coverage,mutants`, RTL `7e0e13f` |
| instances | about 50,000 | 63,895 synthesized, 88,999 at global route (7,402 hold buffers) | `scripts/check_final.tcl` on `base3`'s global-route database (open) |
| SRAM hold buffers (design review R8) | about 5,500 planned | 96 | `scripts/check_final.tcl`, same database |
| SLVT share of instances | at most 25% | 8.8% | `scripts/check_final.tcl`, same database |
| utilization at floorplan, aspect ratio | 56%, at most 1.3 | 56.0%, 1.09 | `scripts/check_floorplan.tcl` (run `base2`; `base3` has the same outline) |
| setup at aged SS after the tree | 0 | -22.2 ps, 56 endpoints (`base4` to `base7`: -25.0 ps, 39) | placement parasitics, after the tree's repair (open) |
| setup at aged SS at global route | 0 | -69.9 ps, TNS -13.45 ns (`base4`: -69.0 ps, -9.26 ns) | global-route parasitics (open) |
| hold after the tree and at global route, both corners | 0 | repaired to 10 ps; +9.6 ps at global route | the flow's repair |
| clock spread over registers and SRAM clock pins | at most 80 ps | 76.2 ps (`base4` to `base7`: 89.8 ps) | `post_cts.tcl`'s own figure, placement estimate (open for the new tree) |
| clock slew | at most 50 ps | clk port net 128 ps, two `u_cell_in` leaf pins 67 and 71 ps (`base5` to `base7`: port net 35 ps, the same two pins) | placement estimate (open) |
| trunk on M5 to M7 | at least 95% | 100% of 10,248 um | `scripts/check_trunk.tcl`, `base3`'s global-route guides |
| global route | no overflow | no overflow, 577,257 um (`base4`: 575,922 um) | runs `base3`, `base4` |
| detailed route | no violation | `base3`: 12,877 after three passes (stopped); `base3r`: 2,216 after two | the router's own count (open) |
| scan chains | 17 by location, flush passes | 10,302 `clk` flops in 16 chains, 231 `pclk` flops in one (`base3`); flush last run on `base`'s netlist after the tree | `flow/scripts/scan_stitch.tcl`, `make scan-flush` |
| no unknown control output after reset | pass | pass | `make four-state`, RTL `7e0e13f` |
| antennas, IR drop, DRC, LVS, sign-off timing | see specification | not run | no final database yet |

Open items stand in `signoff/pending`, each with its figure.

## RTL freeze

The RTL is frozen at commit `7e0e13f`.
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
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's SDC with `scan_en` free |
| `flow/` | ORFS configuration and our floorplan, power-grid, scan, clock-tree, global-route and ECO hooks |
| `scripts/` | aged library derivation, stage hashes, own checks, bump sites, views, layout pictures |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD and KLayout, and Python 3.
Only SIGNOFF PASS from `signoff run signoff/icicle_dmap.toml` counts as signed off.
Our own scripts check what the command does not measure: `scripts/check_floorplan.tcl` (utilization, aspect ratio, SRAM placement), `scripts/check_final.tcl` (SLVT share, instances, SRAM hold buffers), `scripts/check_skew.tcl` (clock spread over every register and SRAM clock pin), `scripts/check_trunk.tcl` (trunk wire on M5 to M7), `scripts/scan_flush.py` (a shift through every chain of the final netlist), `scripts/four_state.sh` (no unknown control output after reset) and `scripts/check_lanes.sh` (the lane-count check).

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, then the flow to global placement with its checks and `signoff --early` |
| `make libs` | derives the aged SS Liberty set into `build/lib/aged` |
| `make synth`, `make floorplan`, `make place` | ORFS stages, each redone only when the content of its inputs changes |
| `make cts`, `make grt`, `make route`, `make final` | clock tree with scan stitching, global route, detailed route, final report and GDS |
| `make signoff` | everything to GDS, the own checks and the whole sign-off run |
| `make views` | hand-off views: GDS, LEF, slow and fast Liberty, netlist, SPEF and both SDCs |
| `make check-floorplan`, `make flow-checks` | floorplan targets and flow checks on the placed database |
| `make scan`, `make scan-flush` | stitches a placed database on its own, and shifts a pattern through each chain |
| `make four-state` | Icarus start-up simulation from unknown registers |
| `python3 model/make_cases.py` | rewrites the bench cases from the model |

`FLOW_VARIANT` names the build (`base` by default) and `NUM_CORES` its threads; results repeat at a fixed thread count.
`build/` may be a link to a folder outside the checkout; a clean checkout builds everything from committed files.
`make ci` took about 30 minutes on 15 cores in a fresh clone, more than the 20 that CI aims at, mostly in the floorplan's timing repair and global placement.
