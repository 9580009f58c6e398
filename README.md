# sovite-gsoa: geometry shader output assembler

The assembler takes the vertices that four shader clusters emit for geometry shader invocations, splits them into strips at cut markers, converts each strip into a triangle list that keeps its winding, and delivers the triangles to setup and stream-out in primitive order, tagged with their stream ID. It is built in ASAP7 for a core clock of 1.125 GHz (889 ps) as a top level, `gsoa`, with four ring slice partitions (`gsoa_slice`), one merge partition (`gsoa_merge`) and 17 SRAM macros.

![Top level after routing, with the four slices along the south edge and the merge over slices 2 and 3](runs/gsoa_final.png)

## Status

The RTL, the testbench, the ordering models, the constraints and the layout flow are complete for the base revision. `make signoff` has run whole on a clean checkout of commit `6f189d9`: it rebuilt every level of the base to GDS and ran the sign-off command on each, in both modes at every corner, and then the project's own checks. Both ECO revisions (`eco_a` on the merge, `eco_b` on the slice) are made by scripts on the base's routed databases, and each changed partition and each revision's top has been through the whole sign-off command.

| Revision | Level | Sign-off verdict | Open items |
|---|---|---|---|
| base | `gsoa_slice` | SIGNOFF PASS | none |
| base | `gsoa_merge` | SIGNOFF PASS | none |
| base | `gsoa` | SIGNOFF PASS | flat timing (own script): setup -0.24 ps in `func` at SS |
| `eco_a` | `gsoa_merge` | SIGNOFF PASS | none |
| `eco_a` | `gsoa` | SIGNOFF PASS | flat timing (own script): setup -9.33 ps in `func` at SS |
| `eco_b` | `gsoa_slice` | SIGNOFF PASS | none |
| `eco_b` | `gsoa` | SIGNOFF PASS | flat timing (own script): setup -1.15 ps in `func` at SS |

The block is **not signed off yet**, because one of the project's own scripts fails: flat timing across the hierarchy misses setup in `func` at SS by 0.24 ps in the base and 1.15 ps in `eco_b`, on one path from `setup_ready` into the merge's `so_valid` register, and by 9.33 ps in `eco_a`, from `setup_ready` through the patch's retire gate into the merge's token registers. The sign-off command times these paths through the merge's Liberty view with 6 to 18 ps to spare. The misses stand in [signoff/pending](signoff/pending). The other own checks (scan shift through every chain, unknowns after reset, hold and the shift mode across the hierarchy, threshold shares, floorplan targets) pass on the base; on the revisions only flat timing was run. Each changed partition's final netlist is proved equivalent to its revision's RTL.

**RTL freeze** is declared at commit `9a1b554`. Later RTL changes need a reason from a report, a review or a failing test, and CI holds coverage to 90% of lines and branches from here on.

Figures below come from the run of `make signoff` on a clean checkout of commit `6f189d9` (RTL of commit `9a1b554`; its layouts are byte for byte those of commit `797ecbd`) and its sign-off runs, recorded in [runs/signoff.csv](runs/signoff.csv). The revisions' figures come from their sign-off runs on the layouts of commit `78f7609`, recorded in the same file and in the ECO record. The runs and their records are in [runs/](runs/index.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup slack | 889 ps, 27 ps uncertainty, 5% OCV | slice +5.4 ps, merge +14.5 ps, top +18.4 ps | sign-off, `slack` |
| Hold at FF and SS | 8 ps uncertainty, 5% OCV | slice +8.6 ps, merge +5.6 ps, top +8.1 ps | sign-off, `slack` |
| Shift mode, 100 MHz | met | slice +6.31 ns setup, merge +6.30 ns, top +0.57 ns | sign-off, `slack` |
| Triangles at setup on long strips | 1 per core cycle | 1.0000 | testbench `workload` |
| Latency, last vertex to setup | at most 10 cycles | 6 cycles | testbench `latency` |
| Port budgets and port skew | budgets of the specification | met at every level | sign-off, `clocks`, `sdc` |
| Flat timing across the hierarchy | met at SS and FF, both modes | setup **-0.24 ps** (missed) and hold +24.6 ps at SS, hold +6.0 ps at FF (func); shift met | `make check-flat-timing` |
| Static IR drop | 3% per rail: 1% in each partition, 2% at the top | slice 0.77%, merge 0.46%, top 1.20% VDD, 1.46% VSS | sign-off, `ir` |
| SLVT share | at most 32% of cells | slice 8.0%, merge 15.1%, top 9.5%, all 9.7% | `make check-levels` |
| Starting utilization | 46% in both partitions | slice 46.0%, merge 45.9% | `make check-floorplan-*` |
| Channels between partitions | at most 12 um | 9.9 to 10.2 um | `make check-floorplan-top` |
| Top outline | 2:1 rectangle | 393.12 x 196.56 um | `make check-floorplan-top` |
| Pins per um of partition edge | about 12 at most | 9.6 (merge west, M4) | `make check-floorplan-*` |
| Routing layers | partitions to M6, top to M7 | met | sign-off, `routing` |
| DRC and LVS | no class of error beyond a stock block's | slice and merge clean, top clean | sign-off, `drc`, `lvs` |
| Scan | full scan, chains of at most 800 flops | 17,301 flops on 34 chains, longest 639 | `make check-scan` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 18 of 20 | sign-off, `mutants` on the top |
| Coverage | 90% of lines and branches | 100% of 417 lines and 228 branches | sign-off, `coverage` |
| Size | about 113,000 placed cells (an estimate) | 69,532 placed cells, 17 SRAM macros | `make check-levels`; see the first synthesis record |
| ECO size | under 150 gates each; SRAMs, pins and clock tree frozen; at most 1% of a partition's cells moved | `eco_a`: 15 cells added, 6 replaced in place, 29 resized, 5 moved (0.03%); `eco_b`: 20 added, none moved | sign-off, `frozen` |
| ECO equivalence | each revision proved equal to its changed RTL | both proved (changed partitions' final netlists) | `make equivalence-eco-eco_a`, `-eco_b`; sign-off, `equiv` |
| Triangles at setup in the revisions | 1 per core cycle | 1.0000 in both | testbench `workload` on each revision's RTL |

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
| `make signoff` | every level of the base and of both ECO revisions from a clean checkout to GDS, then the sign-off command and the project's own checks (the base alone ran whole on a clean checkout of `6f189d9` in about 85 minutes on 15 cores; with the revisions it has not yet run whole) |
| `make eco` | both ECO revisions on the base's routed databases: the testbench on their RTL, their layouts and views, and the equivalence of each changed partition with its revision's RTL |
| `make handoff` | the hand-off views of each revision and level (GDS, LEF, Liberty, netlist, SPEF, SDC) under `build/handoff/<revision>/<level>/`, after `make signoff` |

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
| `scripts/` | the project's own checks (floorplan, scan, reset, flat timing) |
| `signoff/` | sign-off configurations of the base and of both ECO revisions, the locked limits and the pending list |
| `eco/` | the two ECO revisions: RTL and testbench patches, the patch logic and its connections to the routed database |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
