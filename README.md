# Huashan-SHP

Huashan-SHP is the ATM cell shaper of the line card's OC-48 upstream trunk, built as a hard block in
IHP SG13G2 in two speed grades, 115 MHz and 125 MHz. It paces up to 1,024 VBR connections, each policed by a
peak-rate and a sustainable-rate GCRA in virtual-scheduling form, and every 16 cycles it sends the connection
with the earliest eligible time to the trunk framer over a credit-based link. Cell pointers arrive from the
queue manager on a valid/ready link, and traffic descriptors and connection state are reached over AXI4-Lite.
The block holds a ten-level pipelined heap (six levels in flops, four in SRAM) and twelve SRAMs, which it
can test itself.

![routed layout](runs/shaper-routed.png)

*Routed layout of the base revision of release 1.4, run 19 (runs/release-5.rst): state and descriptor SRAMs
along the north edge, heap SRAMs along the south edge, link SRAMs in the middle row at the east end.*

## Release 1.4

Release 1.4 is built from commit `f86714e`; its figures come from that commit, and later commits change only
documents and run records. Releases are named by commit, since a checkout of main carries no tags
(runs/releases.rst lists them). It is the next full-mask base after release 1.3, with the same function, and
holds two revisions of the block, each signed off at both speed grades on one layout:

* the base revision, closed at 8.0 ns: `clk` at 8.695 ns or 8.0 ns, `axi_aclk` at 17.39 ns or 16.0 ns, 7.19 M
  or 7.81 M departures a second;
* the ECO revision, the hold and transition ECO of the routed base (0.06 ns hold uncertainty, 0.9 ns maximum
  transition), made by the same stage, whose hold repair now keeps 0.2 ns of setup.

Outline, pins, SRAM placement, power grid and every target of release 1.3 stay. Release run 20 ran `make signoff` on a clean checkout (every check passed but
`record`, whose rows that checkout did not yet hold) and, with the rows of the record runs added, `make
release`: the four `--release` runs, side by side, on `signoff/shaper.toml`, `signoff/shaper_eco.toml`,
`signoff/shaper_125.toml` and `signoff/shaper_125_eco.toml` ended in **SIGNOFF PASS** with nothing open (31,
32, 31 and 32 checks), so both revisions are signed off at both grades (runs/release-5.rst). The chip
team's document is *Huashan-SHP integration notes* (doc/integration.rst), which says which constraints and views
go with each grade.

## Targets and measured figures

Every figure below comes from the `--record` runs of release 1.4 (run 19, runs/release-5.rst) unless another
run is named. Where a cell gives two figures, the first is at 115 MHz and the second at 125 MHz.

| target | specification | base revision | ECO revision |
|---|---|---|---|
| setup, slow corner, `func` | met at 8.695 ns (AXI 17.39 ns) and at 8.0 ns (AXI 16.0 ns) | +0.995 ns / +0.300 ns | +0.994 ns / +0.299 ns |
| setup, `shift` and `capture` | met at 40 ns | +25.48 ns in both | +25.48 ns in both |
| hold, fast corner, every mode | 0.04 ns base, 0.06 ns ECO uncertainty | +0.125 ns | +0.104 ns |
| transition | 1.5 ns base; 0.9 ns ECO, at most 5% of instances touched, setup at 8.0 ns kept | met (0.351 ns worst) | 0.892 ns worst; 74 of 50,278 instances touched (0.15%) |
| function | the locked bench unchanged, twelve runs pass; 16-cycle decision and insert intervals, 1,024 backlogged, 0 GCRA violations | 16.0, 16.0, 1,024, 0 at both grades; twelve runs pass on the RTL, in the four-state simulator and in sign-off's gate-level check | same RTL |
| power, IR | workload at most 17.5 mW, IR at most 3%; memory test drop at most 3% | 12.34 / 13.41 mW (estimates), 0.08% / 0.08%; memory test 90.3 / 98.2 mW, 0.23% / 0.25% | 12.34 / 13.41 mW, 0.08% / 0.08% |
| memory test time | stated at each grade | 14,340 cycles: 124.7 µs / 114.7 µs | same RTL |
| size | cells at synthesis against 1.3's 32,300, the memory test apart, with what the speed work cost | 30,990 (29,367 without buffers and ties); 1.3's RTL under the same synthesis 33,082, so the speed work's RTL saves 2,092 cells; the memory test's share not measured again | same netlist |
| outline, pins, grid, SRAM placement | release 1.3's; LEF equal but antenna figures | equal (`make views-compare-release`) | LEF equal to the base's |
| boundary | every port's buffer and flop within the stated distances, `scan_in` included; arcs over 0.2 ns from 1.3 explained | buffers at most 28.7 of 30 µm (177, `scan_in` included), flops 68.0 of 80 µm; 63 of 350 arcs moved by more than 0.2 ns, each class with its cause in runs/boundary-2.rst | |
| spares | every logic cell within 300 µm of a group, 200 µm in the named units | 55 groups, 1,100 cells with 385 ties; worst 246 µm, units 157 µm | the base's |
| scan | eight chains at 25 MHz | 7 x 1,009 or 1,010 + 135 flops, every flop | the base's |
| DRC, LVS, extra DRC rules | clean on the base and the ECO layout | 0 markers, clean; extra rules 0 markers (862 rules) | 0 markers, clean; extra rules 0 markers (862 rules) |
| hold cells | under 8% of cell area | 2.45% | 2.46% |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 control | 99.3%, 99.0%; 29 of 30, 19 of 20 | same RTL |

The power figures are estimates from simulations without cell delays at the typical corner, with the SRAMs'
power from their Liberty views.

## Release 1.4 against release 1.3

| figure | release 1.3 (run 17, `aa631d1`) | release 1.4 (run 19) |
|---|---|---|
| setup slack at 8.0 ns, slow corner (base) | -0.445 ns, 262 endpoints (run speed-1) | +0.300 ns |
| setup slack at 8.695 ns (base) | +0.250 ns | +0.995 ns |
| hold slack, fast corner (base, ECO) | +0.156 ns, +0.124 ns | +0.125 ns, +0.104 ns |
| cells at synthesis | 32,300 | 30,990 |
| flops, clock gates | 7,002, 113 | 7,089, 113 |
| routed cells, standard-cell area (base) | 51,254, 843,408 µm² | 50,266, 840,869 µm² |
| power on the workload at 115 MHz | 11.80 mW | 12.34 mW |
| ECO instances touched | 121 | 74 |
| spare groups, worst distance | 40, 303 µm | 55, 246 µm |

## Closed and open

Closed for release 1.4:

* The 125 MHz grade. Release 1.3 was timed at 8.0 ns first (runs/speed-1.rst: 262 endpoints, worst
  -0.445 ns, in five classes), the budget of each class and its fix went into the specification (section Speed
  grades), and a reviewer worked the cases through before any RTL changed (design review cases 85 to 96). The
  heap's read enables no longer wait for the compare and its written word is selected a cycle later; the GCRA
  adds beside its compare; the memory test's compare has no load enable; the sequencer and the 512-word reads
  closed by the flow at 8.0 ns. Every class has at least +0.30 ns on the routed base.
* The locked bench passes unchanged on the RTL, in the four-state simulator and on the netlists at both grades.
* Four sign-off configurations, run side by side by `make signoff` and by `make release`.
* `scan_in`'s buffers are fixed at their pins before global placement, and every logic cell lies within the
  spare rules after legalization.
* The flow times with the cells' Liberty that sign-off reads, which removes the 0.3 ns gap between the flow's
  slack and sign-off's that release 1.2 listed.

Open, with the reason:

* The sequencer class is closed by the flow's sizing at 8.0 ns, not by RTL: its worst endpoint has +0.30 ns,
  the block's worst path. The kept copies of the bank select (design review case 85) were not needed and not
  made; a later layout that loses this margin should take them.
* Sign-off's RTL check passes, but 43 of its 23,971 compare points (13 in release 1.3), token bits whose D
  synthesis tied low, rest on 20,000 random cycles rather than a proof. A note new in this release says that
  268 heap SRAM input pins (from `u_hp7`'s address on) are X in the RTL's random cycles and not compared
  there; all 2,624 macro inputs are proved equal, and the cause of the X was not traced.
* Mutants 7 and 90 survive, argued to change nothing at a port (runs/mutants-2.rst).
* The credit-hold case runs at the end of `test=framer_reset`, and alone as `+test=credit_hold`, not as a run
  of its own: sign-off takes at most twelve runs, and the bench is held.
* The memory test's checkerboard is a logical one, since the kit does not give the macros' bit order, and
  coupling between two bits of the same parity in one word is not sensitized.
* The test draws 98.2 mW (about 82 mA) for 114.7 µs at 125 MHz, which the chip's supply must carry; the figure
  is an estimate from the typical corner.
* Only each checker's compare registers are held next to their SRAM; the other test registers are placed from
  the data flow. `scan_en`'s tree takes a delay cell at its root, as in release 1.3.
* The spare rules are met with a 30 µm margin in placement, which takes 55 groups (1,100 cells, 2.4% of the
  instances) where release 1.3 had 40.
* Every port arc moved again against release 1.3; the chip must retime with release 1.4's models.
* Unchanged: no metal fill and no density check on the block; the CI equivalence job takes one out-of-range read
  in the heap as don't-care (`tools/README.rst`); the power figures are estimates.

`signoff/pending` is empty.

## Release notes

Release 1.4 (`f86714e`), against release 1.3 (`522aa9f`):

* RTL: the heap's SRAM reads of level k + 2 enabled from the step's token; the written node selected from the
  registered compare outcome and its two candidates; the GCRA's two sums beside its compare; the memory test's
  compare register without load enable and the first failure's expected value after its registers. Every port
  cycle is kept.
* Constraints and sign-off: the 125 MHz grade (`constraints/grade_125.sdc`, `func_125.sdc`,
  `signoff/shaper_125.toml`, `signoff/shaper_125_eco.toml`, `signoff/shaper_125_mbist_power.toml`,
  `design_125.json`); the configurations share `signoff/shaper_block.toml`.
* Layout: closed at 8.0 ns with the platform's cell Liberty; `scan_in` buffers at the pins; spare passes 30 µm
  inside their rules; Metal3 route reserve 0.35; the ECO's hold repair keeps 0.2 ns of setup.
* Views: the `func` SDC of each grade; the comparison against release 1.3's views (`views/release-1.3/`).

Release 1.3 (`522aa9f`): memory test, credit hold in the RTL, capture mode, port boundary (runs/release-4.rst).
Release 1.2 (`12857e1`): spare cells and the metal-only revision with the credit hold (runs/release-3.rst).
Release 1.1 (`ccb6297`): reset only on control state, 98 clock gates (runs/release-2.rst). Release 1.0
(`d4c6768`): the ECO revision and the hand-off views (runs/release-1.rst).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; top `shaper` |
| `tb/` | self-checking testbench, its reference model, the SRAM models with planted faults, the credit-hold cases, and the harnesses of the netlist checks |
| `tests/` | test inputs written here: bad inputs of the project's own checks, the sign-off fault patch, and the clock-gate probe |
| `constraints/` | SDC: shared part, flow file, the `func` mode of each speed grade, `shift` and `capture`, the ECO's and the views' |
| `flow/` | layout stages from floorplan to GDS with the port boundary and the spare cells, the ECO stage, the views and the timing reports, the pin locations, and their make rules |
| `scripts/` | the project's own checks, the view comparison, flop classes, spare report, the marked pictures and the pin-location generator |
| `views/` | release 1.3's boundary views, generated by this flow and stored for the comparison |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations of both revisions at both grades and their shared part, the locked limits of each grade, and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, releases, run records and pictures |

## Building and testing

The project needs the machine's EDA tools (see `tools/README.rst` for which tool runs each step), the IHP
SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which judges every check. Only its verdict
SIGNOFF PASS counts as signed off.

The test command is `make ci`. It runs the sign-off command's function checks (design, bench, mutants,
coverage), the bench in the four-state simulator with a bad case, the credit hold's directed cases with
theirs, synthesis through placement with its own failure checks, equivalence of the placed netlist with the
RTL, the early sign-off run on the placed DEF, the layout and reset-pin checks, and the checks of the flow on
bad inputs.

`make signoff` builds everything from a clean checkout: the base layout to GDS with its boundary and spares,
the ECO stage and the spare check after it, the project's own checks on both layouts, the four-state testbench
runs, the gates' activity and the flop classes, then the four sign-off runs side by side (`signoff/shaper.toml`,
`signoff/shaper_eco.toml`, `signoff/shaper_125.toml`, `signoff/shaper_125_eco.toml`, three cores each), the
memory test's power and drop at both grades (`make mbist-power`), the hold-margin report, the hand-off views
of both revisions from sign-off's parasitics with their comparisons and bad cases, the port-slack and clock-gate
reports at both grades, the spares' picture and the credit hold's cases. `SIGNOFF_FLAGS=--record` makes its
sign-off runs the record runs. It took 77 minutes on a clean checkout in release run 20. `make release` then
runs `signoff run --release` on the four configurations, side by side, on that build (59 minutes). Four runs side by side take about 27 GB of memory; a second build beside them ran
the machine out of memory once, and `make drc-extra` (about 11 GB) beside them nearly did. `make drc-extra` runs the kit's extra DRC rules on the base and the ECO layouts
(about an hour, side by side).

Other targets: `make synth`, `make place`, `make layout`, `make eco`, `make views`, `make views-compare-release`,
`make views-compare-bad`, `make views-parasitics-bad`, `make hold-margin`, `make port-slack`, `make clock-gates`,
`make equiv`, `make early`, `make checks`, `make spares-check`, `make bench-four-state`, `make hold-cases`,
`make gate-activity`, `make flop-classes`. The views are written into `build/pnr/views/`.

### Building an earlier release

Each release is built from its own commit, in a worktree and build folder of its own, so that it can't mix
with the current build:

    git worktree add ../huashan-1.3 522aa9f
    cd ../huashan-1.3 && mkdir -p /var/cache/huashan-1.3 && ln -s /var/cache/huashan-1.3 build
    make signoff        # both revisions of 1.3 at 115 MHz
    make release        # their --release runs

Release 1.3 closes at 8.695 ns only and times with the kit folder's cell Liberty. Releases 1.2 (`12857e1`, with
its metal-only revision), 1.1 (`ccb6297`) and 1.0 (`d4c6768`) are built the same way. Release 1.3's base views
are also stored in `views/release-1.3/`, which `make views-compare-release` reads by default.

The block is flat, one level, so there is no flat timing across a hierarchy to run.
