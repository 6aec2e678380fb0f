# Huashan-SHP

Huashan-SHP is the ATM cell shaper of the line card's OC-48 upstream trunk, built as a hard block in
IHP SG13G2 in two speed grades, 115 MHz and 125 MHz. It paces up to 1,024 VBR connections, each policed by a
peak-rate and a sustainable-rate GCRA in virtual-scheduling form, and every 16 cycles it sends the connection
with the earliest eligible time to the trunk framer over a credit-based link. Cell pointers arrive from the
queue manager on a valid/ready link, and traffic descriptors and connection state are reached over AXI4-Lite.
The block holds a ten-level pipelined heap (six levels in flops, four in SRAM) and twelve SRAMs, which it
can test itself; a five-level derivative moves one heap level into a thirteenth SRAM.

![routed layout](runs/shaper-routed.png)

*Routed layout of the six-level base revision, release 1.4's run 19 (runs/release-5.rst), which release 1.5
rebuilds byte for byte: state and descriptor SRAMs along the north edge, heap SRAMs along the south edge, link
SRAMs in the middle row at the east end.*

## Release 1.5

Release 1.5 is built from commit `5f8f99d`; its figures come from that commit, and later commits change only
documents and run records. Releases are named by commit, since a checkout of main carries no tags
(runs/releases.rst lists them). It holds two configurations of the block for the same slot of the chip, each in
two revisions (the base and its hold and transition ECO: 0.06 ns hold uncertainty, 0.9 ns maximum transition):

* the six-level block, as released in 1.4, at both speed grades: `clk` at 8.695 ns or 8.0 ns, `axi_aclk` at
  17.39 ns or 16.0 ns, 7.19 M or 7.81 M departures a second. Release 1.5's RTL and flow rebuild its netlist,
  routed DEFs and views byte for byte;
* the five-level derivative (`FLOP_LEVELS = 5`, `design_fl5.json`, `make ... VARIANT=fl5`): heap level 5 moves
  into a thirteenth SRAM, `u_hp5`, in the same outline, pins, power grid and interface, with 807 fewer flops,
  signed off at 115 MHz.

The six sign-off configurations are `signoff/shaper.toml`, `shaper_eco.toml`, `shaper_125.toml`,
`shaper_125_eco.toml`, `shaper_fl5.toml` and `shaper_fl5_eco.toml`. Release run 22 ran `make signoff` on a clean
checkout of the release commit, which already held the derivative's record rows (105 minutes, exit 0, every
sign-off run passing its record checks), and then `make release`: the six `--release` runs ended in **SIGNOFF
PASS** with nothing open (31, 31, 32, 32, 31 and 32 checks), so the six-level block is signed off at both grades
and the derivative at 115 MHz, in both revisions (runs/release-6.rst). The chip team's document is *Huashan-SHP integration notes* (doc/integration.rst), which says which views and
constraints go with each configuration and grade.

![routed layout of the derivative](runs/shaper-fl5-placed.png)

*Placed layout of the derivative (run fl5-1c, runs/fl5-1.rst): state and descriptor SRAMs along the north
edge, heap SRAMs along the south edge, link SRAMs in the middle row at the east end and `u_hp5` in the middle row
above `u_hp6`.*

## Targets and measured figures

The six-level block's figures are release 1.4's record runs (run 19), whose layouts release 1.5 rebuilds byte
for byte; the derivative's come from its record runs (run 21, runs/release-6.rst). Where a cell gives two
figures for the six-level block, the first is at 115 MHz and the second at 125 MHz.

| target | six-level block, base | six-level block, ECO | derivative, base | derivative, ECO |
|---|---|---|---|---|
| setup, slow corner, `func` (derivative: 8.695 ns, AXI 17.39 ns; its 8.0 ns figure stated) | +0.995 / +0.300 ns | +0.994 / +0.299 ns | +0.866 ns (+0.170 ns at 8.0 ns) | +0.883 ns (+0.187 ns at 8.0 ns) |
| setup, `shift` and `capture` at 40 ns | +25.48 ns | +25.48 ns | +25.33 ns | +25.33 ns |
| hold, fast corner (0.04 ns base, 0.06 ns ECO uncertainty) | +0.125 ns | +0.104 ns | +0.146 ns | +0.098 ns |
| transition: 1.5 ns base; 0.9 ns ECO, at most 5% of instances touched, setup kept | 0.351 ns worst | 0.892 ns; 74 of 50,278 (0.15%) | 1.298 ns worst | 0.871 ns; 87 of 48,566 (0.18%) |
| function: twelve runs pass; 16-cycle intervals, 1,024 backlogged, 0 GCRA violations | 16.0, 16.0, 1,024, 0; on the RTL, four-state and gate level | same RTL | 16.0, 16.0, 1,024, 0 (7.19 Mcells/s); on the RTL, four-state and gate level | same RTL |
| memory test | twelve SRAMs, faults found and attributed; 14,340 cycles, 124.7 / 114.7 µs | same RTL | thirteen SRAMs, `u_hp5`'s faults found and attributed (select 12); 14,340 cycles, 124.7 µs | same RTL |
| power, IR: workload at most 17.5 mW, IR at most 3%; memory test drop at most 3% | 12.34 / 13.41 mW, 0.08%; test 90.3 / 98.2 mW, 0.23% / 0.25% | 12.34 / 13.41 mW | 12.55 mW, 0.08%; test 83.6 mW, 0.29% | 12.55 mW, 0.08% |
| size at synthesis | 30,990 cells (29,367 without buffers and ties), as release 1.4 | same netlist | 30,573 (28,879) against the ceiling of 56,000; 6,282 flops against 7,089; 527,131 µm² of cells against 565,367; 1.119 mm² of macros against 1.069 | same netlist |
| outline, pins, grid | release 1.4's; views equal | LEF equal to the base's | release 1.4's; LEF equal but antenna figures (`make views-compare-release`) | LEF equal to the base's |
| boundary: buffers within 30 µm, flops within 80 µm | 28.7 µm, 68.0 µm | the base's | 28.7 µm, 68.0 µm | the base's |
| spares: every logic cell within 300 µm of a group, 200 µm in the units | 55 groups, 246 µm, 157 µm | the base's | 53 groups (1,060 cells, 371 ties), 256.5 µm, 167.8 µm | the base's |
| scan: eight chains at 25 MHz over every flop | 7 x 1,009 or 1,010 + 135 | the base's | 7 x 893 + 137 (6,388 flops) | the base's |
| DRC, LVS, extra DRC rules | 0, clean, 0 markers (release 1.4's layouts) | 0, clean, 0 markers | 0, clean, 0 markers (run 23) | 0, clean, 0 markers (run 23) |
| hold cells under 8% of cell area | 2.45% | 2.46% | 2.43% | 2.44% |
| coverage; mutants (26 of 30, 14 of 20 control) | 99.3%, 99.0%; 29 of 30, 19 of 20 | same RTL | 99.3%, 99.0%; 29 of 30, 19 of 20 | same RTL |

The power figures are estimates from simulations without cell delays at the typical corner, with the SRAMs'
power from their Liberty views.

## Closed and open

Closed for release 1.5:

* The five-level derivative: its specification section, reviewed before any RTL changed (design review cases
  97 to 106); the thirteenth SRAM in the memory test with the register map of both configurations; `u_hp6`'s
  loop pin; `u_hp5` placed in the middle row above `u_hp6` after a first placement on `u_hp6`'s pin edge failed
  (runs/fl5-1.rst); four fixes from its first sign-off runs (runs/fl5-2.rst); both revisions signed off at
  115 MHz.
* The six-level block unchanged: release 1.5's RTL and flow give release 1.4's netlist, routed DEFs and views
  byte for byte, which was checked after every change.
* The bench runs both configurations from their design descriptions; its diff against release 1.4 was reviewed
  for weakened checks (none; two gaps in the new checks closed, design review cases 107 and 108).
* The cell Liberty revision: both configurations timed with the kit's 0.1.4 (runs/liberty-1.rst,
  integration notes).
* The X inputs of sign-off's rtl check traced to their source (runs/xtrace-1.rst); the one X the RTL made itself
  is gone.
* Six configurations in `make signoff` and `make release`, in waves of at most four; CI checks the derivative's
  function, synthesis and equivalence.
* The kit's extra DRC rules on all four layouts: 0 markers (release 1.4's run 20 for the six-level block, whose
  layouts release 1.5 rebuilds byte for byte; run 23 for the derivative, runs/release-6.rst).

Open, with the reason:

* With the kit's cell Liberty 0.1.4 the six-level block misses 125 MHz by 0.025 ns (base) and 0.026 ns (ECO),
  and the derivative would miss 8.0 ns by up to 0.095 ns; sign-off times with the platform's 0.1.3.
* The derivative's layout differs from the six-level block's in four places for its own reasons: routing
  reserves of 0.25 on Metal3 and 0.05 on Metal4, inverter pairs on three loop nets, and reset bypasses kept as
  muxes of their own (the six-level block keeps its netlist).
* Sign-off's rtl check still leaves 43 compare points to random cycles and 268 heap SRAM inputs out of its random
  comparison; both are explained (specification, section Reset), and the mask that would remove the 43 points
  was not taken, since it changes the six-level netlist.
* The equivalence job in CI still takes don't-cares, now for the memory test control's detail reads past the
  last SRAM (`tools/README.rst`).
* make gate-activity names its groups by the six-level block.
* A layout stage whose last checks stop the flow after its database is written (the routing stage's loop-net
  check, for one) leaves that database in place, and a later `make` takes it as current, since the stage's
  inputs did not change. The stage's log then holds a `LAYOUT-FAIL` line (none in run 23's layout logs); the make
  rules do not delete such outputs.
* Carried from 1.4: the sequencer class closed by the flow's sizing; mutants 7 and 90 survive (argued); the
  credit-hold case runs inside `test=framer_reset`; a logical checkerboard; the test power is an estimate;
  only the compare registers are fenced; no fill and no density check; the power figures are estimates.

`signoff/pending` is empty.

## Release notes

Release 1.5 (`5f8f99d`), against release 1.4 (`f86714e`):

* RTL: the level count from the define `SHP_FLOP_LEVELS` with an assertion that it is 5 or 6; the memory test's
  SRAM count a parameter, `u_hp5` as SRAM 12 in the derivative; `u_hp6`'s loop pin at five levels; the reset
  bypasses kept as muxes in the derivative; the heap's pair-flag read within its array. At six levels the
  netlist is release 1.4's.
* Bench: both configurations, `u_hp5`'s faults planted and attributed, the SRAMs present checked against the
  level count.
* Flow: `VARIANT=fl5` builds the derivative under `build/fl5`; `u_hp5` in the middle row; its loop pin, test
  band and routing reserves; single-size loop drivers get an inverter pair; an output's inverter pairs are
  passed at the boundary; `make liberty-revision`; the comparison against release 1.4's views
  (`views/release-1.4/`).
* Sign-off: `signoff/shaper_fl5.toml`, `shaper_fl5_eco.toml`, `shaper_fl5_mbist_power.toml`, the derivative's
  locked limits `signoff/shaper-fl5.limits.toml`.

Release 1.4 (`f86714e`): the 125 MHz grade (runs/release-5.rst). Release 1.3 (`522aa9f`): memory test, credit
hold in the RTL, capture mode, port boundary (runs/release-4.rst). Release 1.2 (`12857e1`): spare cells and the
metal-only revision with the credit hold (runs/release-3.rst). Release 1.1 (`ccb6297`): reset only on control
state, 98 clock gates (runs/release-2.rst). Release 1.0 (`d4c6768`): the ECO revision and the hand-off views
(runs/release-1.rst).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; top `shaper` |
| `tb/` | self-checking testbench, its reference model, the SRAM models with planted faults, the credit-hold cases, and the harnesses of the netlist checks |
| `tests/` | test inputs written here: bad inputs of the project's own checks, the sign-off fault patch, the clock-gate probe, and the random bench and heap monitor of the X trace |
| `constraints/` | SDC: shared part, flow file, the `func` mode of each speed grade, `shift` and `capture`, the ECO's and the views' |
| `flow/` | layout stages from floorplan to GDS with the port boundary and the spare cells, the ECO stage, the views and the timing reports, the pin locations, and their make rules |
| `scripts/` | the project's own checks, the view comparison, flop classes, spare report, the marked pictures and the pin-location generator |
| `views/` | release 1.4's boundary views, as its release build wrote them, stored for the comparison |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations of both configurations' revisions at their grades and their shared part, the locked limits of each grade and of the derivative, and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, releases, run records and pictures |

## Building and testing

The project needs the machine's EDA tools (see `tools/README.rst` for which tool runs each step), the IHP
SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which judges every check. Only its verdict
SIGNOFF PASS counts as signed off.

The test command is `make ci`. It runs the sign-off command's function checks (design, bench, mutants,
coverage), the bench in the four-state simulator with a bad case, the credit hold's directed cases with
theirs, synthesis through placement with its own failure checks, equivalence of the placed netlist with the
RTL, the early sign-off run on the placed DEF, the layout and reset-pin checks, the checks of the flow on
bad inputs, and for the derivative its function checks in both simulators with the bad cases of its loop pin
and level count, its synthesis and equivalence (12 passed in 9 minutes on a clean clone of `1940a0f`, and in 14 minutes of `0ea766e`).

`make signoff` builds everything from a clean checkout, for the six-level block and then the derivative: the
base layout to GDS with its boundary and spares, the ECO stage and the spare check after it, the project's own
checks on both layouts, the four-state testbench runs, the gates' activity and the flop classes; then the six
sign-off runs (`signoff/shaper.toml`, `shaper_eco.toml`, `shaper_125.toml`, `shaper_125_eco.toml`,
`shaper_fl5.toml`, `shaper_fl5_eco.toml`) in waves of at most four that share twelve cores; the memory test's
power and drop (`make mbist-power`, three runs); for each configuration the hold-margin report, the hand-off
views from sign-off's parasitics with their comparisons and bad cases, the port-slack and clock-gate reports and
the cell Liberty revision's figures (`make liberty-revision`); the spares' picture and the credit hold's cases.
`SIGNOFF_FLAGS=--record` makes its sign-off runs the record runs. `make release` then runs `signoff run
--release` on the six configurations, in the same waves, on that build. Four runs side by side take about 27 GB
of memory; a second build beside them ran the machine out of memory once. `make drc-extra` (add `VARIANT=fl5`
for the derivative) runs the kit's extra DRC rules on the base and the ECO layouts, about an hour side by side
and about 11 GB, so it runs apart from the sign-off runs.

Other targets: `make synth`, `make place`, `make layout`, `make eco`, `make views`, `make views-compare-release`,
`make views-compare-bad`, `make views-parasitics-bad`, `make hold-margin`, `make port-slack`, `make clock-gates`,
`make equiv`, `make early`, `make checks`, `make spares-check`, `make bench-four-state`, `make hold-cases`,
`make gate-activity`, `make flop-classes`, `make liberty-revision`. Each takes `VARIANT=fl5` for the derivative,
which builds under `build/fl5`. The views are written into `build/pnr/views/` and `build/fl5/pnr/views/`.

### Building an earlier release

Each release is built from its own commit, in a worktree and build folder of its own, so that it can't mix
with the current build:

    git worktree add ../huashan-1.4 f86714e
    cd ../huashan-1.4 && mkdir -p /var/cache/huashan-1.4 && ln -s /var/cache/huashan-1.4 build
    make signoff        # both revisions of 1.4 at both grades, four sign-off runs
    make release        # their --release runs

Release 1.4 (`f86714e`) builds the six-level block only. Release 1.5's six-level block is the same layout byte
for byte, so release 1.4's views are also stored in `views/release-1.4/`, which `make views-compare-release`
reads by default. Release 1.3 (`522aa9f`) closes at 8.695 ns only and times with the kit folder's cell Liberty;
releases 1.2 (`12857e1`, with its metal-only revision), 1.1 (`ccb6297`) and 1.0 (`d4c6768`) are built the same
way.

The block is flat, one level, so there is no flat timing across a hierarchy to run.
