# sovite-gsoa: geometry shader output assembler

The assembler takes the vertices that four shader clusters emit for geometry shader invocations, splits them into strips at cut markers, converts each strip into a triangle list that keeps its winding, and delivers the triangles to setup and stream-out in primitive order, tagged with their stream ID. It is built in ASAP7 for a core clock of 1.125 GHz (889 ps) as a top level, `gsoa`, with four ring slice partitions (`gsoa_slice`), one merge partition (`gsoa_merge`) and 17 SRAM macros.

![Top level after routing: slices 0 to 3 along the south edge, the merge over slices 2 and 3, the corridor logic in the west](runs/gsoa_final.png)

## Release 1.1

**Release 1.1 is commit `cdbbde6`** and the signed-off release. It was cut by the run `release-1.1`: `make signoff` on a clean checkout of that commit beside the locked limits, with an empty HOME (2026-12-21 23:46 to 2026-12-22 02:25 UTC, 2 h 39 min on 15 cores, with `--record`). The run built every level of the base with its spare cells from synthesis to GDS, made `eco_a` by its script and `eco_b` as a metal-only change on the base's routed databases, ran the sign-off command on all seven configurations in both modes at every corner, ran every one of the project's own scripts on the base and on each revision, and wrote the hand-off views of every revision, whose 14 constraint files were each read back alone at SS and FF. Every configuration gave **SIGNOFF PASS**, every own script passed and all 28 readbacks passed; `make release` (`--release`) then gave **SIGNOFF PASS** on each of the seven configurations in the same checkout. [runs/signoff.csv](runs/signoff.csv) is the record that the run wrote, and [runs/release_1_1.rst](runs/release_1_1.rst) its record, with excerpts of the sign-off reports. Every figure and all seven GDS equal those of the candidate run `release-1.1-rc1` on `4ae21c1` ([runs/release_1_1_rc1.rst](runs/release_1_1_rc1.rst)), whose hand-off step had failed on the order of two make variables (fixed in `3d600a9`).

| Revision | Level | Configuration | `make signoff` | `--release` | Setup (SS) | Hold |
|---|---|---|---|---|---|---|
| base | slice | `gsoa_slice` | SIGNOFF PASS | SIGNOFF PASS | +21.3 ps | +8.3 ps |
| base | merge | `gsoa_merge` | SIGNOFF PASS | SIGNOFF PASS | +5.0 ps | +5.4 ps |
| base | top | `gsoa` | SIGNOFF PASS | SIGNOFF PASS | +17.4 ps | +9.5 ps |
| `eco_a` | merge | `gsoa_merge_eco_a` | SIGNOFF PASS | SIGNOFF PASS | +5.4 ps | +5.4 ps |
| `eco_a` | top | `gsoa_eco_a` | SIGNOFF PASS | SIGNOFF PASS | +9.1 ps | +9.5 ps |
| `eco_b` | slice | `gsoa_slice_eco_b` | SIGNOFF PASS | SIGNOFF PASS | +18.4 ps | +8.3 ps |
| `eco_b` | top | `gsoa_eco_b` | SIGNOFF PASS | SIGNOFF PASS | +17.4 ps | +9.5 ps |

Changed since release 1.0 (commit `8667144`, [runs/release_1_0.rst](runs/release_1_0.rst)):

- **Spare cells in every level.** The placement stage puts groups of 24 spare cells, with a high and a low tie cell each, on the control registers of the units that late changes touch: nine groups in each slice (intake and admission, converter, queue control), nine in the merge (output stage, selector, input buffers) and four in the top's own rows (register block, core reset logic). That is 1,274 spare cells with their ties, 1.78% of the 71,604 placed cells (slice 1.96%, merge 1.54%, top 1.18%). The pool holds each change of release 1.0 twice over within 30 um of its logic. The specification (section Spare cells) derives the mix and the count, the integration notes give the groups, `make check-spares` holds every routed level to them, and [runs/spare_cells.rst](runs/spare_cells.rst) compares the base before and after, with pictures of the groups.
- **`eco_b` is a metal-only revision.** Its patch is mapped onto the slice's spare kinds, bound to 30 spares and 18 spare buffers near the intake, and wired in by changing pins and redrawing only the 84 touched nets on M2 to M6. Its `[frozen]` table keeps `base_layers`, and the check reports no cell added, removed, resized or moved. The third of three forms closed timing ([runs/eco_b_metal.rst](runs/eco_b_metal.rst)).
- **`eco_a` on the new base** by its all-layer script, which now gives a gate that takes both readies both early terms; its `[frozen]` except list is written from its layout log and checked.
- **Hand-off constraints that stand alone.** For each revision, level and mode, an SDC written from the final database, with the port budgets' reference pins resolved and each exception's reason above it, read back by OpenSTA with the hand-off netlist, SPEF and Liberty alone (integration notes, section Hand-off constraints).

The cost of the spares in the base: the merge's setup slack fell from +12.1 to +5.0 ps, because its worst path (a slice bus input timed from the register nearest the mean clock arrival) carries the skew of a tree that moved when the spares took their sites; the top's tree balanced 35 ps later and its emit inputs took 1,470 more hold delay cells. Every target is still met.

What stays open or rests on estimates, with its reason:

- Release 1.2 (workload power at TT at most 147.5 mW, the specification's power goal, at the same function, clock, outline and pins) is open. Release 1.1 draws 164.2 mW; its breakdown ([runs/power_1_1.rst](runs/power_1_1.rst), run `power-1.1` of commit `5e80d50`) shows that the 17 register files draw 139.3 mW, because their clock pins ran every cycle. The register files are now clocked through gates enabled by their read and write enables ([runs/macro_clock_gates.rst](runs/macro_clock_gates.rst)). In run `gates-1` (`make signoff-base` of that change) the top draws 76.6 mW and every level passes every sign-off check but the record of release 1.1's figures, but the revisions have not been rebuilt on it and no whole `make signoff` has run, so release 1.1 stays the signed-off release.
- The SRAM macros have only a typical timing view, and their power is their Liberty's plus 2 mW each, so every timing figure on a path through a macro, the power and the IR drop are estimates (the sign-off command says so in its notes).
- Sign-off's DRC runs the deck on a sample of each die's windows (the top: 103 of 512; the slice 36 of 54; the merge 36 of 65), so the windows outside the sample are unchecked. Two more draws on each level of the base and one on each revision's changed partition (`--seed`, after the release runs) found no violation either, but the command does not name the windows it draws, so their joint coverage is not known ([runs/release_1_1.rst](runs/release_1_1.rst), section Other draws of the DRC sample). ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins and extracts no device.
- `eco_a` is held until the owners of stream-out approve its behaviour, and `eco_b` is meant for the next stepping (integration notes, section Revisions).
- The metal-only `eco_b` rests on the base's gate where the ring room meets the start's other terms; a base synthesized again may need its connection file changed. Its patch constraint was chosen from a few values on this base.
- The hand-off constraint files were read back by one timer, at SS and FF. Where sign-off chose another reference pin at a corner their figures differ from sign-off's by up to 2.7 ps, and at some port paths they read better than sign-off (the slice's setup at SS by 2.65 ps), so a reader should keep that margin.
- The testbench's known weaknesses (synchronizer windows, the core edge of a bridge access, accesses without an exact wait-state count, high counter bits) and the mutants that no run catches, with their reasons, are listed in the test plan.
- The block has 71,604 placed cells, spares included, against the plan's estimate of about 113,000.

## Release 1.0

**Release 1.0 is commit `8667144`**, the release before 1.1, cut by the run `release-1.0` (`make signoff` on a clean checkout, then `make release`): SIGNOFF PASS on all seven configurations in both, and every own script passed. Its record is [runs/release_1_0.rst](runs/release_1_0.rst). It carries no spare cells, and its `eco_b` adds cells in every layer. It still builds as it did.

**RTL freeze** is declared at commit `9a1b554`; the RTL has not changed since.

Figures below come from the run `release-1.1` (`make signoff` on a clean checkout of commit `cdbbde6`, release 1.1; later commits change no input of a layout, a check or a sign-off run), recorded in [runs/signoff.csv](runs/signoff.csv), unless the row names another run. The runs and their records are in [runs/](runs/index.rst); the outline and the work that closed it are in the [record of the outline](runs/outline.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup slack | 889 ps, 27 ps uncertainty, 5% OCV | slice +21.3 ps, merge +5.0 ps, top +17.4 ps | sign-off, `slack` |
| Hold at FF and SS | 8 ps uncertainty, 5% OCV | slice +8.3 ps, merge +5.4 ps, top +9.5 ps | sign-off, `slack` |
| Shift mode, 100 MHz | met | slice +6.37 ns setup, merge +6.28 ns, top +0.63 ns | sign-off, `slack` |
| Flat timing across the hierarchy | met at SS and FF, both modes | func: setup +12.4 ps, hold +19.2 ps at SS, +5.4 ps at FF; shift met | `make check-flat-timing` |
| Die area | at most 5,000 um2 (slice), 6,200 (merge), 54,000 (top) | 4,743, 5,865 and 51,098 um2 | sign-off, `goals`; `make check-floorplan-*` |
| Top outline | 2:1 rectangle | 319.68 x 159.84 um | `make check-floorplan-top` |
| Starting utilization | 46% in both partitions | slice 46.0%, merge 46.0% | `make check-floorplan-*` |
| Channels and edge clearance | 10 um | channels 9.99 to 10.13 um, clearance 9.95 to 10.18 um (49.8 um west, the corridor) | `make check-floorplan-top` |
| Pins per um of partition edge | about 12 on each layer | 11.5 at most (merge west, M4) | `make check-floorplan-*` |
| Triangles at setup on long strips | 1 per core cycle | 1.0000 | testbench `workload` |
| Latency, last vertex to setup | at most 10 cycles | 6 cycles | testbench `latency` |
| Port budgets and port skew | budgets of the specification | met at every level; flat: farthest port register 18.2 ps from the mean (limit 44.5 ps) | sign-off, `clocks`, `sdc`; `make check-flat-timing` |
| Static IR drop | 3% per rail: 1% in each partition, 2% at the top | slice 0.77%, merge 0.63%, top 1.76% VDD, 1.84% VSS | sign-off, `ir` |
| SLVT share | at most 32% of cells | slice 1.3%, merge 21.5%, top 2.1%, all 5.7% | `make check-levels` |
| Routing layers | partitions to M6, top to M7 | met | sign-off, `routing` |
| DRC and LVS | no class of error beyond a stock block's | every level clean | sign-off, `drc`, `lvs` |
| Scan | full scan, chains of at most 800 flops | 17,350 flops on 34 chains (spare flops included), longest 640 | `make check-scan` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | top 29 of 30 and 18 of 20; slice 29 of 30 and 19 of 20; merge 30 of 30 and 20 of 20 | sign-off, `mutants` |
| Coverage | 90% of lines and branches | 100% of lines and branches | sign-off, `coverage` |
| Power (TT) | reported | slice 36.6 mW, merge 15.7 mW, top 164.2 mW | sign-off, `power` |
| Size | about 113,000 placed cells (an estimate) | 71,604 placed cells: 70,330 of the function and 1,274 spare and tie cells (slice 11,677 + 234 each, merge 14,918 + 234, top 8,704 + 104), 17 SRAM macros | `make check-levels`; see the first synthesis record |
| ECO size | under 150 gates each; SRAMs, pins and clock tree frozen; at most 1% of a partition's cells moved | `eco_a`: 13 cells added, 7 replaced, 121 resized, 4 moved (0.02%); `eco_b`: no cell added, removed, resized or moved, 30 spares and 18 spare buffers wired in, 84 nets rerouted | the revisions' layout step; sign-off, `frozen` |
| ECO timing | as the base | `eco_a`: merge +5.4 ps setup, +5.4 ps hold, top +9.1 ps, +9.5 ps; `eco_b`: slice +18.4 ps, +8.3 ps, top +17.4 ps, +9.5 ps | the revisions' sign-off runs, `slack` |
| ECO own scripts | every own script on each revision | all pass; flat timing func at SS: `eco_a` +3.9 ps, `eco_b` +6.7 ps; hold at FF +5.4 ps in both | `make eco-checks-eco_a`, `-eco_b`; `make eco-flat-timing-*` |
| ECO equivalence and throughput | each revision equal to its changed RTL; 1 triangle per core cycle | both proved; 1.0000 in both | `make equivalence-eco-eco_a`, `-eco_b`; sign-off, `equiv`; testbench `workload` on each revision's RTL |
| Spare cells | groups among the logic that late changes touch; each change of release 1.0 twice over within about 30 um | 49 groups, 1,274 spare cells (1.78% of the cells); every pool near each change passes | `make check-spares` |
| `eco_b` metal-only | no cell added, removed, resized or moved; only wires and vias | `base_layers` and every other `[frozen]` keep: 0 changes; M2 to M6 and V1 to V5 changed | sign-off, `frozen`; the revision's layout report |
| Hand-off constraints | read alone by a timer with the hand-off views | 28 readbacks (7 revision levels, 2 modes, SS and FF) pass with no warning and no unconstrained endpoint; within 2.7 ps of sign-off | `make handoff` |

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
| `make signoff` | the base as above, then both ECO revisions on its routed databases with their own sign-off runs, every own script on each revision, and the hand-off views (2 h 39 min on 15 cores for release 1.1) |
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
