# sovite-gsoa: geometry shader output assembler

The assembler takes the vertices that four shader clusters emit for geometry shader invocations, splits them into strips at cut markers, converts each strip into a triangle list that keeps its winding, and delivers the triangles to setup and stream-out in primitive order, tagged with their stream ID. It is built in ASAP7 for a core clock of 1.125 GHz (889 ps) as a top level, `gsoa`, with four ring slice partitions (`gsoa_slice`), one merge partition (`gsoa_merge`) and 17 SRAM macros.

![Top level after routing: slices 0 to 3 along the south edge, the merge over slices 2 and 3, the corridor logic in the west](runs/gsoa_final.png)

## Since release 1.0

Main carries the work toward release 1.1, which is not cut yet. Release 1.0 below stays the signed-off release, and the targets table gives its figures.

- **Spare cells in every level.** The placement stage puts groups of 24 spare cells with their tie cells on the control registers of the units that late changes touch: nine groups in each slice, nine in the merge and four in the top's own rows, 1,300 spare cells in all (1.8% of the placed cells). The specification (section Spare cells) derives the mix and the count, the integration notes list the groups, and `make check-spares` holds every routed level to them. The base with spares was built again and judged in the project's checkout (run `spares-1`, commit `eecfa4b`, whose layouts later commits leave byte for byte the same): SIGNOFF PASS at the slice (+21.3 ps setup, +8.3 ps hold) and the merge (+5.0 ps, +5.4 ps); the top passed every check of the design (+17.4 ps, +9.5 ps, IR 1.75% VDD and 1.84% VSS) and failed only the comparisons with the recorded release 1.0 figures and with the partitions' runs, which a release run settles. Every own script passed on these layouts. [runs/spare_cells.rst](runs/spare_cells.rst) has the figures before and after and the pictures with the groups marked.
- **`eco_a` on the new base.** Its script runs unchanged in intent, with one fix: a gate that takes both readies now takes both early terms, which the new base's repair made necessary (the first run failed equivalence on 1,049 registers). `gsoa_merge_eco_a` gives SIGNOFF PASS (+5.4 ps, +5.4 ps; 13 cells added, 7 replaced, 121 resized, 4 moved), and its `[frozen]` except list is written from the layout log by `scripts/frozen_except.py` and checked with the revision's own checks.
- **`eco_b` as a metal-only change.** Its patch is mapped onto the slice's spare kinds and wired in by changing pins and redrawing only the touched nets; `[frozen]` now keeps `base_layers`, and reports no cell added, removed, resized or moved. The third of three forms closed timing: `gsoa_slice_eco_b` gives SIGNOFF PASS (+18.4 ps setup, +8.3 ps hold; 30 spares and 18 spare buffers bound, 84 nets rerouted on M2 to M6). [runs/eco_b_metal.rst](runs/eco_b_metal.rst) has the attempts.
- **Hand-off constraints that stand alone.** `make handoff` writes for each revision, level and mode an SDC from the final database, with the port budgets' reference pins resolved and each exception's reason above it, and reads each back in a fresh timer session with the hand-off netlist, SPEF and Liberty alone. On the release 1.0 databases all 28 readbacks passed, within 1.2 ps of the sign-off figures (integration notes, section Hand-off constraints).

## Release 1.0

**Release 1.0 is commit `8667144`.** `make signoff` ran whole on a clean checkout of that commit with an empty HOME (run `release-1.0`, 2026-12-21, 2 h 44 min on 15 cores). It built every level of the base from synthesis to GDS, made both ECO revisions by their scripts on the base's routed databases, ran the sign-off command on all seven configurations in both modes at every corner with `--record`, ran every one of the project's own scripts on the base and on each revision, and wrote the hand-off views of every revision. Every configuration gave **SIGNOFF PASS**, and every own script passed. Then `make release` ran the sign-off command with `--release` (the release bars, under which an open item fails) on each configuration in the same checkout, and each gave **SIGNOFF PASS** again. [runs/signoff.csv](runs/signoff.csv) is that run's record. The record of the release is [runs/release_1_0.rst](runs/release_1_0.rst).

| Revision | Level | Configuration | `make signoff` | `--release` | Setup (SS) | Hold |
|---|---|---|---|---|---|---|
| base | slice | `gsoa_slice` | SIGNOFF PASS | SIGNOFF PASS | +26.3 ps | +8.9 ps |
| base | merge | `gsoa_merge` | SIGNOFF PASS | SIGNOFF PASS | +12.1 ps | +7.0 ps |
| base | top | `gsoa` | SIGNOFF PASS | SIGNOFF PASS | +22.4 ps | +11.3 ps |
| `eco_a` | merge | `gsoa_merge_eco_a` | SIGNOFF PASS | SIGNOFF PASS | +11.9 ps | +7.0 ps |
| `eco_a` | top | `gsoa_eco_a` | SIGNOFF PASS | SIGNOFF PASS | +16.3 ps | +11.3 ps |
| `eco_b` | slice | `gsoa_slice_eco_b` | SIGNOFF PASS | SIGNOFF PASS | +26.3 ps | +8.8 ps |
| `eco_b` | top | `gsoa_eco_b` | SIGNOFF PASS | SIGNOFF PASS | +22.4 ps | +11.3 ps |

Closed in release 1.0: every target of the specification in the table below, for the base and for both revisions; both revisions proved equivalent to their RTL; the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) of every revision and level. Nothing is on a pending list.

What stays open or rests on estimates, with its reason:

- The SRAM macros have only a typical timing view, and their power is taken as 2 mW each, so every timing figure on a path through a macro, the power and the IR drop are estimates (the sign-off command says so in its notes).
- Sign-off's DRC runs the deck on a sample of each die's windows (the top: 103 of 512; the slice 36 of 54; the merge 36 of 65). A second sample (`--seed 2`, `--only drc`) was drawn on the base's three levels and on `gsoa_merge_eco_a`, and passed; it shares part of its windows with the first, so the windows that neither sample ran are unchecked. ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins and extracts no device.
- The lock check reads "not applicable" in a clean checkout, which has no locked copy beside it; in the project's own checkout `signoff lock` passes (3 of 3 locked files equal).
- `eco_a` is held until the owners of stream-out approve its behaviour, and `eco_b` is meant for the next stepping (integration notes, section Revisions).
- The testbench's known weaknesses (synchronizer windows, the core edge of a bridge access, accesses without an exact wait-state count, high counter bits) and the mutants that no run catches, with their reasons, are listed in the test plan.
- The block has 68,896 placed cells against the plan's estimate of about 113,000.

**RTL freeze** is declared at commit `9a1b554`; the RTL has not changed since.

Figures below come from the run `release-1.0` (`make signoff` on a clean checkout of commit `8667144`), recorded in [runs/signoff.csv](runs/signoff.csv), unless the row names another run. The runs and their records are in [runs/](runs/index.rst); the outline and the work that closed it are in the [record of the outline](runs/outline.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup slack | 889 ps, 27 ps uncertainty, 5% OCV | slice +26.3 ps, merge +12.1 ps, top +22.4 ps | sign-off, `slack` |
| Hold at FF and SS | 8 ps uncertainty, 5% OCV | slice +8.9 ps, merge +7.0 ps, top +11.3 ps | sign-off, `slack` |
| Shift mode, 100 MHz | met | slice +6.26 ns setup, merge +6.30 ns, top +0.63 ns | sign-off, `slack` |
| Flat timing across the hierarchy | met at SS and FF, both modes | func: setup +20.2 ps, hold +19.7 ps at SS, +7.0 ps at FF; shift met | `make check-flat-timing` |
| Die area | at most 5,000 um2 (slice), 6,200 (merge), 54,000 (top) | 4,743, 5,865 and 51,098 um2 | sign-off, `goals`; `make check-floorplan-*` |
| Top outline | 2:1 rectangle | 319.68 x 159.84 um | `make check-floorplan-top` |
| Starting utilization | 46% in both partitions | slice 46.0%, merge 46.0% | `make check-floorplan-*` |
| Channels and edge clearance | 10 um | channels 9.99 to 10.13 um, clearance 9.95 to 10.18 um (49.8 um west, the corridor) | `make check-floorplan-top` |
| Pins per um of partition edge | about 12 on each layer | 11.5 at most (merge west, M4) | `make check-floorplan-*` |
| Triangles at setup on long strips | 1 per core cycle | 1.0000 | testbench `workload` |
| Latency, last vertex to setup | at most 10 cycles | 6 cycles | testbench `latency` |
| Port budgets and port skew | budgets of the specification | met at every level; flat: farthest port register 22.7 ps from the mean (limit 44.5 ps) | sign-off, `clocks`, `sdc`; `make check-flat-timing` |
| Static IR drop | 3% per rail: 1% in each partition, 2% at the top | slice 0.77%, merge 0.61%, top 1.76% VDD, 1.84% VSS | sign-off, `ir` |
| SLVT share | at most 32% of cells | slice 1.3%, merge 20.8%, top 1.5%, all 5.6% | `make check-levels` |
| Routing layers | partitions to M6, top to M7 | met | sign-off, `routing` |
| DRC and LVS | no class of error beyond a stock block's | every level clean | sign-off, `drc`, `lvs` |
| Scan | full scan, chains of at most 800 flops | 17,301 flops on 34 chains, longest 639 | `make check-scan` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | top 29 of 30 and 18 of 20; slice 29 of 30 and 19 of 20; merge 30 of 30 and 20 of 20 | sign-off, `mutants` |
| Coverage | 90% of lines and branches | 100% of lines and branches | sign-off, `coverage` |
| Power (TT) | reported | slice 36.6 mW, merge 15.6 mW, top 164.0 mW | sign-off, `power` |
| Size | about 113,000 placed cells (an estimate) | 68,896 placed cells, 17 SRAM macros | `make check-levels`; see the first synthesis record |
| ECO size | under 150 gates each; SRAMs, pins and clock tree frozen; at most 1% of a partition's cells moved | `eco_a`: 25 cells added, 8 replaced, 104 resized, 4 moved (0.03%); `eco_b`: 20 added, 5 resized, none moved | the revisions' layout step; sign-off, `frozen` |
| ECO timing | as the base | `eco_a`: merge +11.9 ps setup, +7.0 ps hold, top +16.3 ps, +11.3 ps; `eco_b`: slice +26.3 ps, +8.8 ps, top +22.4 ps, +11.3 ps | the revisions' sign-off runs, `slack` |
| ECO own scripts | every own script on each revision | all pass; flat timing func at SS: `eco_a` +14.2 ps, `eco_b` +19.7 ps; hold at FF +7.0 ps in both | `make eco-checks-eco_a`, `-eco_b`; `make eco-flat-timing-*` |
| ECO equivalence and throughput | each revision equal to its changed RTL; 1 triangle per core cycle | both proved; 1.0000 in both | `make equivalence-eco-eco_a`, `-eco_b`; sign-off, `equiv`; testbench `workload` on each revision's RTL |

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
| `make signoff` | the base as above, then both ECO revisions on its routed databases with their own sign-off runs, every own script on each revision, and the hand-off views (2 h 44 min on 15 cores for release 1.0) |
| `make release` | after `make signoff` in the same checkout: the sign-off command with `--release` on each of the seven configurations, each in `build/release/<configuration>/` |
| `make eco` | both ECO revisions on the base's routed databases: the testbench on their RTL, their layouts and views, and the equivalence of each changed partition with its revision's RTL |
| `make handoff` | the hand-off views of each revision and level (GDS, LEF, Liberty, netlist, SPEF, and an SDC for each mode that stands alone and is read back by a fresh timer) under `build/handoff/<revision>/<level>/`, after `make signoff` |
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
