# sovite-gsoa: geometry shader output assembler

The assembler takes the vertices that four shader clusters emit for geometry shader invocations, splits them into strips at cut markers, converts each strip into a triangle list that keeps its winding, and delivers the triangles to setup and stream-out in primitive order, tagged with their stream ID. It is built in ASAP7 for a core clock of 1.125 GHz (889 ps) as a top level, `gsoa`, with four ring slice partitions (`gsoa_slice`), one merge partition (`gsoa_merge`) and 17 SRAM macros.

![Top level after routing: slices 0 to 3 along the south edge, the merge over slices 2 and 3, the corridor logic in the west](runs/gsoa_final.png)

## Release 1.6

**Release 1.6 is commit `7ffab8e`** and the block is **signed off** at it, by the run `release-1.6`: `make signoff` on a clean checkout beside the locked limits, with an empty HOME (2026-12-25 22:11 to 23:29 UTC on 15 cores, with `--record`), then `make release` on each configuration (23:31 to 00:12 UTC). Every configuration gave **SIGNOFF PASS** in both, and every own script passed. [runs/release_1_6.rst](runs/release_1_6.rst) is the record, and [runs/signoff.csv](runs/signoff.csv) keeps this run's figures. Later commits change documents only.

| Revision | Level | Configuration | `make signoff` | `--release` | Setup (SS) | Hold (FF) | Power (TT) |
|---|---|---|---|---|---|---|---|
| base | slice | `gsoa_slice` | SIGNOFF PASS | SIGNOFF PASS | +30.6 ps | +9.2 ps | 16.2 mW |
| base | merge | `gsoa_merge` | SIGNOFF PASS | SIGNOFF PASS | +9.4 ps | +3.7 ps | 10.7 mW |
| base | top | `gsoa` | SIGNOFF PASS | SIGNOFF PASS | +33.8 ps | +9.0 ps | 77.5 mW |
| `eco_a` | merge | `gsoa_merge_eco_a` | SIGNOFF PASS | SIGNOFF PASS | +1.9 ps | +3.7 ps | 10.7 mW |
| `eco_a` | top | `gsoa_eco_a` | SIGNOFF PASS | SIGNOFF PASS | +5.5 ps | +9.0 ps | 77.5 mW |
| `eco_b` | slice | `gsoa_slice_eco_b` | SIGNOFF PASS | SIGNOFF PASS | +30.6 ps | +9.2 ps | 16.2 mW |
| `eco_b` | top | `gsoa_eco_b` | SIGNOFF PASS | SIGNOFF PASS | +33.8 ps | +9.0 ps | 77.4 mW |

Changed since release 1.5 (commit `a9b6933`, [runs/release_1_5.rst](runs/release_1_5.rst)):

- **The register bridge answers no request after a fabric reset with an older access's answer.** The core half's acknowledge is set as `hresetn` falls, also while `clk` is stopped, and held until the core half's reset has ended and it has seen the request low, and the fabric half raises no request while it sees it. Before, with `clk` stopped between the start of an access and its acknowledge, the first word access after the release was answered OKAY with the older access's answer and never executed. At the specified clocks no wait-state count changes. The fabric reset testbench stops `clk` at every edge of the handshake across a fabric reset.
- The top and both revisions' tops were made again. The slices, the merge and both revisions' partitions are unchanged, byte for byte. The top's last hold repair added 662 hold buffers where release 1.5's added 117, so the top has 8,353 cells against 7,783.

What stays open or rests on estimates, with its reason:

- Design review B1 (medium): in the layout flow's mode, the merge's slice bus inputs keep a hold minimum of 0 instead of sign-off's 25 ps, so the merge carries about 1,200 delay cells more than it needs. The fix changes the merge's layout and waits for its next one; sign-off's setup and hold pass with them.
- Design review P1 (medium): after two tokens retire in one cycle, the token registers stay one short until a cycle without a retire, and each marker met before it costs a cycle. The interface specification states it; two tokens a cycle into the registers would change the token path.
- The merge's setup margin is small: +9.4 ps in the base and +1.9 ps in `eco_a`, on paths from the slice bus pins into the input buffers. `eco_a`'s top keeps +5.5 ps at sign-off, on `setup_ready` from the top's pin to the merge's, and +2.01 ps in the flat timing across the hierarchy.
- The merge pipeline model runs three invocations of at most three triangles on two slices; the whole block's testbench cannot tell a slice without the trailing fold from the design (review P5), which the slice queue testbench and the merge's directed testbench cover.
- The fabric reset testbench and the torn-access case of the four-state reset check run on the RTL alone. The fabric reset testbench stops `clk` across a fabric reset, but every testbench runs at the specified clocks only, so the register bridge at the other clocks that the integration notes allow rests on reasoning and on the design review's own simulations (findings A1 and A2).
- The SRAM macros have only a typical timing view, and their power is their Liberty's plus 2 mW each, so every timing figure through a macro, the power and the IR drop are estimates.
- Sign-off's DRC runs the deck on a sample of each die's windows, and ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins.
- `eco_a` is held until the owners of stream-out approve its behaviour, and `eco_b` is meant for the next stepping.
- The block has 77,349 placed cells, spares included, against the plan's estimate of about 113,000.

No ECO script or patch fell out of use with this base.

## Release 1.5

**Release 1.5 is commit `a9b6933`**, cut by the run `release-1.5`: SIGNOFF PASS on all seven configurations with `--record` and with `--release`, and every own script passed. It gives the slice's trailing tag registers a defined value after reset, so that the project's own equivalence runs of the routed slice and of `eco_b` decide. Its record is [runs/release_1_5.rst](runs/release_1_5.rst).

## Release 1.4

**Release 1.4 is commit `6aad1e2`**, cut by the run `release-1.4`: SIGNOFF PASS on all seven configurations with `--record` and with `--release`, and every own script passed but the project's own equivalence run of `eco_b`, which ended INCONCLUSIVE and which release 1.5 closes. It folds a marker into the newest triangle of the slice's queue, so that a marker no longer costs the next invocation on its own slice a cycle, and carries the trailing marker on two new bus fields. Its record is [runs/release_1_4.rst](runs/release_1_4.rst).

## Release 1.3

**Release 1.3 is commit `4d7c460`**, cut by the run `release-1.3`: SIGNOFF PASS on all seven configurations with `--record` and with `--release` (eco_a after its except list was written again), every own script passed, and design review N1 left open, which release 1.4 closes. Its record is [runs/release_1_3.rst](runs/release_1_3.rst).

## Release 1.2

**Release 1.2 is commit `c5da5b8`**, cut by the run `release-1.2`: SIGNOFF PASS on all seven configurations with `--record` and with `--release`, with two own scripts missed (the merge's starting utilization at 48.3%, and `eco_a`'s flat timing at -2.61 ps), both closed in release 1.3. Its record is [runs/release_1_2.rst](runs/release_1_2.rst).

## Release 1.1

**Release 1.1 is commit `cdbbde6`**, cut by the run `release-1.1` (`make signoff` on a clean checkout, then `make release`): SIGNOFF PASS on all seven configurations in both, and every own script passed. It added spare cells to every level, made `eco_b` a metal-only revision and handed over constraint files that stand alone. It draws 164.2 mW at TT on the workload. Its record is [runs/release_1_1.rst](runs/release_1_1.rst), and it still builds as it did.

## Release 1.0

**Release 1.0 is commit `8667144`**, the release before 1.1, cut by the run `release-1.0` (`make signoff` on a clean checkout, then `make release`): SIGNOFF PASS on all seven configurations in both, and every own script passed. Its record is [runs/release_1_0.rst](runs/release_1_0.rst). It carries no spare cells, and its `eco_b` adds cells in every layer. It still builds as it did.

**RTL freeze** is declared at commit `9a1b554`. Since then the RTL has changed for releases 1.2 to 1.6 alone: the register file wrappers' clock gates and the scan enable's path to them, the AHB-Lite slave's data phase state and second plain reset register, the merge's input buffer (three times), the core half's own synchronizer on `hresetn`, the slice's triangle queue with the trailing fields of the partition bus, its trailing tag on free places, and the core half's acknowledge after a fabric reset, each held to the locked testbench, coverage, mutants and the equivalence flow.

Figures below come from the run `release-1.6` (`make signoff` on a clean checkout of commit `7ffab8e`), unless the row names another run, and [runs/signoff.csv](runs/signoff.csv) keeps them. The runs and their records are in [runs/](runs/index.rst); the outline and the work that closed it are in the [record of the outline](runs/outline.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup slack | 889 ps, 27 ps uncertainty, 5% OCV | slice +30.6 ps, merge +9.4 ps, top +33.8 ps | sign-off, `slack` |
| Hold at FF and SS | 8 ps uncertainty, 5% OCV | slice +9.2 ps, merge +3.7 ps, top +9.0 ps | sign-off, `slack` |
| Shift mode, 100 MHz | met | slice +6.34 ns setup, merge +6.26 ns, top +0.67 ns | sign-off, `slack` |
| Flat timing across the hierarchy | met at SS and FF, both modes | func: setup +30.42 ps, hold +13.97 ps at SS, +3.74 ps at FF; shift met | `make check-flat-timing` |
| Die area | at most 5,000 um2 (slice), 6,200 (merge), 54,000 (top) | 4,872.3, 6,146.3 and 52,839 um2 | sign-off, `goals`; `make check-floorplan-*` |
| Top outline | 2:1 rectangle | 325.08 x 162.54 um | `make check-floorplan-top` |
| Starting utilization | 46% in both partitions | slice 45.9%, merge 46.1% | `make check-floorplan-*` |
| Channels and edge clearance | 10 um | channels 10.04 to 10.19 um, clearance 9.88 to 10.18 um (52.0 um west, the corridor) | `make check-floorplan-top` |
| Pins per um of partition edge | about 12 on each layer | 11.5 at most (merge west, M4) | `make check-floorplan-*` |
| Triangles at setup on long strips | 1 per core cycle | 1.0000 | testbench `workload` |
| Latency, last vertex to setup | at most 10 cycles | 6 cycles | testbench `latency` |
| Port budgets and port skew | budgets of the specification | met at every level; flat: farthest port register 16.8 ps from the mean (limit 44.5 ps) | sign-off, `clocks`, `sdc`; `make check-flat-timing` |
| Static IR drop | 3% per rail: 1% in each partition, 2% at the top | slice 0.24%, merge 0.40%, top 0.83% | sign-off, `ir` |
| SLVT share | at most 32% of cells | slice 8.3%, merge 26.8%, top 0.9%, all 12.1% | `make check-levels` |
| Routing layers | partitions to M6, top to M7 | met | sign-off, `routing` |
| DRC and LVS | no class of error beyond a stock block's | every level clean | sign-off, `drc`, `lvs` |
| Scan | full scan, chains of at most 800 flops | 17,722 flops on 34 chains (spare flops included), longest 656 | `make check-scan` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | top 28 of 30 and 18 of 20; slice 27 of 30 and 19 of 20; merge 27 of 30 and 18 of 20 (every survivor that can change an output is caught by the merge's directed testbench) | sign-off, `mutants`; `make check-merge-input` |
| Coverage | 90% of lines and branches | 100% of lines and branches | sign-off, `coverage` |
| Power (TT, workload) | top at most 147.5 mW | slice 16.2 mW, merge 10.7 mW, top 77.5 mW (`eco_a` 77.5 mW, `eco_b` 77.4 mW) | sign-off, `power`, `goals` |
| Size | about 113,000 placed cells (an estimate) | 77,349 placed cells with spares (slice 12,458 each, merge 19,164, top 8,353), 17 SRAM macros | `make check-levels`; see the first synthesis record |
| ECO size | under 150 gates each; SRAMs, pins and clock tree frozen; at most 1% of a partition's cells moved | `eco_a`: 50 cells added and 13 replaced (63 gates), 24 of 19,164 moved (0.13%); `eco_b`: 26 patch cells on spares and 18 spare buffers (44 gates), no cell moved | `make eco`, `scripts/eco_size.py`; sign-off, `frozen` |
| ECO timing | as the base | `eco_a`: merge +1.9 ps setup, +3.7 ps hold, top +5.5 ps, +9.0 ps; `eco_b`: slice +30.6 ps, +9.2 ps, top +33.8 ps, +9.0 ps | the revisions' sign-off runs, `slack` |
| ECO own scripts | every own script on each revision | all pass; flat func setup at SS `eco_a` +2.01 ps, `eco_b` +31.13 ps, hold at FF +3.73 ps and +3.74 ps | `make eco-checks-eco_a`, `-eco_b`; `make eco-flat-timing-*` |
| ECO equivalence and throughput | each revision equal to its changed RTL; 1 triangle per core cycle | both proved; 1.0000 in both | `make equivalence-eco-eco_a`, `-eco_b`; sign-off, `equiv`; testbench `workload` on each revision's RTL |
| Spare cells | groups among the logic that late changes touch; each change of release 1.0 twice over within about 30 um | 49 groups, 1,274 spare cells (1.65% of the cells); every pool near each change passes | `make check-spares` |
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
| `make checks` | the project's own checks on the routed base (floorplan, feed points, scan, reset, flat timing, SLVT shares, spare cells, the merge's input buffer cases, the slice's triangle queue cases) |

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
