# Huashan-SHP

Huashan-SHP is the ATM cell shaper of the line card's OC-48 upstream trunk, built as a hard block in
IHP SG13G2 at 115 MHz. It paces up to 1,024 VBR connections, each policed by a peak-rate and a
sustainable-rate GCRA in virtual-scheduling form, and every 16 cycles it sends the connection with the
earliest eligible time to the trunk framer over a credit-based link. Cell pointers arrive from the queue
manager on a valid/ready link, and traffic descriptors and connection state are reached over AXI4-Lite.
The block holds a ten-level pipelined heap (six levels in flops, four in SRAM) and twelve SRAMs, which it
can test itself.

![routed layout](runs/shaper-routed.png)

*Routed layout of the base revision of release 1.3, release run 18 (runs/release-4.rst): state and descriptor
SRAMs along the north edge, heap SRAMs along the south edge, link SRAMs in the middle row at the east end.*

## Release 1.3

Release 1.3 is built from commit `522aa9f`; its figures come from that commit, and later commits change only
documents and run records. Releases are named by commit, since a checkout of main carries no tags
(runs/releases.rst lists them). It is the next full-mask base revision after release 1.2 and holds two
revisions of the block:

* the base revision, with a memory test of all twelve SRAMs at full speed (*Huashan-SHP interface*, section
  Memory test), the credit hold at 0x400C in the RTL (section Credit hold), capture as a sign-off mode, and a
  port boundary that is placed before anything else, so that the port arcs stay put;
* the ECO revision, the hold and transition ECO of the routed base (0.06 ns hold uncertainty, 0.9 ns maximum
  transition), made by the unchanged stage.

Outline, pins, SRAM placement, power grid, clocks and every target are release 1.2's. Release run 18 ran `make
signoff` on a clean checkout of `522aa9f` (54 minutes, exit 0) and then the two runs of `make release`, side by
side: `signoff run --release` on `signoff/shaper.toml` and `signoff/shaper_eco.toml` ended in **SIGNOFF PASS**
with nothing open (31 and 32 checks), so both revisions are signed off (runs/release-4.rst). The chip team's document is *Huashan-SHP integration notes* (doc/integration.rst).

## Targets and measured figures

Every figure below comes from the `--record` runs of release 1.3 (run 17, runs/release-4.rst) unless another
run is named.

| target | specification | base revision | ECO revision |
|---|---|---|---|
| function | 16-cycle decision and insert intervals, 1,024 backlogged, 0 GCRA violations; every run passes | 16.0, 16.0, 1,024, 0; 12 runs pass in Verilator, the four-state simulator and sign-off's gate-level check, the credit-hold case at the end of `test=framer_reset` | same RTL |
| memory test | all twelve SRAMs, March C- or stronger, two backgrounds; every planted fault detected and attributed | March C- with two mask elements under a checkerboard and a solid background; 60 planted faults (5 kinds in each SRAM) and a late one, each found in its own SRAM at its address and bit, on the RTL and both netlists (runs/mbist-1.rst) | same RTL |
| test time and power | stated and measured | 14,340 cycles (124.7 µs), 90.6 mW (estimate), static drop 0.23% | same RTL |
| setup, slow corner | met at 8.695 ns in `func`; met in `shift` and `capture` | +0.250 ns; +25.04 ns in both test modes | +0.250 ns; +25.04 ns |
| hold, fast corner | met in every mode (0.04 ns base, 0.06 ns ECO uncertainty) | +0.156 ns in every mode | +0.124 ns in every mode |
| transition | 1.5 ns base; 0.9 ns ECO, at most 5% of instances touched | met (0.361 ns worst) | 0.868 ns worst; 121 of 51,266 instances touched (0.24%) |
| power, IR | workload at most 17.5 mW; IR at most 3% on the workload and during the memory test | 11.80 mW (estimate), 0.08% (0.98 mV); memory test 0.23% (2.76 mV) | 11.80 mW, 0.08% |
| size | cells at synthesis reported, the memory test apart; spares re-derived | 32,300 (30,385 without buffers and ties), of which the memory test 6,841; 40 spare groups, 800 cells with 280 ties | same netlist |
| outline, pins, grid | release 1.2's | the same; LEF equal but antenna figures (`make views-compare-release`) | LEF equal to the base's |
| boundary | every port's buffer and flop within the stated distances; arcs over 0.2 ns from 1.2 explained | buffers at most 28.7 of 30 µm, flops 68.0 of 80 µm; 187 of the 350 arcs moved by more than 0.2 ns, each class with its cause in runs/boundary-1.rst | |
| scan | eight chains at 25 MHz, every flop but the stated ones in a chain | 7 x 993 + 135 flops, every flop | the base's |
| DRC, LVS, extra DRC rules | clean on the base and the ECO layout | 0 markers, clean; extra rules 0 markers (862 rules) | 0 markers, clean; extra rules 0 markers (862 rules) |
| hold cells | under 8% of cell area | 2.89% | 2.93% |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 control | 99.3%, 99.0%; 29 of 30, 19 of 20 | same RTL |

The power figures are estimates from simulations without cell delays at the typical corner, with the SRAMs'
power from their Liberty views.

## Release 1.3 against release 1.2

| figure | release 1.2 (run 15, `12857e1`) | release 1.3 (run 17) |
|---|---|---|
| cells at synthesis | 25,509 | 32,300 (memory test 6,841, port copies 185) |
| flops, clock gates | 5,879, 98 | 7,002, 113 |
| routed cells, standard-cell area (base) | 42,108, 698,359 µm² | 51,254, 843,408 µm² |
| power on the workload | 10.79 mW | 11.80 mW |
| setup slack, slow corner (base) | +0.371 ns | +0.250 ns |
| hold slack, fast corner (base, ECO) | +0.144 ns, +0.124 ns | +0.156 ns, +0.124 ns |
| ECO instances touched | 54 | 121 |
| capture mode | not timed | setup +25.04 ns, hold +0.156 ns (ECO +0.124 ns) |

## Closed and open

Closed for release 1.3:

* The credit hold is part of the RTL and the testbench of every revision. The metal-only revision of 1.2 is not
  carried on; see "Building an earlier release".
* The memory test: specified, reviewed before the RTL (design review cases 74 to 84), built, tested on the RTL
  and both netlists with planted faults, timed in `func` with no exception, and measured for time, power and
  drop (runs/mbist-1.rst).
* Capture is a sign-off mode of both configurations (runs/capture-1.rst), which covers review case 37.
* The port boundary: buffers and port flops fixed at the pins before global placement and measured by the
  layout check, every output from a flop, the views' timing from sign-off's parasitics, and the arcs compared
  with release 1.2's (runs/boundary-1.rst).

Open, with the reason:

* The credit-hold case runs at the end of `test=framer_reset`, and alone as `+test=credit_hold`, not as a run
  of its own: sign-off takes at most twelve runs, and the memory test needed two.
* The memory test's checkerboard is a logical one, since the kit does not give the macros' bit order, and
  coupling between two bits of the same parity in one word is not sensitized.
* The test draws 90.6 mW (about 76 mA) for 124.7 µs, which the chip's supply must carry; the figure is an
  estimate from the typical corner.
* Only each checker's compare registers are held next to their SRAM; the other test registers are placed from
  the data flow, the link sequencer about 440 µm west of its row, because a placement box for them left
  global routing short.
* Mutants 7 and 90 survive, argued to change nothing at a port (runs/mutants-2.rst).
* Sign-off's RTL check passes, but notes that 13 of its 23,741 compare points, token bits whose D synthesis
  tied low, rest on 20,000 random cycles rather than on a proof.
* No `[[allow]]` names the spare cells: sign-off's structure check judges constant outputs at the ports only.
* Unchanged: no metal fill and no density check on the block; the CI equivalence job takes one out-of-range read
  in the heap as don't-care (`tools/README.rst`); the power figures are estimates.

`signoff/pending` is empty.

## Release notes

Release 1.3 (`522aa9f`), against release 1.2 (`12857e1`):

* RTL: the memory test (`shp_mbist`, `shp_mbist_row`, `shp_mbist_check`, multiplexers in the SRAM wrappers,
  registers 0x4010 to 0x401C); the credit hold at 0x400C; `enq_ready`, the AXI readies and
  `dep_credit_ready` from port flops of their own.
* Layout: port buffers and flops fixed at the pins before global placement; the checkers' compare registers in
  bands along their SRAMs; spares re-derived (40 groups); Metal4 route adjustment 0.10.
* Sign-off: the mode `capture`; the bench's own SRAM models with planted faults; a `[[fault]]` that must fail
  the bench; `signoff/shaper_mbist_power.toml` for the test's power and drop.
* Testbench: `test=mbist` and `test=mbist_faults`; `test=resets` and one random run with both seeds, so the
  bench keeps twelve runs.
* Views: timing from sign-off's parasitics, one corner a session, the capture SDC, and the comparison with
  release 1.2's stored views (`views/release-1.2/`). Every port arc moved; see the integration notes.
* Removed: the metal-only revision's patches, stage and configuration.

Release 1.2 (`12857e1`): spare cells and the metal-only revision with the credit hold (runs/release-3.rst).
Release 1.1 (`ccb6297`): reset only on control state, 98 clock gates (runs/release-2.rst). Release 1.0
(`d4c6768`): the ECO revision and the hand-off views (runs/release-1.rst).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; top `shaper` |
| `tb/` | self-checking testbench, its reference model, the SRAM models with planted faults, the credit-hold cases, and the harnesses of the netlist checks |
| `tests/` | test inputs written here: bad inputs of the project's own checks, the sign-off fault patch, and the clock-gate probe |
| `constraints/` | SDC: shared part, flow file, the `func`, `shift` and `capture` sign-off modes, the ECO's and the views' |
| `flow/` | layout stages from floorplan to GDS with the port boundary and the spare cells, the ECO stage, the views and the timing reports, the pin locations, and their make rules |
| `scripts/` | the project's own checks, the view comparison, flop classes, spare report, the marked pictures and the pin-location generator |
| `views/` | release 1.2's boundary views, generated and stored for the comparison |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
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
the project's own checks, the whole sign-off run, the hold-margin report, the four-state testbench runs, the
gates' activity and the flop classes, the ECO stage and the spare check after it, the ECO's sign-off run, the
hand-off views of both revisions from sign-off's parasitics with their comparisons and bad cases, the
port-slack and clock-gate reports, the spares' picture and the credit hold's cases, and the memory test's
power and drop (`make mbist-power`). It took 54 minutes on 8 threads in release run 18. `make release`
then runs `signoff run --release` on `signoff/shaper.toml` and `signoff/shaper_eco.toml` on that build.
`make drc-extra` runs the kit's extra DRC rules on the base and the ECO layouts (about an hour,
side by side).

Other targets: `make synth`, `make place`, `make layout`, `make eco`, `make views`, `make views-compare-release`,
`make views-compare-bad`, `make views-parasitics-bad`, `make hold-margin`, `make port-slack`, `make clock-gates`,
`make equiv`, `make early`, `make checks`, `make spares-check`, `make bench-four-state`, `make hold-cases`,
`make gate-activity`, `make flop-classes`. The views are written into `build/pnr/views/`.

### Building an earlier release

Each release is built from its own commit, in a worktree and build folder of its own, so that it can't mix
with the current build:

    git worktree add ../huashan-1.2 12857e1
    cd ../huashan-1.2 && mkdir -p /var/cache/huashan-1.2 && ln -s /var/cache/huashan-1.2 build
    make signoff        # all three revisions of 1.2, the metal-only one included
    make release        # their --release runs

Release 1.2's `make signoff` builds its metal-only revision too (`make metal`, `signoff/shaper_metal.toml`),
whose patches, stage and configuration are in that commit only. Releases 1.1 (`ccb6297`) and 1.0 (`d4c6768`)
are built the same way. Release 1.2's base views are also stored in `views/release-1.2/`, which
`make views-compare-release` reads by default.

The block is flat, one level, so there is no flat timing across a hierarchy to run.
