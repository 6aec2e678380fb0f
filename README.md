# Huashan-SHP

Huashan-SHP is the ATM cell shaper of the line card's OC-48 upstream trunk, built as a hard block in
IHP SG13G2 at 115 MHz. It paces up to 1,024 VBR connections, each policed by a peak-rate and a
sustainable-rate GCRA in virtual-scheduling form, and every 16 cycles it sends the connection with the
earliest eligible time to the trunk framer over a credit-based link. Cell pointers arrive from the queue
manager on a valid/ready link, and traffic descriptors and connection state are reached over AXI4-Lite.
The block holds a ten-level pipelined heap (six levels in flops, four in SRAM) and twelve SRAMs.

![routed layout](runs/shaper-routed.png)

*Routed layout of the base revision of release 1.2, release run 16 (runs/release-3.rst): state and descriptor
SRAMs along the north edge, heap SRAMs along the south edge, link SRAMs in the middle row at the east end.*

## Release 1.2

Release 1.2 is built from commit `12857e1`; its figures come from that commit, and later commits change
documents, run records and two make rules that no release build ran. Releases are named by commit, since a
checkout of main carries no tags (runs/releases.rst lists them). It holds three revisions of the block:

* the base revision, for the chip's first tape-out: release 1.1's design with 840 spare cells in 42 groups
  over the standard-cell area (*Huashan-SHP specification*, section Spare cells) and one RTL fix, which
  restores the enqueue rate under register traffic (design review case 73);
* the ECO revision, the hold and transition ECO of the routed base (0.06 ns hold uncertainty, 0.9 ns maximum
  transition), made by the unchanged stage of release 1.1;
* the metal-only revision, which adds a credit hold at CSR 0x400C so that the trunk framer can be reset alone
  (*Huashan-SHP interface*, section Credit hold). It is built from 13 spare gates and one spare flop on the
  routed base, and every base layer is the base revision's (runs/metal-1.rst).

Outline, pins, SRAM placement, power grid and the behaviour at the ports are those of releases 1.0 and 1.1,
and the base revision's abstract equals release 1.1's except for antenna figures. Release run 16 ran `make
signoff` on a clean checkout of `12857e1` (51 minutes, exit 0) and then `make release`: `signoff run
--release` on `signoff/shaper.toml`, `signoff/shaper_eco.toml` and `signoff/shaper_metal.toml` ended in
**SIGNOFF PASS** with nothing open (30, 31 and 31 checks), so all three revisions are signed off
(runs/release-3.rst). The chip team's document is *Huashan-SHP integration notes* (doc/integration.rst).

## Targets and measured figures

Every figure below comes from the `--record` runs of release 1.2 (run 15, runs/release-3.rst) unless another
run is named.

| target | specification | base revision | ECO revision | metal-only revision |
|---|---|---|---|---|
| cells at synthesis | about 30,000 | 25,509 (24,098 without buffers and ties) | same netlist | 25,274 of the patched RTL (its equivalence reference) |
| spare cells | about 1 to 2% of the instances | 840 in 42 groups (2.0% of 42,108), with 294 ties; 165 nW | same | 14 used, none added or moved |
| power on the workload, typical corner | at most 17.5 mW | 10.79 mW (estimate) | 10.80 mW | 10.80 mW |
| core clock, slow corner, 5% OCV | 115 MHz (8.695 ns), 0.26 ns setup uncertainty | setup slack +0.371 ns | +0.372 ns | +0.371 ns |
| hold, every mode and corner | 0.04 ns (base, metal-only), 0.06 ns (ECO) uncertainty | +0.144 ns (fast) | +0.124 ns (fast) | +0.144 ns (fast) |
| maximum transition | 1.5 ns (base, metal-only), 0.9 ns (ECO) | met (electrical check) | 0.843 ns worst | met |
| ECO instances touched | at most 5% | | 0.13% (54 of 42,120) | |
| hold and delay cells (`make hold-share`) | under 8% of cell area | 2.67% | 2.69% | the base's |
| static IR drop | 3% a rail | 0.08% (0.92 mV) | 0.08% (0.92 mV) | 0.08% (0.93 mV) |
| DRC, LVS | no violation | 0 markers, clean | 0 markers, clean | 0 markers, clean |
| kit's extra DRC rules (`make drc-extra`) | no violation | 0 markers (862 rules) | not run (release 1.0's ECO layout had them) | 0 markers (862 rules) |
| base layers against the base | unchanged | | | frozen check with `placement` and `base_layers` passes; 0 cells added, moved or resized; 47 nets rerouted |
| boundary against release 1.1 | LEF equal but antenna figures | equal but antenna figures; all 350 arcs moved (integration notes) | LEF equal to the base's | LEF equal to the base's; 168 arcs moved |
| departure decision, heap insert interval | at most 16 cycles | 16.0, 16.0 (`test=workload`) | same RTL | same |
| backlogged connections, GCRA violations | 1,024, 0 | 1,024, 0 | same RTL | same |
| testbench | passes | 12 runs in Verilator, the four-state simulator and sign-off's gate-level check | same RTL | the same with the credit-hold case (`test=framer_reset` of the patched bench) |
| coverage | 90% lines and branches | 99.0%, 98.5% | same RTL | 99.1%, 98.6% (patched RTL) |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (release run) | same RTL | 28 of 30, 19 of 20 (patched RTL) |

The power is an estimate from the workload run at the typical corner, with the SRAMs' power taken from their
Liberty views. Timing rests on the kit's slow, typical and fast Liberty views of the SRAMs.

## Release 1.2 against release 1.1

| figure | release 1.1 (run 13, `ccb6297`) | release 1.2 (run 15) |
|---|---|---|
| cells at synthesis | 25,426 | 25,509 (look-ahead fix) |
| routed cells, standard-cell area (base) | 41,239, 686,580 µm² | 42,108, 698,359 µm² (1,134 spares and ties, 14,555 µm²) |
| power on the workload (clock, sequential) | 10.13 mW (3.13, 3.96) | 10.79 mW (3.53, 4.34) |
| setup slack, slow corner (base) | +0.223 ns | +0.371 ns |
| hold slack, fast corner (base, ECO) | +0.148 ns, +0.130 ns | +0.144 ns, +0.124 ns |
| ECO instances touched | 34 | 54 |
| enqueue interval, one tightening write a slot | not measured (review case 19) | 12.3 cycles a cell (27.6 and more before the fix) |

runs/spares-1.rst holds the spare set and its cost, runs/metal-1.rst the metal-only ECO.

## Size

The statement of work expected about 30,000 cells. Release 1.2 synthesizes to 25,509 cells (24,098 without
buffers and ties, 5,879 flops). The outline of release 1.0 stays: the core is 3477.12 x 869.40 µm inside a die
of 3497.28 x 892.08 µm (3.120 mm²), and `flow/settings.tcl` holds it. The routed base has 42,108 cells and
698,359 µm² of standard cells, of which 1,134 cells and 14,555 µm² are spares and their ties.

## Closed and open

Closed for release 1.2:

* Test gaps of 1.1: mutant 110 is killed by a directed case (end of `test=swap_window`); review case 19 has its
  run (end of `test=enqueue_load`), which found the look-ahead bug of review case 73, fixed in the RTL; the
  survivors of the current draw have cases or arguments (runs/mutants-2.rst).
* Spare cells specified, placed by the data flow and checked after routing (`make spares-check`).
* The credit hold specified, reviewed before the patch (design review cases 41 to 72), built as a metal-only
  revision, tested (`test=framer_reset` of the patched bench, `make hold-cases`) and signed off.
* All three revisions: SIGNOFF PASS in the release runs on a clean checkout, with nothing open; the kit's extra
  DRC rules clean on the base and the metal-only layout.

Open, with the reason:

* The credit-hold case runs at the end of `test=framer_reset` of the metal-only revision's bench, and alone as
  `+test=credit_hold`, not as a run of its own: sign-off takes at most twelve runs, and the base already has
  twelve.
* No `[[allow]]` names the spare cells. Sign-off's structure check judges constant outputs at the ports, and an
  allowance of `spare_*` matched no finding and failed the check in a trial run, so none is listed.
* Synthesis is not release 1.1's: the look-ahead fix adds 83 cells (25,509 against 25,426).
* Mutants 5, 11 and 90 survive, argued to change nothing at a port (runs/mutants-2.rst).
* Sign-off's RTL check passes, but notes that 13 of its 20,372 compare points (20,375 in the metal-only
  revision), token bits whose D synthesis tied low, rest on 20,000 random cycles rather than on a proof.
* The port buffers of `axi_aresetn` and `dep_credit` sit about 1.2 mm and 0.7 mm from their pins, near their
  loads, and the nets to them are frozen from placement on. The chip sees that wire as pin capacitance, which
  the Liberty views carry.
* The timing models come from the flow's own timing, which can read a path differently from sign-off: the
  first base with spares (run 14) had a `clk` minimum period of 8.782 ns in its model while sign-off measured
  +0.240 ns of setup slack. Release 1.2's model gives 8.445 ns.
* A chip built on the ECO revision can't take the metal-only change as it is: that needs a metal change of its
  own from the ECO's routed database.
* The metal-only revision needs capture patterns of its own, since one spare flop now holds `credit_hold`.
* Unchanged from earlier releases: the SRAMs have no manufacturing test (BIST tied off, outside the scan chains;
  integration notes, section Memory test); the block draws no metal fill and the kit's density rules were not
  run; capture mode is not timed (review case 37); the CI equivalence job takes one out-of-range read in the
  heap as don't-care (`tools/README.rst`); the power figures are estimates from the typical corner with the
  SRAMs' Liberty power.

`signoff/pending` is empty.

## Release notes

Release 1.2 (`12857e1`), against release 1.1 (`ccb6297`):

* RTL: a look-ahead of S's connection is not picked again in its own last cycle (review case 73).
* Layout: 42 spare groups of 20 cells, fixed before the clock tree, with their flops on the clock trees and
  in the scan chains; the nets between the ports and their buffers are dont_touch from placement on.
* Metal-only revision: `eco/credit_hold.patch` and `eco/credit_hold_tb.patch`, the stage `flow/metal_eco.tcl`,
  the configuration `signoff/shaper_metal.toml`, its views (`make views-metal`) and pictures.
* Testbench: the directed cases for mutant 110 and review case 19; the reviewer's hold cases
  (`eco/credit_hold_cases_tb.sv`, `make hold-cases`).
* Liberty arcs of the ports moved (integration notes, section Hand-off views); the LEF's outline, pins and
  layers are those of release 1.1.

Release 1.1 (`ccb6297`): registers that hold data under a qualifier have no reset, 98 clock gates, pins fixed
at release 1.0's places (runs/release-2.rst). Release 1.0 (`d4c6768`): RTL frozen at `454e30e`, the ECO
revision, hand-off views of both revisions (runs/release-1.rst).

Known weaknesses are listed under "Open" above.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; top `shaper` |
| `tb/` | self-checking testbench and its reference model, and the harnesses of the netlist checks |
| `eco/` | the metal-only revision's RTL and testbench patches, and the directed hold cases |
| `tests/` | test inputs written here: bad inputs of the project's own checks, and the clock-gate probe |
| `constraints/` | SDC: shared part, flow file, the `func` and `shift` sign-off modes, the ECO's and the views' |
| `flow/` | layout stages from floorplan to GDS with the spare cells, the two ECO stages, the views and the timing reports, the pin locations, and their make rules |
| `scripts/` | the project's own checks, the view comparison, flop classes, spare report, the metal patch's signal search, the marked pictures and the pin-location generator |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, releases, run records and pictures |

## Building and testing

The project needs the machine's EDA tools (see `tools/README.rst` for which tool runs each step), the IHP
SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which judges every check. Only its verdict
SIGNOFF PASS counts as signed off.

The test command is `make ci`. It runs the sign-off command's function checks (design, bench, mutants,
coverage) on the base RTL and on the metal-only revision's patched RTL, both benches in the four-state
simulator with a bad case, the directed hold cases with theirs, synthesis through placement with its own
failure checks, equivalence of the placed netlist with the RTL, the early sign-off run on the placed DEF, the
layout and reset-pin checks, and the checks of the flow on bad inputs.

`make signoff` builds everything from a clean checkout: the base layout to GDS with its spares, the project's
own checks, the whole sign-off run, the hold-margin report, the four-state testbench runs, the gates' activity
and the flop classes, the ECO stage and the spare check after it, the hand-off views of both revisions and
their comparison, the ECO's sign-off run, the port-slack and clock-gate reports, and then the metal-only
revision: the patched sources and their synthesis, the spare-cell ECO with its pictures and bad case, its
views, the patched bench and the hold cases in the four-state simulator, its sign-off run and its port slack.
It took 51 minutes on 8 threads in release run 16. `make release` then runs `signoff run --release` on `signoff/shaper.toml`,
`signoff/shaper_eco.toml` and `signoff/shaper_metal.toml` on that build. `make drc-extra` runs the kit's
extra DRC rules on the base and the metal-only layouts (over an hour each, side by side).

Other targets: `make synth`, `make place`, `make layout`, `make eco`, `make metal`, `make metal-synth`,
`make metal-pictures`, `make views`, `make views-metal`, `make views-compare-bad`, `make hold-margin`,
`make port-slack`, `make clock-gates`, `make equiv`, `make early`, `make checks`, `make spares-check`,
`make bench-four-state`, `make bench-metal`, `make hold-cases`, `make gate-activity`, `make flop-classes`. The
views are written into `build/pnr/views/`.

### Building an earlier release

Each release is built from its own commit, in a worktree and build folder of its own, so that it can't mix
with the current build:

    git worktree add ../huashan-1.1 ccb6297
    cd ../huashan-1.1 && mkdir -p /var/cache/huashan-1.1 && ln -s /var/cache/huashan-1.1 build
    make signoff        # or only the boundary: make build/pnr/views/shaper.lef build/pnr/views/shaper_slow.lib

Release 1.0 is built the same way from `d4c6768`. The boundary of such a build is compared with the current
one's by `make views-compare-release RELEASE_VIEW_DIR=../huashan-1.1/build/pnr/views` in this checkout.

The block is flat, one level, so there is no flat timing across a hierarchy to run.
