# Huashan-SHP

Huashan-SHP is the ATM cell shaper of the line card's OC-48 upstream trunk, built as a hard block in
IHP SG13G2 at 115 MHz. It paces up to 1,024 VBR connections, each policed by a peak-rate and a
sustainable-rate GCRA in virtual-scheduling form, and every 16 cycles it sends the connection with the
earliest eligible time to the trunk framer over a credit-based link. Cell pointers arrive from the queue
manager on a valid/ready link, and traffic descriptors and connection state are reached over AXI4-Lite.
The block holds a ten-level pipelined heap (six levels in flops, four in SRAM) and twelve SRAMs.

![routed layout](runs/shaper-routed.png)

*Routed layout (runs/route-1.rst): state and descriptor SRAMs along the north edge, heap SRAMs along the
south edge, link SRAMs in the middle row at the east end.*

## Status

The RTL is frozen (see below). The base revision has been taken to a routed GDS and through whole
`signoff run`s. Run 1 failed four checks on points of the configuration that were then fixed
(runs/signoff-1.rst). Run 2, on the frozen RTL, ended in SIGNOFF PASS and recorded its figures
(runs/signoff-2.rst). Then `make signoff` on a clean checkout of `83d7295` rebuilt everything to GDS, passed
the project's own checks (scan shift through all eight chains, four-state reset, hold-buffer share, layout
targets) and ended in **SIGNOFF PASS** with all 30 applicable checks, so the base revision is signed off.
The ECO revision (60 ps hold uncertainty, 0.9 ns transition) has not been started, and of the hand-off views
only the GDS and the netlist are built, so the block is not yet ready for hand-off. Open items are in
`signoff/pending`.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner with 5% OCV | 115 MHz (8.695 ns), 0.26 ns setup uncertainty | setup slack +0.134 ns | sign-off run 2 (`65a5a26`) |
| hold, every mode and corner | 0.04 ns uncertainty | hold slack +0.012 ns (shift, fast) | sign-off run 2 |
| maximum transition | 1.5 ns | met (electrical check) | sign-off run 2 |
| static IR drop | 3% a rail | 0.10% (1.2 mV) at 21.8 mW | sign-off run 2, feeds on the TopMetal1 straps |
| hold buffers | under 8% of cell area | 1.50% | `make hold-share` on the layout of run 2 |
| DRC, LVS | no violation | 0 markers, clean | sign-off run 2 (extra rules off, as at a release) |
| departure decision interval | at most 16 cycles | 16.0 | `test=workload`, run 2 |
| heap insert interval | at most 16 cycles | 16.0 | `test=workload`, run 2 |
| backlogged connections | 1,024 | 1,024 | `test=workload`, run 2 |
| GCRA violations | 0 | 0 | `test=workload`, run 2 |
| cells at synthesis | about 30,000 | 29,860 (27,659 without buffers and ties) | synthesis of `65a5a26` |
| utilization at start | 53% | 53.1% at floorplan, 58.6% routed | layout flow, run 2 |
| outline | 4:1 | core 3437.28 x 858.06 um, die 3457.44 x 880.74 um | frozen outline |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.1%, 97.9%; 27 of 30, 17 of 20 | sign-off run 2 |

Timing rests on the kit's slow, typical and fast Liberty views of the SRAMs. The power figure comes from the
workload run without cell delays.

## RTL freeze

The RTL is frozen at commit `65a5a26`. Its synthesis gives 29,860 cells and 497,805 um2 of standard cells
next to 1,068,986 um2 of SRAM. The outline was fixed from the synthesis of the RTL just before (496,253 um2
of cells, 0.4% less): at 53% utilization and 4:1 the core is 3437.28 x 858.06 um (2.949 mm2) inside a die
of 3457.44 x 880.74 um (3.045 mm2), and `flow/settings.tcl` now holds it. From here on any RTL change needs
a reason from a report, a review or a failing test.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; top `shaper` |
| `tb/` | self-checking testbench and its reference model, and the harnesses of the netlist checks |
| `tests/cases/` | test inputs written here, such as the bad inputs of the project's own checks |
| `constraints/` | SDC: shared part, flow file, and the `func` and `shift` sign-off modes |
| `flow/` | layout stages from floorplan to GDS and their make rules |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, run records and pictures |

## Building and testing

The project needs the machine's EDA tools (see `tools/README.rst`), the IHP SG13G2 kit in `$PDK_ROOT`,
and the sign-off command `signoff`, which judges every check.

The test command is `make ci`. It runs the sign-off command's function checks (design, bench, mutants,
coverage), synthesis through placement with its own failure checks, equivalence of the placed netlist with
the RTL, the early sign-off run on the placed DEF, the layout check, and the checks of the flow on bad
inputs. `make signoff` builds the layout to GDS, runs the scan shift, four-state reset, hold-share and
layout checks, and the whole sign-off run (about 30 minutes on 8 threads). Other targets: `make synth`,
`make place`, `make layout`, `make equiv`, `make early`, `make checks`.

The block is flat, one level, so there is no flat timing across a hierarchy to run.

The testbench and the own checks run in the simulator named in `tools/README.rst`; the sign-off command runs
the bench in Verilator.
