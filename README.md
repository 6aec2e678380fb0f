# Huashan-SHP

Huashan-SHP is the ATM cell shaper of the line card's OC-48 upstream trunk, built as a hard block in
IHP SG13G2 at 115 MHz. It paces up to 1,024 VBR connections, each policed by a peak-rate and a
sustainable-rate GCRA in virtual-scheduling form, and every 16 cycles it sends the connection with the
earliest eligible time to the trunk framer over a credit-based link. Cell pointers arrive from the queue
manager on a valid/ready link, and traffic descriptors and connection state are reached over AXI4-Lite.
The block holds a ten-level pipelined heap (six levels in flops, four in SRAM) and twelve SRAMs.

![routed layout](runs/shaper-routed.png)

*Routed layout of sign-off run 4 (runs/signoff-4.rst): state and descriptor SRAMs along the north edge, heap
SRAMs along the south edge, link SRAMs in the middle row at the east end.*

## Status

The base revision was signed off on the first frozen RTL (runs/signoff-2.rst). A second review of the plan
then showed three faults that the RTL had to fix: a core reset alone could stop the trunk for want of credits,
an asynchronous reset assertion could disturb SRAM pins and the other clock domain, and a descriptor write
could let a cell leave early under the old tolerance. The revised RTL adds the output `dep_credit_ready`,
synchronizes both reset edges and resets every register synchronously, and checks each departing
connection's eligible time against the descriptor in force (*Huashan-SHP design review*, cases 14 to 20).
Its synthesis is 13% larger, so the outline was fixed again at 53% utilization. Sign-off run 4 on the revised
RTL ended in **SIGNOFF PASS** with 29 checks and recorded its figures. Then `make signoff` on a clean checkout
of `811039f` rebuilt the layout and the hand-off views, passed the project's own checks (scan shift through
all eight chains, four-state reset, hold-buffer share, reset pins, layout targets) and ended in **SIGNOFF
PASS** with all 30 applicable checks including record (28 minutes), so the revised base revision is signed
off.

The ECO revision (60 ps hold uncertainty, 0.9 ns transition) is the stage `make eco` on that routed database.
It touched 24 of 47,737 instances and ended in **SIGNOFF PASS** under its own configuration
(`signoff/shaper_eco.toml`, with the frozen check against the base layout); its report of hold slack, worst
transition, WNS and hold-buffer area before and after is runs/eco-1.rst. `make signoff` on a clean checkout of
`cd47dd7` rebuilt both revisions and ended in SIGNOFF PASS for each (30 checks for the base, 31 for the ECO
including record and frozen), with every own check passing, in 50 minutes. Open items are in
`signoff/pending`.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner with 5% OCV | 115 MHz (8.695 ns), 0.26 ns setup uncertainty | setup slack +0.221 ns | sign-off run 4 |
| hold, every mode and corner | 0.04 ns uncertainty | hold slack +0.145 ns (fast) | sign-off run 4 |
| hold, ECO revision | 0.06 ns uncertainty | hold slack +0.111 ns (fast) | ECO sign-off (runs/eco-1.rst) |
| maximum transition | 1.5 ns | met (electrical check) | sign-off run 4 |
| maximum transition, ECO revision | 0.9 ns | 0.849 ns worst | ECO sign-off |
| ECO instances touched | at most 5% | 0.05% (24 of 47,737) | ECO stage |
| static IR drop | 3% a rail | 0.11% (1.3 mV) at 21.9 mW | sign-off run 4, feeds on the TopMetal1 straps |
| hold buffers | under 8% of cell area | 1.33% | `make hold-share` on the layout of run 4 |
| DRC, LVS | no violation | 0 markers, clean | sign-off run 4 (extra rules off, as at a release) |
| departure decision interval | at most 16 cycles | 16.0 | `test=workload`, run 4 |
| heap insert interval | at most 16 cycles | 16.0 | `test=workload`, run 4 |
| backlogged connections | 1,024 | 1,024 | `test=workload`, run 4 |
| GCRA violations | 0 | 0 | `test=workload`, run 4 |
| cells at synthesis | about 30,000 | 33,639 (31,436 without buffers and ties) | synthesis of the revised RTL |
| utilization at start | 53% | 53.0% at floorplan, 59.5% routed | layout flow, run 4 |
| outline | 4:1 | core 3477.12 x 869.40 um, die 3497.28 x 892.08 um | outline fixed again for the revised RTL |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.1%, 97.4%; 30 of 30, 15 of 20 | sign-off run 4 |

Timing rests on the kit's slow, typical and fast Liberty views of the SRAMs. The power figure comes from the
workload run without cell delays. The cell count is 12% over the statement's "about 30,000", because of the
synchronous reset logic; the planned size in the locked limits is met (see `signoff/pending`).

## RTL freeze

The RTL was first frozen at commit `65a5a26` (29,860 cells, core 3437.28 x 858.06 um). The fixes of the second
plan review changed it after that freeze, with the reasons in *Huashan-SHP design review*, and the revised
RTL is frozen at commit `454e30e`; no later commit changes `rtl/`. Its synthesis
gives 33,639 cells and 532,470 um2 of standard cells next to 1,068,986 um2 of SRAM. At 53% utilization and
4:1 the core is 3477.12 x 869.40 um (3.023 mm2) inside a die of 3497.28 x 892.08 um (3.120 mm2), and
`flow/settings.tcl` holds it. Any further RTL change needs a reason from a report, a review or a failing test.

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
the RTL, the early sign-off run on the placed DEF, the layout and reset-pin checks, and the checks of the
flow on bad inputs. `make signoff` builds the layout to GDS and the hand-off views, runs the scan shift,
four-state reset, hold-share, reset-pin and layout checks, and the whole sign-off run (about 30 minutes on
8 threads), then the ECO stage and its own sign-off run (about 25 minutes more). `make eco` runs the ECO
stage alone. `make views` writes the hand-off views into `build/pnr/views/`: the abstract LEF, Liberty and
SPEF for the slow, typical and fast corners, the func SDC, the GDS and the routed netlist. Other targets:
`make synth`, `make place`, `make layout`, `make equiv`, `make early`, `make checks`.

The block is flat, one level, so there is no flat timing across a hierarchy to run.

The testbench and the own checks run in the simulator named in `tools/README.rst`; the sign-off command runs
the bench in Verilator.
