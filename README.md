# Icicle-DMAP

Icicle-DMAP is the rotated-constellation 2x2 MIMO demapper of a DVB-T2/NGH receiver.
It pairs the two cells that carry each rotated symbol, cancels the other symbols that share them with a per-cell MMSE estimate, reduces the pair to a 4x4 real triangle by Givens rotations and scores all 256 candidates (16 at QPSK) on four search lanes, returning eight 6-bit max-log LLRs a pair.
It is one flat ASAP7 block, `icicle_dmap`, clocked at 1.0 GHz on an aged slow library, with eight 256x128 SRAM banks and an APB register file.

![Clock tree of run base](runs/base_cts.png)

The picture is run `base` after the clock tree (SRAM field on the west, corridor between the rows, computation on the east).

## Status

The RTL is frozen at commit `7e0e13f` (see below).
The first full pass, run `base`, took the netlist of commit `8bf8093` through the flow to GDS and ran the sign-off command on it; the frozen RTL differs from it by the job input register of `dmap_cancel`, which removed the worst setup paths and is judged after the clock tree in run `base2`.
The design is not signed off.
Run `base` passed global routing with no overflow; its detailed routing was stopped in the second pass (30,323 violations after the first), so there is no routed database, GDS or whole sign-off run yet.
Setup misses the period after the tree by 24 ps (`base`) and 47 ps (`base2`), and by 97 ps at global route in `base2`, mostly through the clock tree's insertion delay and the derate on paths between its branches (see `runs/base2.rst`); the clock spread and clock slew sit at the edge of their targets.
Figures are from run `base` (RTL `8bf8093`) unless a row names another run.

| target | specification | measured | source |
|---|---|---|---|
| sustained 16-QAM throughput, four lanes | at most 64 cycles a pair | 64.00 | bench `+case=workload`, RTL `7e0e13f` |
| latency, every pair incl. tail pairs | at most 136 + S (200 at 16-QAM) | 196 | bench, all runs, RTL `7e0e13f` |
| longest `cell_ready` low at one cell per 100 cycles, D = 1024 | reported | 127 cycles | bench `+case=slow_input` |
| bench, coverage, mutants | pass | pass (two survivors listed in the specification) | `signoff --only bench,coverage,mutants`, RTL `7e0e13f` |
| instances | about 50,000 | 63,900 synthesized, 87,564 after the tree and its repair (5,307 taps, 7,364 hold buffers) | run `base` (open) |
| SRAM hold buffers (design review R8) | about 5,500 planned | 69 (96 in `base2`) | `scripts/check_final.tcl` |
| utilization at floorplan, aspect ratio | 56%, at most 1.3 | 56.0%, 1.09 | `scripts/check_floorplan.tcl` |
| SLVT share of instances | at most 25% | 8.1% (8.5% in `base2`) | `scripts/check_final.tcl` |
| setup at aged SS after the tree | 0 | -23.6 ps, 55 endpoints (`base2`: -46.7 ps, 184) | placement parasitics, after the tree's repair (open) |
| setup at aged SS at global route | 0 | `base2`: -97.0 ps, TNS -19.5 ns, all in `u_qr.kept_cs` | global-route parasitics (open) |
| hold after the tree, both corners | 0 | repaired to 10 ps | the tree's repair, placement parasitics |
| clock spread over registers and SRAM clock pins | at most 80 ps | 83.3 ps (`base2`: 79.5 ps) | `scripts/check_skew.tcl`, placement estimate (open) |
| clock slew at sinks | at most 50 ps | 73.6 ps at 6 pins (`base2`: 70.6 ps at 2) | `scripts/check_skew.tcl`, placement estimate (open) |
| trunk wire on M5 to M7 | at least 95% | 100% of 11,008 um (`base2`: 100% of 10,229 um) | `scripts/check_trunk.tcl`, global-route guides |
| global route | no overflow | no overflow, 587,052 um (`base2`: 576,798 um) | runs `base`, `base2` |
| scan chains | 17 by location, flush passes | 10,162 `clk` flops in 16 chains, 231 `pclk` flops in one, flush passes | `make scan-flush` on the netlist after the tree |
| no unknown control output after reset | pass | pass | `make four-state`, RTL `7e0e13f` |
| routing, antennas, IR drop, DRC, LVS, sign-off timing | see specification | not run | detailed routing of `base` stopped in its second pass |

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
