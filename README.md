# Icicle-DMAP

Icicle-DMAP is the rotated-constellation 2x2 MIMO demapper of a DVB-T2/NGH receiver.
It pairs the two cells that carry each rotated symbol, cancels the other symbols that share them with a per-cell MMSE estimate, reduces the pair to a 4x4 real triangle by Givens rotations and scores all 256 candidates (16 at QPSK) on four search lanes, returning eight 6-bit max-log LLRs a pair.
It is one flat ASAP7 block, `icicle_dmap`, clocked at 1.0 GHz on an aged slow library, with eight 256x128 SRAM banks and an APB register file.

![Routed layout of run base3r](runs/base3r_route.png)

The picture is run `base3r` after detailed routing, metal layers M2 to M7 with their supply straps (SRAM field on the west, corridor between the rows, computation on the east).

## Status

The RTL is frozen at commit `7e0e13f` (see below).
The design is not signed off: the sign-off command's verdict is OPEN, with nothing failing outright.

`make signoff` ran from a clean checkout (run `rebuild1`, `runs/rebuild1.rst`): the stages of commit `81d699e` rebuilt run `base3r` exactly (the placed, tree, routed and final databases, DEF and netlist are byte for byte the same, the GDS too once its date fields are blanked), and at commit `7494ed6`, whose stage hashes are the same, it went on with the ECO round, the own checks and the whole sign-off run, in both modes at the aged SS, TT and FF corners (the tool's lines in `runs/rebuild1_signoff.txt`).
The ECO round (`make eco`, `runs/base3r_vt.rst`) swaps 165 cells, 33 of them scan flops, to their SLVT twins and touches no wire.
On its database 24 checks pass, slack among them (setup +0.06 ps, hold +2.6 ps), and rtl, clocks, electrical and record stay open, each in `signoff/pending` with its figure.
Figures are from run `rebuild1` (the same as `base3r` where the ECO round changes nothing) unless a row names another run.

| target | specification | measured | source |
|---|---|---|---|
| sustained 16-QAM throughput, four lanes | at most 64 cycles a pair | 64.00 | bench `+case=workload`, RTL `7e0e13f` |
| latency, every pair incl. tail pairs | at most 136 + S (200 at 16-QAM) | 196 | bench, all runs, RTL `7e0e13f` |
| longest `cell_ready` low at one cell per 100 cycles, D = 1024 | reported | 127 cycles | bench `+case=slow_input` |
| bench, coverage, mutants | pass | pass (lines 100%, branches 99.8%; two mutant survivors listed in the specification) | whole sign-off run |
| setup at aged SS, 1.0 GHz | 0 | +0.06 ps after the ECO round (-29.4 ps, 187 endpoints before it) | whole sign-off run |
| hold, every corner and mode | 0 | +2.6 ps (FF) | whole sign-off run |
| shift mode at 100 MHz | 0 | setup +305 ps, hold +2.6 ps | whole sign-off run |
| slew | at most 80 ps | 309 pins over at aged SS, `scan_out` up to 308 ps (open) | whole sign-off run |
| clock slew | at most 50 ps | 148.1 ps at one `u_cell_in` clock pin (open) | whole sign-off run |
| clock spread over registers and SRAM clock pins | at most 80 ps | clk 81.3 ps (open), pclk 16.2 ps | `scripts/check_skew.tcl` with the final SPEF |
| trunk on M5 to M7 | at least 95% | 93.5% of 10,340 um (open; 100% in the global-route guides) | `scripts/check_trunk.tcl` on the final database |
| instances, fill, tap and decap aside | about 50,000 | 63,887 synthesized, 83,692 final (7,402 hold buffers) (open) | `scripts/check_final.tcl` |
| SRAM hold buffers (design review R8) | about 5,500 planned | 96 | `scripts/check_final.tcl` |
| SLVT share of instances | at most 25% | 9.0% | `scripts/check_final.tcl` |
| utilization at floorplan, aspect ratio | 56%, at most 1.3 | 56.0%, 1.09 | `scripts/check_floorplan.tcl` |
| detailed route | no violation | 0 after seven passes, 452,960 um | whole sign-off run |
| DRC, LVS, antennas | clean | DRC and LVS clean (DRC on 80 of 399 windows, as the command draws them); antennas not judged, since the command finds no antenna rules in the kit | whole sign-off run |
| IR drop, bumps on a 50 um grid, SRAMs at 2 mW | at most 3% | 2.97% (20.8 mV) at 60.5 mW | whole sign-off run |
| scan chains | 17 by location, flush passes | 16 `clk` chains and one `pclk` chain; flush passes on the final netlist | `flow/scripts/scan_stitch.tcl`, `make scan-flush` |
| no unknown control output after reset | pass | pass | `make four-state` |
| final netlist against the RTL | proved or simulated | 334 of 10,764 registers differ or undecided, from memory rows that pair entries by name wrongly and undecided multiplier cones; a co-simulation over every bench case matched (open) | whole sign-off run, `runs/base3r.rst` |

Open items stand in `signoff/pending`, each with its figure.

### Flow at the head, not yet run to GDS

After commit `7494ed6`, whose `make signoff` gave the figures above, the flow took three changes for the next full run, each judged before routing only:

* The flow's SDC leaves `scan_mode` free, with no path from it timed, since it is static in both modes, and bounds the reset feed-throughs to `cell_ready`, `llr_valid` and `apb_pready` as the shift mode does; each `scan_out` port buffer stands at its port. At global route (run `next2`, `runs/next2.rst`) no `scan_out` or reset bypass pin was over 80 ps, against 40 such pins in `base3`, with 7,423 hold buffers against 7,402 and setup at -58.0 ps against -69.9 ps.
* The clock-tree script moves the buffer of a leaf net whose single sink lies more than 40 um away to the midpoint between its driver and the sink. From `base3`'s placement it moved six, the slow `u_cell_in` pin's among them, which then read 24 ps instead of 70 ps with placement estimates and arrived 15 ps later (run `next4`).

`make signoff` at the head therefore builds a different layout from `rebuild1`'s, and has not been run; the next full run starts from it.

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
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's SDC with `scan_en` and `scan_mode` free |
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
| `make eco` | threshold-voltage ECO on the final database in the variant `FLOW_VARIANT_eco` (no routing), then its final report and GDS |
| `make signoff` | everything to GDS and the ECO round, then the own checks and the whole sign-off run on the ECO round's database (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make views` | hand-off views: GDS, LEF, slow and fast Liberty, netlist, SPEF and both SDCs |
| `make check-floorplan`, `make flow-checks` | floorplan targets and flow checks on the placed database |
| `make scan`, `make scan-flush` | stitches a placed database on its own, and shifts a pattern through each chain |
| `make four-state` | Icarus start-up simulation from unknown registers |
| `python3 model/make_cases.py` | rewrites the bench cases from the model |

`FLOW_VARIANT` names the build (`base` by default) and `NUM_CORES` its threads; results repeat at a fixed thread count, and the clock tree and detailed routing run at their own pinned counts (`CTS_CORES` 6, `ROUTE_CORES` 12). `make image IMAGE_ODB=... IMAGE_PNG=... IMAGE_MODE=routing` draws a routed database's signal layers.
`build/` may be a link to a folder outside the checkout; a clean checkout builds everything from committed files.
`make ci` took about 30 minutes on 15 cores in a fresh clone, more than the 20 that CI aims at, mostly in the floorplan's timing repair and global placement.
