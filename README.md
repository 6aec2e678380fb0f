# Huashan-SHP

Huashan-SHP is the ATM cell shaper of the line card's OC-48 upstream trunk, built as a hard block in
IHP SG13G2 at 115 MHz. It paces up to 1,024 VBR connections, each policed by a peak-rate and a
sustainable-rate GCRA in virtual-scheduling form, and every 16 cycles it sends the connection with the
earliest eligible time to the trunk framer over a credit-based link. Cell pointers arrive from the queue
manager on a valid/ready link, and traffic descriptors and connection state are reached over AXI4-Lite.
The block holds a ten-level pipelined heap (six levels in flops, four in SRAM) and twelve SRAMs.

![routed layout](runs/shaper-routed.png)

*Routed layout of the base revision, release run 10 (runs/release-1.rst): state and descriptor SRAMs along the
north edge, heap SRAMs along the south edge, link SRAMs in the middle row at the east end.*

## Release 1.0

Release 1.0 is tagged `v1.0`. Its build and figures come from commit `d4c6768`, and the commits after it up to
the tag change only documents and run records. It holds two revisions of the block on one routed database:

* the base revision, for the chip's first tape-out, and
* the ECO revision, a hold and transition ECO of the routed base (0.06 ns hold uncertainty, 0.9 ns maximum
  transition), for use once the carrier's qualification is approved.

Release run 10 ran `make signoff` on a clean checkout of `d4c6768`. It rebuilt both layouts, their hand-off
views and every own check, and then ran `signoff run --release` on each configuration (`signoff/shaper.toml`
and `signoff/shaper_eco.toml`, the two commands of `make release`, side by side). Both ended in **SIGNOFF
PASS** with nothing open, so both revisions are signed off. The run is recorded in runs/release-1.rst, and
its figures in runs/signoff.csv. The chip team's document is *Huashan-SHP integration notes*
(doc/integration.rst).

## Targets and measured figures

Every figure below comes from release run 10 unless another run is named.

| target | specification | base revision | ECO revision |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 115 MHz (8.695 ns), 0.26 ns setup uncertainty | setup slack +0.332 ns | +0.333 ns |
| hold, every mode and corner | 0.04 ns (base), 0.06 ns (ECO) uncertainty | hold slack +0.170 ns (fast) | +0.140 ns (fast) |
| maximum transition | 1.5 ns (base), 0.9 ns (ECO) | met (electrical check) | 0.845 ns worst |
| ECO instances touched | at most 5% | | 0.07% (33 of 48,234) |
| static IR drop | 3% a rail | 0.11% (1.33 mV) at 21.9 mW | 0.11% at 21.9 mW |
| hold and delay cells (`make hold-share`) | under 8% of cell area | 1.87% | 1.87% |
| DRC, LVS | no violation | 0 markers, clean | 0 markers, clean |
| DRC, kit's extra rules | no violation | 0 markers, 862 rules (runs/drc-extra-1.rst, layout of run 8) | 0 markers |
| die area (goal of the limits) | at most 3,120,000 µm² | 3,119,853.5 µm² | 3,119,853.5 µm² |
| departure decision interval | at most 16 cycles | 16.0 (`test=workload`) | same RTL |
| heap insert interval | at most 16 cycles | 16.0 (`test=workload`) | same RTL |
| backlogged connections | 1,024 | 1,024 | same RTL |
| GCRA violations | 0 | 0 | same RTL |
| coverage | 90% lines and branches | 99.1%, 97.4% | same RTL |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | same RTL |

The power is an estimate from the workload run at the typical corner, with the SRAMs' power taken from their
Liberty views. Timing rests on the kit's slow, typical and fast Liberty views of the SRAMs.

The flow's own figures differ from sign-off's, because it reads its nominal extraction at both corners. On the
base layout of sign-off run 8 the flow's worst transition was 0.960 ns where the ECO stage started, and its
hold slack at the fast corner up to 0.107 ns better than sign-off's at one endpoint. The hold margin of the
flow is derived from that (*Huashan-SHP specification*, section Hold).

## Size

The statement of work expected about 30,000 cells. Synthesis of the frozen RTL gives 33,639 cells (31,436
without buffers and ties, 5,879 flops), 12% more. The cause is the synchronous reset that the revised RTL puts
on every register (a gate ahead of nearly every flop, +3,779 cells against the first frozen RTL's 29,860).
The outline was fixed again for it at 53% utilization and 4:1: the core is 3477.12 x 869.40 µm inside a die
of 3497.28 x 892.08 µm (3.120 mm²), and `flow/settings.tcl` holds it. The routed base has 48,222 cells and
736,543 µm² of standard cells, 59.7% of the core with the SRAMs.

## Closed and open

Closed for release 1.0:

* Function: the testbench from the specification (12 runs) passes in Verilator and in the four-state
  simulator; every review finding of *Huashan-SHP design review* has its test or run.
* Both revisions: SIGNOFF PASS in the release runs, with the limits' die-area goal met; the kit's extra DRC
  rules on both layouts (runs/drc-extra-1.rst); hand-off views of both, each from its own database.
* The project's own checks, each seen to fail on a bad input: scan shift through all eight chains, four-state
  reset, hold-cell share, reset pins, layout targets, flow stage failures and the view comparison.

Open, with the reason:

* The mean enqueue rate under sustained tightening descriptor writes (one a slot, each needing a put-back)
  falls below one cell every 16 cycles. The specification bounds the rate only while no eligible time waits
  to be raised (review case 19). No test runs that load.
* The SRAMs have no manufacturing test: their BIST ports are tied off and they are outside the scan chains.
  Only the descriptor memories can be march-tested over AXI (integration notes, section Memory test).
* The block draws no metal fill, and the kit's density rules were not run on it. The chip's fill and density
  check must cover it.
* Three control mutants survive. Each is argued to change nothing at a port or a readable register, and the
  logic it touches is listed for area work after the release (runs/mutants-1.rst). One of the arguments
  (an over-eager stale mark of the second queued insert) is shown by no run.
* The CI equivalence job takes one out-of-range read in the heap as don't-care; the sign-off proof needs no
  such allowance (`tools/README.rst`).

`signoff/pending` is empty.

## Release notes

Changes since the first RTL freeze (`65a5a26`):

* RTL revised and frozen again at `454e30e` after a second review of the plan: the output `dep_credit_ready`
  and its framer rule, three-stage synchronizers on both reset edges with a synchronous reset on every
  register, and an eligibility check in the head look-ahead that puts a connection back into the heap after a
  tightening descriptor write (review cases 14 to 20). No later commit changes `rtl/`.
* Outline fixed again at 53% for the larger synthesis.
* ECO revision on the routed database, with its own sign-off configuration and a frozen check against the
  base layout.
* The flow's hold margin raised from 0.10 to 0.13 ns, derived from its extraction against sign-off's.
* Hand-off views of both revisions, with an SDC for each mode and a comparison of their port arcs.
* A goal on the die area in the limits, and a run of the kit's extra DRC rules on both layouts.

Known weaknesses are listed under "Open" above.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; top `shaper` |
| `tb/` | self-checking testbench and its reference model, and the harnesses of the netlist checks |
| `tests/cases/` | test inputs written here, such as the bad inputs of the project's own checks |
| `constraints/` | SDC: shared part, flow file, the `func` and `shift` sign-off modes, the ECO's and the views' |
| `flow/` | layout stages from floorplan to GDS, the ECO, the views and the timing reports, and their make rules |
| `scripts/` | the project's own checks and the view comparison |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, run records and pictures |

## Building and testing

The project needs the machine's EDA tools (see `tools/README.rst` for which tool runs each step), the IHP
SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which judges every check. Only its verdict
SIGNOFF PASS counts as signed off.

The test command is `make ci`. It runs the sign-off command's function checks (design, bench, mutants,
coverage), synthesis through placement with its own failure checks, equivalence of the placed netlist with
the RTL, the early sign-off run on the placed DEF, the layout and reset-pin checks, and the checks of the
flow on bad inputs.

`make signoff` builds everything from a clean checkout: the base layout to GDS, the project's own checks, the
whole sign-off run, the hold-margin report, the ECO stage, the hand-off views of both revisions and their
comparison, the ECO's sign-off run and the port-slack reports. It took 27 minutes on 8 threads in release run
10. `make release` then runs `signoff run --release` on `signoff/shaper.toml` and `signoff/shaper_eco.toml`
on that build. `make drc-extra` runs the kit's extra DRC rules on both layouts (over an hour each, side by side).

Other targets: `make synth`, `make place`, `make layout`, `make eco`, `make views`, `make views-compare-bad`,
`make hold-margin`, `make port-slack`, `make equiv`, `make early`, `make checks`. The views are written into
`build/pnr/views/`.

The block is flat, one level, so there is no flat timing across a hierarchy to run.
