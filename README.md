# sovite-gsoa: geometry shader output assembler

The assembler takes the vertices that four shader clusters emit for geometry shader invocations, splits them into strips at cut markers, converts each strip into a triangle list that keeps its winding, and delivers the triangles to setup and stream-out in primitive order, tagged with their stream ID. It is built in ASAP7 for a core clock of 1.125 GHz (889 ps) as a top level, `gsoa`, with four ring slice partitions (`gsoa_slice`), one merge partition (`gsoa_merge`) and 17 SRAM macros.

![Top level after routing: slices 0 to 3 along the south edge, the merge over slices 2 and 3, the corridor logic in the west](runs/gsoa_final.png)

## Release 1.2 (candidate, not yet signed off)

Release 1.2 brings the block's workload power at TT from 164.2 mW (release 1.1) to **76.5 mW**, against the goal of at most 147.5 mW, at the same function, throughput, clocks, port budgets, outline, pins and macro places. It is not yet cut. The candidate commit `53f056d` was judged by the run `release-1.2-rc3`: `make signoff` on a clean checkout beside the locked limits, with an empty HOME (2026-12-22 21:32 to 22:53 UTC on 15 cores, with `--record`), then `make release` on each configuration that passed. The base and `eco_b` gave **SIGNOFF PASS** at every level, and every own script that ran on them passed, but `eco_a`'s merge failed its equivalence: its all-layer script had taken an inverted copy of the stream-out load condition that the layout's repair left on the frozen outline. Commit `5d6b038` fixes the script; in a checkout of that commit, on a copy of the candidate run's base layouts and sign-off runs, `eco_a` was then made again, proved equivalent and signed off (run `eco-6`). A whole `make signoff` of one commit with that fix has not run, so **release 1.1 stays the signed-off release**, and [runs/signoff.csv](runs/signoff.csv) keeps its figures. [runs/release_1_2.rst](runs/release_1_2.rst) is the record of the candidate, with the power before and after by level, group and unit.

| Revision | Level | Configuration | Run | `make signoff` | `--release` | Setup (SS) | Hold (FF) | Power (TT) |
|---|---|---|---|---|---|---|---|---|
| base | slice | `gsoa_slice` | `release-1.2-rc3` | SIGNOFF PASS | SIGNOFF PASS | +22.1 ps | +10.6 ps | 16.2 mW |
| base | merge | `gsoa_merge` | `release-1.2-rc3` | SIGNOFF PASS | SIGNOFF PASS | +17.0 ps | +5.5 ps | 9.7 mW |
| base | top | `gsoa` | `release-1.2-rc3` | SIGNOFF PASS | SIGNOFF PASS | +22.8 ps | +8.9 ps | 76.5 mW |
| `eco_a` | merge | `gsoa_merge_eco_a` | `eco-6` | all checks pass but `record` (against release 1.1's figures) | not run | +12.3 ps | +5.5 ps | 9.7 mW |
| `eco_a` | top | `gsoa_eco_a` | `eco-6` | every check passes but `record` (against release 1.1's figures) and `levels`, which reads the merge's verdict | not run | +19.0 ps | +8.9 ps | 76.5 mW |
| `eco_b` | slice | `gsoa_slice_eco_b` | `release-1.2-rc3` | SIGNOFF PASS | SIGNOFF PASS | +22.1 ps | +10.6 ps | 16.2 mW |
| `eco_b` | top | `gsoa_eco_b` | `release-1.2-rc3` | SIGNOFF PASS | SIGNOFF PASS | +22.8 ps | +8.9 ps | 76.5 mW |

Changed in the candidate since release 1.1 (commit `cdbbde6`, [runs/release_1_1.rst](runs/release_1_1.rst)):

- **Register file clock gates.** The breakdown of release 1.1 ([runs/power_1_1.rst](runs/power_1_1.rst)) found 139.3 of its 164.2 mW in the 17 register files, whose `wclk` and `rclk` ran every cycle at about 3 mW a pin, although the ring banks are read and written in about a fifth of the cycles and the tables and the token FIFO in one in fifty. Each register file wrapper now clocks its macro through two clock gates enabled by its write and read enables, with `scan_en` as test enable, and in the layout each gate takes the place of the macro's clock buffer beside the nearest register's leaf. This is the only change to the RTL since release 1.1, and it was reviewed once more (design review, section Review of the register files' clock gates). It saved 87.7 mW at the top ([runs/power_1_2.rst](runs/power_1_2.rst)).
- **Both revisions on the new base.** `eco_a` is made again by its all-layer script, whose connection search now takes copies of one condition that the layout's repair made as one, takes the condition only in the sense that passes the readies, and knows one more gate family; its `[frozen]` except list is written anew. `eco_b` stays metal-only: synthesis no longer puts an inverter and a gate behind the ring room register, so its connection file now hands the patch's output every load of the register, on 26 spares and 18 spare buffers.
- **Outline frozen at release 1.1's.** The floorplans derived each outline from the current netlist's cell area, so the gates' cells had grown every level (the top to 320.76 x 160.38 um). They now take the cell areas counted at RTL freeze, and the die, pins and macro places of all three levels equal release 1.1's; the partitions start at 46.1%.
- **The top's spare flops on `clk` only.** On the frozen outline one of them had taken a leaf of `hclk`, which left a scan path across the two clocks.
- **The metal-only script's timer.** It now times the patch on sign-off's extraction, which removed 8 ps of its gap to sign-off on this base. The rest, up to 14.5 ps on the 50 worst paths through the patch and never optimistic, is the layout tool's delay of multi-input AND-OR cells (release record, section The metal-only script against sign-off's timer).
- **Hand-off constraints for each corner.** Each hand-off folder holds a constraint file for each mode and corner, which names the reference pins that sign-off took at that corner. Each readback is held to the sign-off run's figures, and none reads easier; in release 1.1 the slice's file read 2.65 ps easier at SS.

What stays open or rests on estimates, with its reason:

- Release 1.2 itself: a whole `make signoff` on a clean checkout of one commit that holds the fix of `5d6b038`, then `make release` on all seven configurations. Until then release 1.1 is the signed-off release.
- The SRAM macros have only a typical timing view, and their power is their Liberty's plus 2 mW each, so every timing figure on a path through a macro, the power and the IR drop are estimates (the sign-off command says so in its notes). The saving of release 1.2 rests on the Liberty's energy for each clock edge.
- The register files' gates close only as far as the testbench's workload shows. The testbench checks the ports alone, so a gate that stayed open would pass every run but the power figure; the two such mutants are listed in the test plan.
- Sign-off's DRC runs the deck on a sample of each die's windows (the top: 103 of 512; the slice 36 of 54; the merge 36 of 65), so the windows outside the sample are unchecked, and no further draw ran on the layouts of release 1.2. ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins and extracts no device.
- `eco_a` is held until the owners of stream-out approve its behaviour, and `eco_b` is meant for the next stepping (integration notes, section Revisions).
- The metal-only `eco_b` rests on the gates that synthesis puts behind the ring room register; a base synthesized again may need its connection file changed again, as release 1.2 did.
- The hand-off constraint files were read back by OpenSTA alone.
- The testbench's known weaknesses (synchronizer windows, the core edge of a bridge access, accesses without an exact wait-state count, high counter bits, clock gates left open) and the mutants that no run catches, with their reasons, are listed in the test plan.
- The block has 71,011 placed cells, spares included, against the plan's estimate of about 113,000.

## Release 1.1

**Release 1.1 is commit `cdbbde6`** and the signed-off release, cut by the run `release-1.1` (`make signoff` on a clean checkout, then `make release`): SIGNOFF PASS on all seven configurations in both, and every own script passed. It added spare cells to every level, made `eco_b` a metal-only revision and handed over constraint files that stand alone. It draws 164.2 mW at TT on the workload. Its record is [runs/release_1_1.rst](runs/release_1_1.rst), and it still builds as it did.

## Release 1.0

**Release 1.0 is commit `8667144`**, the release before 1.1, cut by the run `release-1.0` (`make signoff` on a clean checkout, then `make release`): SIGNOFF PASS on all seven configurations in both, and every own script passed. Its record is [runs/release_1_0.rst](runs/release_1_0.rst). It carries no spare cells, and its `eco_b` adds cells in every layer. It still builds as it did.

**RTL freeze** is declared at commit `9a1b554`. Since then the RTL has changed once, for release 1.2: the register file wrappers' clock gates and the scan enable's path to them, held to the locked testbench, coverage, mutants and the equivalence flow.

Figures below come from the run `release-1.2-rc3` (`make signoff` on a clean checkout of commit `53f056d`, the candidate of release 1.2), except those of `eco_a`, which come from the run `eco-6` (a checkout of `5d6b038` on a copy of that run's base), unless the row names another run. [runs/signoff.csv](runs/signoff.csv) keeps the figures of release 1.1. The runs and their records are in [runs/](runs/index.rst); the outline and the work that closed it are in the [record of the outline](runs/outline.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup slack | 889 ps, 27 ps uncertainty, 5% OCV | slice +22.1 ps, merge +17.0 ps, top +22.8 ps | sign-off, `slack` |
| Hold at FF and SS | 8 ps uncertainty, 5% OCV | slice +10.6 ps, merge +5.5 ps, top +8.9 ps | sign-off, `slack` |
| Shift mode, 100 MHz | met | slice +6.31 ns setup, merge +6.29 ns, top +0.62 ns | sign-off, `slack` |
| Flat timing across the hierarchy | met at SS and FF, both modes | func: setup +17.7 ps, hold +18.5 ps at SS, +5.5 ps at FF; shift met | `make check-flat-timing` |
| Die area | at most 5,000 um2 (slice), 6,200 (merge), 54,000 (top) | 4,743, 5,865 and 51,098 um2 | sign-off, `goals`; `make check-floorplan-*` |
| Top outline | 2:1 rectangle | 319.68 x 159.84 um | `make check-floorplan-top` |
| Starting utilization | 46% in both partitions | slice 46.1%, merge 46.1% (the outline frozen at release 1.1's) | `make check-floorplan-*` |
| Channels and edge clearance | 10 um | channels 9.99 to 10.13 um, clearance 9.95 to 10.18 um (49.8 um west, the corridor) | `make check-floorplan-top` |
| Pins per um of partition edge | about 12 on each layer | 11.5 at most (merge west, M4) | `make check-floorplan-*` |
| Triangles at setup on long strips | 1 per core cycle | 1.0000 | testbench `workload` |
| Latency, last vertex to setup | at most 10 cycles | 6 cycles | testbench `latency` |
| Port budgets and port skew | budgets of the specification | met at every level; flat: farthest port register 23.5 ps from the mean (limit 44.5 ps) | sign-off, `clocks`, `sdc`; `make check-flat-timing` |
| Static IR drop | 3% per rail: 1% in each partition, 2% at the top | slice 0.21%, merge 0.39%, top 0.78% VDD, 0.81% VSS | sign-off, `ir` |
| SLVT share | at most 32% of cells | slice 1.1%, merge 20.5%, top 1.7%, all 5.3% | `make check-levels` |
| Routing layers | partitions to M6, top to M7 | met | sign-off, `routing` |
| DRC and LVS | no class of error beyond a stock block's | every level clean | sign-off, `drc`, `lvs` |
| Scan | full scan, chains of at most 800 flops | 17,355 flops on 34 chains (spare flops included), longest 640 | `make check-scan` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | top 29 of 30 and 18 of 20; slice 28 of 30 and 19 of 20; merge 30 of 30 and 20 of 20 | sign-off, `mutants` |
| Coverage | 90% of lines and branches | 100% of lines and branches | sign-off, `coverage` |
| Power (TT, workload) | top at most 147.5 mW | slice 16.2 mW, merge 9.7 mW, top 76.5 mW (`eco_a` 76.5 mW in `eco-6`, `eco_b` 76.4 mW) | sign-off, `power`, `goals` |
| Size | about 113,000 placed cells (an estimate) | 71,011 placed cells: 69,737 of the function and 1,274 spare and tie cells (slice 11,872 + 234 each, merge 14,919 + 234, top 7,330 + 104), 17 SRAM macros | `make check-levels`; see the first synthesis record |
| ECO size | under 150 gates each; SRAMs, pins and clock tree frozen; at most 1% of a partition's cells moved | `eco_a` (`eco-6`): 27 cells added and 5 replaced (32 gates), 487 resized, 6 moved (0.04%); `eco_b`: no cell added, removed, resized or moved, 26 spares and 18 spare buffers wired in (44 gates), 76 nets rerouted | `make check-eco-size-eco_a`, `-eco_b` on the layout step's log, not yet run on these layouts; sign-off, `frozen` |
| ECO timing | as the base | `eco_a` (`eco-6`): merge +12.3 ps setup, +5.5 ps hold, top +19.0 ps, +8.9 ps; `eco_b`: slice +22.1 ps, +10.6 ps, top +22.8 ps, +8.9 ps | the revisions' sign-off runs, `slack` |
| ECO own scripts | every own script on each revision | all pass; flat timing func at SS: `eco_a` +14.0 ps (`eco-6`), `eco_b` +18.1 ps; hold at FF +5.5 ps in both | `make eco-checks-eco_a`, `-eco_b`; `make eco-flat-timing-*` |
| ECO equivalence and throughput | each revision equal to its changed RTL; 1 triangle per core cycle | both proved (`eco_a` in `eco-6`; in `release-1.2-rc3` its merge failed, see above); 1.0000 in both | `make equivalence-eco-eco_a`, `-eco_b`; sign-off, `equiv`; testbench `workload` on each revision's RTL |
| Spare cells | groups among the logic that late changes touch; each change of release 1.0 twice over within about 30 um | 49 groups, 1,274 spare cells (1.79% of the cells); every pool near each change passes | `make check-spares` |
| `eco_b` metal-only | no cell added, removed, resized or moved; only wires and vias | `base_layers` and every other `[frozen]` keep: 0 changes; M2 to M6 and V1 to V5 changed | sign-off, `frozen`; the revision's layout report |
| Hand-off constraints | read alone by a timer with the hand-off views | 42 readbacks (7 revision levels, 2 modes, SS, TT and FF) pass with no warning and no unconstrained endpoint, and none reads easier than sign-off's run at its mode and corner; `eco_a`'s files in that run come from its failed layout | `make handoff` |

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
| `make signoff` | the base as above, then both ECO revisions on its routed databases with their own sign-off runs, every own script on each revision, and the hand-off views (1 h 21 min on 15 cores for the candidate of release 1.2, 2 h 39 min for release 1.1) |
| `make release` | after `make signoff` in the same checkout: the sign-off command with `--release` on each of the seven configurations, each in `build/release/<configuration>/` |
| `make eco` | both ECO revisions on the base's routed databases: the testbench on their RTL, their layouts and views, and the equivalence of each changed partition with its revision's RTL |
| `make handoff` | the hand-off views of each revision and level (GDS, LEF, Liberty, netlist, SPEF, and an SDC for each mode and corner that stands alone, is read back by a fresh timer and is held to the sign-off run's figures) under `build/handoff/<revision>/<level>/`, after `make signoff` |
| `make checks` | the project's own checks on the routed base (floorplan, feed points, scan, reset, flat timing, SLVT shares, spare cells) |

The build needs the installed `signoff` command, which is the project's sign-off and the only judge of SIGNOFF PASS, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, Verilator, KLayout and the four tools named in [tools/README.rst](tools/README.rst), which also gives their versions and which step each one runs. `build/` holds every output and is never committed.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (the plan, floorplan and clocking), interface specification, integration notes, design review, ordering models |
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM simulation models in `rtl/models/` |
| `tb/`, `model/` | top-level testbench and the Python reference model |
| `formal/` | Murphi models of the ordering protocol |
| `constraints/` | SDC for every level, arranged by clock and interface, for the modes `func` and `shift` |
| `flow/` | the layout flow: a small Tcl library with setup, floorplan and clock files per level |
| `scripts/` | the project's own checks (floorplan, feed points, scan, reset, flat timing), the view comparison and the congestion map |
| `signoff/` | sign-off configurations of the base and of both ECO revisions and the locked limits (the pending list is empty and removed) |
| `eco/` | the two ECO revisions: RTL and testbench patches, the patch logic and its connections to the routed database |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
