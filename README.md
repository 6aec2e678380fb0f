# Huashan-SHP

Huashan-SHP is the ATM cell shaper of the line card's OC-48 upstream trunk, built as a hard block in
IHP SG13G2 at 115 MHz. It paces up to 1,024 VBR connections, each policed by a peak-rate and a
sustainable-rate GCRA in virtual-scheduling form, and every 16 cycles it sends the connection with the
earliest eligible time to the trunk framer over a credit-based link. Cell pointers arrive from the queue
manager on a valid/ready link, and traffic descriptors and connection state are reached over AXI4-Lite.
The block holds a ten-level pipelined heap (six levels in flops, four in SRAM) and twelve SRAMs.

![routed layout](runs/shaper-routed.png)

*Routed layout of the base revision of release 1.1, release run 13 (runs/release-2.rst): state and descriptor SRAMs
along the north edge, heap SRAMs along the south edge, link SRAMs in the middle row at the east end.*

## Release 1.1

Release 1.1 is built from commit `ccb6297`; its figures come from that commit, and later commits change
only documents and run records. Releases are named by commit, since a checkout of main carries no tags
(runs/releases.rst lists them). Release 1.1 takes the reset off data registers that a qualifier guards and
gates the clock of register groups that share a load enable, in place of their hold multiplexers
(*Huashan-SHP specification*, sections Reset and Clocking). Function, ports, pins, outline, SRAM placement and
power grid are those of release 1.0, so the chip can take 1.1 in place of 1.0. It holds two revisions of the
block:

* the base revision, for the chip's first tape-out, and
* the ECO revision, a hold and transition ECO of the routed base (0.06 ns hold uncertainty, 0.9 ns maximum
  transition), for use once the carrier's qualification is approved.

Release run 13 ran `make signoff` on a clean checkout of `ccb6297` (29 minutes, exit 0). It rebuilt both
layouts, their hand-off views and every own check, and then ran `signoff run --release` on each configuration
(`signoff/shaper.toml` and `signoff/shaper_eco.toml`, the two commands of `make release`, one after the other).
Both ended in **SIGNOFF PASS** with nothing open (30 checks for the base, 31 for the ECO with its frozen
check), so both revisions are signed off. The run is recorded in runs/release-2.rst, its figures in runs/signoff.csv, and the
synthesis and power against release 1.0 in runs/area-power-1.rst. The chip team's document is *Huashan-SHP
integration notes* (doc/integration.rst).

## Targets and measured figures

Every figure below comes from release run 13 (runs/release-2.rst) unless another run is named.

| target | specification | base revision | ECO revision |
|---|---|---|---|
| cells at synthesis | about 30,000 | 25,426 (1,726 flops keep a reset, 5,248 gated, of 5,879) | same netlist |
| power on the workload, typical corner | at most 17.5 mW | 10.1 mW (estimate) | 10.1 mW |
| core clock, slow corner, 5% OCV, clock-gate checks included | 115 MHz (8.695 ns), 0.26 ns setup uncertainty | setup slack +0.223 ns | +0.223 ns |
| hold, every mode and corner | 0.04 ns (base), 0.06 ns (ECO) uncertainty | hold slack +0.148 ns (fast) | +0.130 ns (fast) |
| maximum transition | 1.5 ns (base), 0.9 ns (ECO) | met (electrical check) | 0.845 ns worst |
| ECO instances touched | at most 5% | | 0.08% (34 of 41,251) |
| hold and delay cells (`make hold-share`) | under 8% of cell area | 3.19% | 3.19% |
| routed standard-cell area | reported | 686,580 µm² (41,239 cells) | 686,761 µm² (41,262 cells) |
| static IR drop | 3% a rail | 0.09% (1.13 mV) | 0.09% (1.13 mV) |
| DRC, LVS | no violation | 0 markers, clean | 0 markers, clean |
| die area (goal of the limits) | at most 3,120,000 µm² | 3,119,853.5 µm² | 3,119,853.5 µm² |
| boundary against release 1.0 | outline, pins and layers equal | equal to release 1.0's LEF but for antenna figures (runs/release-2.rst) | |
| departure decision interval | at most 16 cycles | 16.0 (`test=workload`) | same RTL |
| heap insert interval | at most 16 cycles | 16.0 (`test=workload`) | same RTL |
| backlogged connections | 1,024 | 1,024 | same RTL |
| GCRA violations | 0 | 0 | same RTL |
| locked testbench | passes | Verilator, four-state simulator (12 runs) and sign-off's gate-level check | same RTL |
| coverage | 90% lines and branches | 99.0%, 98.5% | same RTL |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | same RTL |

The power is an estimate from the workload run at the typical corner, with the SRAMs' power taken from their
Liberty views. Timing rests on the kit's slow, typical and fast Liberty views of the SRAMs.

## Release 1.1 against release 1.0

| figure | release 1.0 (run 10, `d4c6768`) | release 1.1 (run 13, `ccb6297`) |
|---|---|---|
| cells at synthesis | 33,639 | 25,426 |
| flops with a reset, gated flops, clock gates | 5,879, 3,202, 16 | 1,726, 5,248, 98 |
| power on the workload (sequential, clock) | 21.9 mW (12.3, 6.2) | 10.1 mW (4.0, 3.1) |
| routed cells, standard-cell area (base) | 48,222, 736,543 µm² | 41,239, 686,580 µm² |
| hold cells, share of cell area (base) | 1.87% | 3.19% |
| setup slack, slow corner (base) | +0.332 ns | +0.223 ns |
| heap loop, `u_hp9` A_ADDR[0] setup (base) | +1.335 ns | +1.743 ns |
| hold slack, fast corner (base, ECO) | +0.170 ns, +0.140 ns | +0.148 ns, +0.130 ns |
| ECO instances touched | 33 | 34 |

runs/area-power-1.rst holds the synthesis, flop classes, power breakdown and heap loop before and after.

## Size

The statement of work expected about 30,000 cells. Release 1.1 synthesizes to 25,426 cells (24,020 without
buffers and ties, 5,879 flops), 15% under it. Release 1.0 had 33,639, because every register carried a
synchronous reset. The outline of release 1.0 stays: the core is 3477.12 x 869.40 µm inside a die of
3497.28 x 892.08 µm (3.120 mm²), and `flow/settings.tcl` holds it. The routed base has 41,239 cells and 686,580 µm² of
standard cells.

## Closed and open

Closed for release 1.1:

* Reset rule and gated groups in the specification, reviewed before the RTL changed (*Huashan-SHP design
  review*, cases 28 to 40, each with its fix and test or run).
* The locked testbench passes unchanged in Verilator, in the four-state simulator (`make bench-four-state`)
  and in sign-off's gate-level check; the four-state reset check passes on the routed netlist.
* Cells and power below their targets, with flops counted by class (`make flop-classes`) and the gates'
  activity measured (`make gate-activity`); clock-gate setup and hold and the skew in each clock reported
  (`make clock-gates`).
* Both revisions: SIGNOFF PASS in the release runs on a clean checkout, with nothing open; the ECO touched 34 of 41,251 instances.
* The boundary of release 1.0 rebuilt from `d4c6768` and compared with release 1.1's (runs/release-2.rst).

Open, with the reason:

* The mean enqueue rate under sustained tightening descriptor writes (one a slot, each needing a put-back)
  falls below one cell every 16 cycles. The specification bounds the rate only while no eligible time waits
  to be raised (review case 19). No test runs that load.
* Mutant 110 survives and is not redundant: a tightening descriptor write while the connection's insert waits
  at the head of the insert queue must mark it stale, and no run of the testbench writes in that window. The
  testbench is locked for this release, so the directed case is listed for after it. Survivors 5, 11 and 90
  are argued to change nothing at a port (runs/area-power-1.rst).
* Sign-off's RTL check passes, but notes that 13 of its 20,372 compare points, token bits whose D synthesis
  tied low, rest on 20,000 random cycles rather than on a proof.
* The SRAMs have no manufacturing test: their BIST ports are tied off and they are outside the scan chains.
  Only the descriptor memories can be march-tested over AXI (integration notes, section Memory test).
* The block draws no metal fill, and the kit's density rules were not run on it. The chip's fill and density
  check must cover it. The kit's extra DRC rules ran on release 1.0's layouts only (runs/drc-extra-1.rst).
* Capture mode (`test_mode` high, `scan_en` low) is not a timed mode (review case 37), as in release 1.0.
* Hold cells take 3.19% of the cell area against 1.87% in release 1.0, mostly because the pins stay at release
  1.0's places while the logic behind them was placed anew; the limit is 8%.
* *Huashan-SHP interface* is held unchanged for this release and still says that every register is reset
  synchronously. Since release 1.1 that is true of the registers that the specification's section Reset
  lists; the behaviour at the ports that the interface describes is unchanged.
* The CI equivalence job takes one out-of-range read in the heap as don't-care; the sign-off proof needs no
  such allowance (`tools/README.rst`).
* The power figures are estimates from the typical corner with the SRAMs' Liberty power.

`signoff/pending` is empty.

## Release notes

Release 1.1 (`ccb6297`), against release 1.0 (`d4c6768`):

* RTL: registers that hold data under a qualifier have no reset; 98 clock gates replace the hold
  multiplexers of the heap's nodes, tokens and pipeline registers, the read captures, the GCRA stage and the
  departure hold. The stale marks of the insert queue take a write only while their entry is filled.
* Layout: every pin fixed at release 1.0's place (`flow/pins.txt`, generated from its abstract); placement
  density 0.55 and a Metal3 route adjustment of 0.40 for a congested band under the state SRAMs; every scan
  chain ends on a register that keeps its reset.
* Checks: the testbench in the four-state simulator in CI; flop classes, gate activity and clock-gate timing
  in `make signoff`; the boundary comparison against an earlier release (`make views-compare-release`).
* Liberty arcs of the ports moved (integration notes, section Hand-off views); the LEF's outline, pins and
  layers are those of release 1.0.

Release 1.0 (`d4c6768`): RTL frozen at `454e30e` with the credit-ready output, synchronous resets and the
look-ahead's eligibility check; the ECO revision; the flow's hold margin of 0.13 ns; hand-off views of both
revisions; the die-area goal and the kit's extra DRC rules (runs/release-1.rst).

Known weaknesses are listed under "Open" above.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; top `shaper` |
| `tb/` | self-checking testbench and its reference model, and the harnesses of the netlist checks |
| `tests/` | test inputs written here: bad inputs of the project's own checks, and the clock-gate probe |
| `constraints/` | SDC: shared part, flow file, the `func` and `shift` sign-off modes, the ECO's and the views' |
| `flow/` | layout stages from floorplan to GDS, the ECO, the views and the timing reports, the pin locations, and their make rules |
| `scripts/` | the project's own checks, the view comparison, flop classes and the pin-location generator |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, releases, run records and pictures |

## Building and testing

The project needs the machine's EDA tools (see `tools/README.rst` for which tool runs each step), the IHP
SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which judges every check. Only its verdict
SIGNOFF PASS counts as signed off.

The test command is `make ci`. It runs the sign-off command's function checks (design, bench, mutants,
coverage), the testbench in the four-state simulator with its bad case, synthesis through placement with
its own failure checks, equivalence of the placed netlist with the RTL, the early sign-off run on the placed
DEF, the layout and reset-pin checks, and the checks of the flow on bad inputs.

`make signoff` builds everything from a clean checkout: the base layout to GDS, the project's own checks, the
whole sign-off run, the hold-margin report, the four-state testbench runs, the gates' activity and the flop
classes, the ECO stage, the hand-off views of both revisions and their comparison, the ECO's sign-off run,
and the port-slack and clock-gate reports. It took 29 minutes on 8 threads in release run 13. `make release` then runs `signoff run --release` on
`signoff/shaper.toml` and `signoff/shaper_eco.toml` on that build. `make drc-extra` runs the kit's extra DRC
rules on both layouts (over an hour each, side by side).

Other targets: `make synth`, `make place`, `make layout`, `make eco`, `make views`, `make views-compare-bad`,
`make hold-margin`, `make port-slack`, `make clock-gates`, `make equiv`, `make early`, `make checks`,
`make bench-four-state`, `make gate-activity`, `make flop-classes`. The views are written into
`build/pnr/views/`.

### Building an earlier release

Each release is built from its own commit, in a worktree and build folder of its own, so that it can't mix
with the current build:

    git worktree add ../huashan-1.0 d4c6768
    cd ../huashan-1.0 && mkdir -p /var/cache/huashan-1.0 && ln -s /var/cache/huashan-1.0 build
    make signoff        # or only the boundary: make build/pnr/views/shaper.lef build/pnr/views/shaper_slow.lib

The boundary of that build is compared with the current one's by
`make views-compare-release RELEASE_VIEW_DIR=../huashan-1.0/build/pnr/views` in this checkout.

The block is flat, one level, so there is no flat timing across a hierarchy to run.
