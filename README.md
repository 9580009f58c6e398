# sovite-gsoa: geometry shader output assembler

The assembler takes the vertices that four shader clusters emit for geometry shader invocations, splits them into strips at cut markers, converts each strip into a triangle list that keeps its winding, and delivers the triangles to setup and stream-out in primitive order, tagged with their stream ID. It is built in ASAP7 for a core clock of 1.125 GHz (889 ps) as a top level, `gsoa`, with four ring slice partitions (`gsoa_slice`), one merge partition (`gsoa_merge`) and 17 SRAM macros.

![Top level after routing: slices 0 to 3 along the south edge, the merge over slices 2 and 3, the corridor logic in the west](runs/gsoa_final.png)

## Release 1.2

**Release 1.2 is commit `c5da5b8`**, cut by the run `release-1.2`: `make signoff` on a clean checkout beside the locked limits, with an empty HOME (2026-12-23 06:08 to 07:35 UTC on 15 cores, with `--record`), then `make release` on each configuration. Every one of the seven configurations gave **SIGNOFF PASS** in both, and every own script passed but two, which stand on the pending list ([tb/pending](tb/pending)): the merge's floorplan check reads 48.3% at the floorplan against the starting utilization of 46% +-1, because the merge grew after its outline was frozen, and the flat timing of `eco_a` across the hierarchy misses setup by 2.61 ps at SS (below). The block is therefore **not signed off in full**, and release 1.1 (commit `cdbbde6`) remains the last release with every check met. [runs/release_1_2.rst](runs/release_1_2.rst) is the record, and [runs/signoff.csv](runs/signoff.csv) keeps this run's figures.

Release 1.2 brings the block's workload power at TT from 164.2 mW (release 1.1) to **77.1 mW**, against the goal of at most 147.5 mW, at the same function, throughput, clocks, port budgets, outline, pins and macro places, and mends two faults of the port behaviour.

| Revision | Level | Configuration | `make signoff` | `--release` | Setup (SS) | Hold (FF) | Power (TT) |
|---|---|---|---|---|---|---|---|
| base | slice | `gsoa_slice` | SIGNOFF PASS | SIGNOFF PASS | +22.1 ps | +10.6 ps | 16.2 mW |
| base | merge | `gsoa_merge` | SIGNOFF PASS | SIGNOFF PASS | +13.0 ps | +3.0 ps | 10.2 mW |
| base | top | `gsoa` | SIGNOFF PASS | SIGNOFF PASS | +18.6 ps | +8.5 ps | 77.1 mW |
| `eco_a` | merge | `gsoa_merge_eco_a` | SIGNOFF PASS | SIGNOFF PASS | +2.5 ps | +3.2 ps | 10.3 mW |
| `eco_a` | top | `gsoa_eco_a` | SIGNOFF PASS | SIGNOFF PASS | +1.8 ps | +8.5 ps | 77.2 mW |
| `eco_b` | slice | `gsoa_slice_eco_b` | SIGNOFF PASS | SIGNOFF PASS | +22.1 ps | +10.6 ps | 16.2 mW |
| `eco_b` | top | `gsoa_eco_b` | SIGNOFF PASS | SIGNOFF PASS | +18.6 ps | +8.5 ps | 77.1 mW |

Changed since release 1.1 (commit `cdbbde6`, [runs/release_1_1.rst](runs/release_1_1.rst)):

- **Register file clock gates.** The breakdown of release 1.1 ([runs/power_1_1.rst](runs/power_1_1.rst)) found 139.3 of its 164.2 mW in the 17 register files, whose `wclk` and `rclk` ran every cycle at about 3 mW a pin, although the ring banks are read and written in about a fifth of the cycles and the tables and the token FIFO in one in fifty. Each register file wrapper now clocks its macro through two clock gates enabled by its write and read enables, with `scan_en` as test enable, and in the layout each gate takes the place of the macro's clock buffer beside the nearest register's leaf (design review, section Review of the register files' clock gates). It saved 87.7 mW at the top in the candidate run ([runs/power_1_2.rst](runs/power_1_2.rst)).
- **A fabric reset launches a whole access or none.** A fall of `hresetn` next to an `hclk` edge could launch a bridge access mixed from two, because the slave's data phase flag was cleared by `hresetn` itself. Only the two bus response registers keep that clear now, the fabric side has two plain registers after its synchronizer, and the four-state reset check has a case that drives unknown every bit that samples the fall, which fails on the old slave.
- **The first marker at a switch within one slice.** It cost a cycle, because the entry behind a marker had to be in the second slot of the slice's input buffer in the merge. A marker now rides in the slot of the triangle before it (design review, section Review of the merge input buffer). Two cases on one slice still cost the cycle, and the interface specification states them (section Order tokens and primitive order).
- **Both revisions on the new base.** `eco_a` is made again by its all-layer script, which now knows the new gates behind the readies; it adds 69 cells and replaces 11 (80 gates). `eco_b` stays metal-only on 26 spares and 18 spare buffers (44 gates).
- **ECO size limits checked.** A revision fails at 150 gates or at more than 1% of its partition's cells moved (`scripts/eco_size.py`, in each revision's checks).
- **Outline frozen at release 1.1's.** The floorplans take the cell areas counted at RTL freeze, so the die, pins and macro places of all three levels equal release 1.1's.
- **The top's spare flops on `clk` only**, the metal-only script timed on sign-off's extraction, and **hand-off constraints for each mode and corner**, each held to the sign-off run's figures.
- **Documents.** The integration notes give the lowest fabric clock (`hclk` at least 352 MHz with `clk` at 1.125 GHz) and the core clock that a core reset needs, and the interface specification settles eight rules that it had left open.

What stays open or rests on estimates, with its reason:

- The merge's starting utilization: 48.3% of its core at the floorplan, against 46% +-1. The outline was sized at RTL freeze from the counted area (2,404.5 um2) and is kept, so that the die, pins and macro places stay release 1.1's; the input buffer's trailing markers (120 flops and their next-state logic) added about 115 um2 after the freeze. A new outline would change the slices too, whose width follows the merge's area. The merge still routes at +13.0 ps setup with 56.4% of its rows used.
- `eco_a`'s flat timing: -2.61 ps of setup at SS across the hierarchy (`make eco-flat-timing-eco_a`), from `setup_ready` through the patch's OA22 to a stream-out register of the merge, whose clock arrives 54 ps before the top's mean; sign-off reads +2.5 ps at the merge and +1.8 ps at the top. The change puts a slower gate (an OR with the early term) on every path of the readies, and the merge with trailing markers starts from +13.0 ps. Of two further forms tried on the same base, letting the layout step's repair trade more area for slack gave +0.54 ps flat in the trial `eco-7` (merge +3.6 ps, top +4.9 ps, 95 gates, 26 cells moved); it is committed after the release commit (`c49d72d`), but no whole `make signoff` has run on it.
- The SRAM macros have only a typical timing view, and their power is their Liberty's plus 2 mW each, so every timing figure on a path through a macro, the power and the IR drop are estimates (the sign-off command says so in its notes).
- The register files' gates close only as far as the testbench's workload shows; a gate that stayed open would pass every run but the power figure (test plan, section Weaknesses).
- The markers on one slice: two cases of the merge's review still cost a cycle at a switch, as the interface specification states, and only the merge pipeline model checks them; the locked testbench builds neither.
- The torn-access case of the four-state reset check runs on the RTL alone, because the top's netlist is flat.
- Sign-off's DRC runs the deck on a sample of each die's windows (the top: 103 of 512; the slice 36 of 54; the merge 36 of 65), so the windows outside the sample are unchecked. ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins and extracts no device.
- `eco_a` is held until the owners of stream-out approve its behaviour, and `eco_b` is meant for the next stepping (integration notes, section Revisions). The metal-only `eco_b` rests on the gates that synthesis puts behind the ring room register.
- The hand-off constraint files were read back by OpenSTA alone.
- The testbench's known weaknesses and the mutants that no run catches, with their reasons, are listed in the test plan; the merge's three are caught by its directed testbench (`make check-merge-input`).
- The block has 72,731 placed cells, spares included, against the plan's estimate of about 113,000.

No ECO script or patch fell out of use with this base: `eco_a`'s connection file keeps its earlier gate forms, and `eco_b`'s connection file is unchanged.

## Release 1.1

**Release 1.1 is commit `cdbbde6`** and the signed-off release, cut by the run `release-1.1` (`make signoff` on a clean checkout, then `make release`): SIGNOFF PASS on all seven configurations in both, and every own script passed. It added spare cells to every level, made `eco_b` a metal-only revision and handed over constraint files that stand alone. It draws 164.2 mW at TT on the workload. Its record is [runs/release_1_1.rst](runs/release_1_1.rst), and it still builds as it did.

## Release 1.0

**Release 1.0 is commit `8667144`**, the release before 1.1, cut by the run `release-1.0` (`make signoff` on a clean checkout, then `make release`): SIGNOFF PASS on all seven configurations in both, and every own script passed. Its record is [runs/release_1_0.rst](runs/release_1_0.rst). It carries no spare cells, and its `eco_b` adds cells in every layer. It still builds as it did.

**RTL freeze** is declared at commit `9a1b554`. Since then the RTL has changed for release 1.2 alone: the register file wrappers' clock gates and the scan enable's path to them, the AHB-Lite slave's data phase state and second plain reset register, and the merge's input buffer, each held to the locked testbench, coverage, mutants and the equivalence flow.

Figures below come from the run `release-1.2` (`make signoff` on a clean checkout of commit `c5da5b8`), unless the row names another run, and [runs/signoff.csv](runs/signoff.csv) keeps them. The runs and their records are in [runs/](runs/index.rst); the outline and the work that closed it are in the [record of the outline](runs/outline.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup slack | 889 ps, 27 ps uncertainty, 5% OCV | slice +22.1 ps, merge +13.0 ps, top +18.6 ps | sign-off, `slack` |
| Hold at FF and SS | 8 ps uncertainty, 5% OCV | slice +10.6 ps, merge +3.0 ps, top +8.5 ps | sign-off, `slack` |
| Shift mode, 100 MHz | met | slice +6.31 ns setup, merge +6.35 ns, top +0.64 ns | sign-off, `slack` |
| Flat timing across the hierarchy | met at SS and FF, both modes | func: setup +17.8 ps, hold +17.6 ps at SS, +5.5 ps at FF; shift met | `make check-flat-timing` |
| Die area | at most 5,000 um2 (slice), 6,200 (merge), 54,000 (top) | 4,743, 5,865 and 51,098 um2 | sign-off, `goals`; `make check-floorplan-*` |
| Top outline | 2:1 rectangle | 319.68 x 159.84 um | `make check-floorplan-top` |
| Starting utilization | 46% in both partitions | slice 46.1%; **merge 48.3%, missed** (the outline frozen at RTL freeze, the merge grown after it; on the pending list) | `make check-floorplan-*` |
| Channels and edge clearance | 10 um | channels 9.99 to 10.13 um, clearance 9.95 to 10.18 um (49.8 um west, the corridor) | `make check-floorplan-top` |
| Pins per um of partition edge | about 12 on each layer | 11.5 at most (merge west, M4) | `make check-floorplan-*` |
| Triangles at setup on long strips | 1 per core cycle | 1.0000 | testbench `workload` |
| Latency, last vertex to setup | at most 10 cycles | 6 cycles | testbench `latency` |
| Port budgets and port skew | budgets of the specification | met at every level; flat: farthest port register 24.2 ps from the mean (limit 44.5 ps) | sign-off, `clocks`, `sdc`; `make check-flat-timing` |
| Static IR drop | 3% per rail: 1% in each partition, 2% at the top | slice 0.21%, merge 0.47%, top 0.78% VDD, 0.82% VSS | sign-off, `ir` |
| SLVT share | at most 32% of cells | slice 1.1%, merge 22.4%, top 3.3%, all 6.1% | `make check-levels` |
| Routing layers | partitions to M6, top to M7 | met | sign-off, `routing` |
| DRC and LVS | no class of error beyond a stock block's | every level clean | sign-off, `drc`, `lvs` |
| Scan | full scan, chains of at most 800 flops | 17,472 flops on 34 chains (spare flops included), longest 655 | `make check-scan` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | top 29 of 30 and 18 of 20; slice 28 of 30 and 19 of 20; merge 28 of 30 and 19 of 20 (the merge's three caught by its directed testbench) | sign-off, `mutants`; `make check-merge-input` |
| Coverage | 90% of lines and branches | 100% of lines and branches | sign-off, `coverage` |
| Power (TT, workload) | top at most 147.5 mW | slice 16.2 mW, merge 10.2 mW, top 77.1 mW (`eco_a` 77.2 mW, `eco_b` 77.1 mW) | sign-off, `power`, `goals` |
| Size | about 113,000 placed cells (an estimate) | 72,731 placed cells: 71,457 of the function and 1,274 spare and tie cells (slice 11,872 + 234 each, merge 16,062 + 234, top 7,907 + 104), 17 SRAM macros | `make check-levels`; see the first synthesis record |
| ECO size | under 150 gates each; SRAMs, pins and clock tree frozen; at most 1% of a partition's cells moved | `eco_a`: 69 cells added and 11 replaced (80 gates), 361 resized, 7 of 16,296 moved (0.04%); `eco_b`: no cell added, removed, resized or moved, 26 spares and 18 spare buffers wired in (44 gates), 76 nets rerouted | `scripts/eco_size.py` in `make eco-checks-*`; sign-off, `frozen` |
| ECO timing | as the base | `eco_a`: merge +2.5 ps setup, +3.2 ps hold, top +1.8 ps, +8.5 ps; `eco_b`: slice +22.1 ps, +10.6 ps, top +18.6 ps, +8.5 ps | the revisions' sign-off runs, `slack` |
| ECO own scripts | every own script on each revision | `eco_b` all pass (flat func setup +14.4 ps at SS); `eco_a` all pass but two, **missed**: flat func setup **-2.61 ps** at SS, and the merge's floorplan utilization as in the base; hold at FF +5.5 ps in both | `make eco-checks-eco_a`, `-eco_b`; `make eco-flat-timing-*` |
| ECO equivalence and throughput | each revision equal to its changed RTL; 1 triangle per core cycle | both proved; 1.0000 in both | `make equivalence-eco-eco_a`, `-eco_b`; sign-off, `equiv`; testbench `workload` on each revision's RTL |
| Spare cells | groups among the logic that late changes touch; each change of release 1.0 twice over within about 30 um | 49 groups, 1,274 spare cells (1.75% of the cells); every pool near each change passes | `make check-spares` |
| `eco_b` metal-only | no cell added, removed, resized or moved; only wires and vias | `base_layers` and every other `[frozen]` keep: 0 changes; M2 to M6 and V1 to V5 changed | sign-off, `frozen`; the revision's layout report |
| Hand-off constraints | read alone by a timer with the hand-off views | 42 readbacks (7 revision levels, 2 modes, SS, TT and FF) pass with no warning and no unconstrained endpoint, and none reads easier than sign-off's run at its mode and corner | `make handoff` |

The SRAM macros have only a typical timing view, so every figure on a path through a macro is an estimate, as is their power (2 mW each in the IR analysis).

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the reference model's tests, the sign-off command's function checks (locked limits, design description, testbench) at every level, the mutation check, the slice's layout flow through global placement with its floorplan check and an equivalence proof of the placed netlist, and the early layout checks of every level. Other targets:

| Command | Result |
|---|---|
| `make bench` | the testbench's twelve runs in Verilator |
| `make model` | the two ordering protocol models (Murphi, through the `rumur` package; not in CI) |
| `make place-slice`, `place-merge`, `place-top` | a level through placement, under `build/pnr/` |
| `make route-slice`, `gds-slice`, and so on | later layout stages of a level |
| `make queue-depth-2`, `queue-depth-4` | the slice at another triangle queue depth: cell count and the workload's figures |
| `make signoff-base` | every level of the base from a clean checkout to GDS, then the sign-off command and the project's own checks (58 minutes on 15 cores for `aa99681`; the base part of `make signoff`) |
| `make signoff` | the base as above, then both ECO revisions on its routed databases with their own sign-off runs, every own script on each revision, and the hand-off views (1 h 26 min on 15 cores for release 1.2, 2 h 39 min for release 1.1) |
| `make release` | after `make signoff` in the same checkout: the sign-off command with `--release` on each of the seven configurations, each in `build/release/<configuration>/` |
| `make eco` | both ECO revisions on the base's routed databases: the testbench on their RTL, their layouts and views, and the equivalence of each changed partition with its revision's RTL |
| `make handoff` | the hand-off views of each revision and level (GDS, LEF, Liberty, netlist, SPEF, and an SDC for each mode and corner that stands alone, is read back by a fresh timer and is held to the sign-off run's figures) under `build/handoff/<revision>/<level>/`, after `make signoff` |
| `make checks` | the project's own checks on the routed base (floorplan, feed points, scan, reset, flat timing, SLVT shares, spare cells, the merge's input buffer cases) |

The build needs the installed `signoff` command, which is the project's sign-off and the only judge of SIGNOFF PASS, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, Verilator, KLayout and the four tools named in [tools/README.rst](tools/README.rst), which also gives their versions and which step each one runs. `build/` holds every output and is never committed.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (the plan, floorplan and clocking), interface specification, integration notes, design review, ordering models |
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM simulation models in `rtl/models/` |
| `tb/`, `model/`, `tests/` | top-level testbench and its pending list, the Python reference model, and the project's own test benches and cases |
| `formal/` | Murphi models of the ordering protocol |
| `constraints/` | SDC for every level, arranged by clock and interface, for the modes `func` and `shift` |
| `flow/` | the layout flow: a small Tcl library with setup, floorplan and clock files per level |
| `scripts/` | the project's own checks (floorplan, feed points, scan, reset, flat timing), the view comparison and the congestion map |
| `signoff/` | sign-off configurations of the base and of both ECO revisions and the locked limits; the pending list is `tb/pending` |
| `eco/` | the two ECO revisions: RTL and testbench patches, the patch logic and its connections to the routed database |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
