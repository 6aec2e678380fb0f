# Huashan-SHP

Huashan-SHP is the ATM cell shaper of the line card's OC-48 upstream trunk, built as a hard block in
IHP SG13G2 in two speed grades, 115 MHz and 125 MHz. It paces up to 1,024 VBR connections, each policed by a
peak-rate and a sustainable-rate GCRA in virtual-scheduling form, and every 16 cycles it sends the connection
with the earliest eligible time to the trunk framer over a credit-based link. Cell pointers arrive from the
queue manager on a valid/ready link, and traffic descriptors and connection state are reached over AXI4-Lite.
The block holds a ten-level pipelined heap (six levels in flops, four in SRAM) and twelve SRAMs, which it
can test itself; a five-level derivative moves one heap level into a thirteenth SRAM.

![routed layout](runs/release-7-routed.png)

*Routed layout of the six-level base revision of release 1.6 (release run 24, runs/release-7.rst): state and
descriptor SRAMs along the north edge, heap SRAMs along the south edge, link SRAMs in the middle row at the east
end.*

## Release 1.6

Release 1.6 is built from commit `8df962c`; its figures come from that commit. Later commits change documents,
run records, the checks of the register access's and the enqueue's waits (a script, its make targets and the
credit-hold latency case's limit) and the folder that `make drc-extra` writes to, none of which goes into a
layout or a sign-off run. Releases are named by commit, since a checkout of main carries no tags (runs/releases.rst
lists them). It mends two defects of release 1.5's RTL, which both configurations share:

* the AXI target passes a request to the core only at an edge where its valids and readies are high, so a
  request that the master withdraws at an AXI reset is no longer carried out (before, a write offered when
  `axi_aresetn` fell could set `credit_hold`, change a descriptor word or start a memory test);
* the scrubber raises a TAT only up to the `now` of the cycle in which its job is picked, so a departure decided
  in the slot of its connection's scrub gets TAT' = max(t, TAT) + I exactly (before, a scrub that ended in the
  next slot made the update, and the connection's next E, one slot late).

Both configurations were laid out again from the mended RTL, each in two revisions (the base and its hold and
transition ECO: 0.06 ns hold uncertainty, 0.9 ns maximum transition):

* the six-level block at both speed grades: `clk` at 8.695 ns or 8.0 ns, `axi_aclk` at 17.39 ns or 16.0 ns,
  7.19 M or 7.81 M departures a second;
* the five-level derivative (`FLOP_LEVELS = 5`, `design_fl5.json`, `make ... VARIANT=fl5`): heap level 5 in a
  thirteenth SRAM, `u_hp5`, in the same outline, pins, power grid and interface, signed off at 115 MHz.

The six sign-off configurations are `signoff/shaper.toml`, `shaper_eco.toml`, `shaper_125.toml`,
`shaper_125_eco.toml`, `shaper_fl5.toml` and `shaper_fl5_eco.toml`. Release run 24 ran `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of `c87abd7`, whose RTL, flow and constraints are the release's: it
rebuilt both configurations and their own checks and made the six record runs (SIGNOFF PASS each). Release run
25 then ran `make release` on that build at the release commit, which adds the record rows and the final bench:
the six `--release` runs ended in **SIGNOFF PASS** with nothing open and their record checks passing (31, 31, 32, 32, 31 and 32 checks; 80 minutes, exit 0), so the six-level block is signed off at both grades and the derivative at 115 MHz, in both revisions (runs/release-7.rst). The chip team's document is *Huashan-SHP integration notes*
(doc/integration.rst), which says which views and constraints go with each configuration and grade.

![routed layout of the derivative](runs/release-7-fl5-routed.png)

*Routed layout of the derivative's base revision (release run 24): as the six-level block, with `u_hp5` in the
middle row above `u_hp6`.*

## Targets and measured figures

The figures come from the record runs of release run 24 (runs/release-7.rst). Where a cell gives two figures for
the six-level block, the first is at 115 MHz and the second at 125 MHz.

| target | six-level block, base | six-level block, ECO | derivative, base | derivative, ECO |
|---|---|---|---|---|
| setup, slow corner, `func` (derivative: 8.695 ns, AXI 17.39 ns; its 8.0 ns figure stated) | +0.893 / +0.198 ns | +0.963 / +0.268 ns | +0.921 ns (+0.217 ns at 8.0 ns) | +0.923 ns (+0.220 ns at 8.0 ns) |
| setup, `shift` and `capture` at 40 ns | +25.56 ns | +25.58 ns | +25.55 ns | +25.56 ns |
| hold, fast corner (0.04 ns base, 0.06 ns ECO uncertainty) | +0.130 ns | +0.079 ns | +0.143 ns | +0.109 ns |
| transition: 1.5 ns base; 0.9 ns ECO, at most 5% of instances touched, setup kept | 0 pins over; 1.230 ns worst in the flow | 0 pins over; 0.764 ns worst in the flow; 193 of 49,414 touched (0.39%) | 0 pins over; 1.066 ns worst in the flow | 0 pins over; 0.787 ns worst; 189 of 48,599 touched (0.39%) |
| function: twelve runs pass; 16-cycle intervals, 1,024 backlogged, 0 GCRA violations | 16.0, 16.0, 1,024, 0; on the RTL, four-state and gate level | same RTL | 16.0, 16.0, 1,024, 0 (7.19 Mcells/s); on the RTL, four-state and gate level | same RTL |
| memory test | twelve SRAMs, faults found and attributed; 14,340 cycles, 124.7 / 114.7 µs | same RTL | thirteen SRAMs, `u_hp5`'s faults found and attributed (select 12); 14,340 cycles, 124.7 µs | same RTL |
| power, IR: workload at most 17.5 mW, IR at most 3%; memory test drop at most 3% | 12.10 / 13.15 mW, 0.08% / 0.09%; test 90.4 / 98.3 mW, 0.24% / 0.26% | 12.09 / 13.14 mW | 12.93 mW, 0.09%; test 83.8 mW, 0.21% | 12.93 mW, 0.09% |
| size at synthesis | 30,991 cells (29,187 without buffers and ties) | same netlist | 30,607 (28,936) against the ceiling of 56,000; 6,282 flops against 7,089 | same netlist |
| outline, pins, grid | release 1.5's; LEF equal to release 1.5's but the antenna lines; 348 of 350 port arcs moved, 22 by more than 0.2 ns | LEF equal to the base's | release 1.5's; LEF equal to release 1.5's but the antenna lines; its own port arcs (integration notes) | LEF equal to the base's |
| boundary: buffers within 30 µm, flops within 80 µm | 28.7 µm, 68.0 µm | the base's | 28.7 µm, 68.0 µm | the base's |
| spares: every logic cell within 300 µm of a group, 200 µm in the units | 50 groups (1,000 cells, 350 ties), 268.9 µm, 169.1 µm | the base's | 53 groups (1,060 cells, 371 ties), 267.2 µm, 168.1 µm | the base's |
| scan: eight chains at 25 MHz over every flop | 7 x 1,007 or 1,008 + 135 | the base's | 7 x 892 or 893 + 139 (6,388 flops) | the base's |
| DRC, LVS | 0, clean | 0, clean | 0, clean | 0, clean |
| hold cells under 8% of cell area | 2.20% | 2.21% | 2.46% | 2.47% |
| coverage; mutants (26 of 30, 14 of 20 control) | 99.3%, 99.0% (release runs, final bench); 29 of 30, 19 of 20 | same RTL | 99.3%, 99.0%; 29 of 30, 19 of 20 | same RTL |

The power figures are estimates from simulations without cell delays at the typical corner, with the SRAMs'
power from their Liberty views. The kit's extra DRC rules (`make drc-extra`, 862 rules) found no marker on
release 1.6's four layouts, rebuilt from its sources after the release (runs/drc-extra-2.rst).

## Closed and open

Closed after release 1.6, in documents and checks only:

* A register access can wait behind look-aheads that are repeated because an insert swapped into S while a
  look-ahead ran, and the look-ahead then wrote its own connection over the swapped head. The count of the jobs
  ahead of a register access now includes them (specification, sections Connection sequencer and Credit hold).
  A search of every pick order that the job rules allow puts the register job at most 34 cycles after the
  acceptance (`make access-bound`, with a bad case, in CI), so the interface now gives 36 + 16 r cycles from the
  acceptance of a write to 0x400C to H, and 40 + 16 r cycles to the response of every request, where it gave
  21 + 16 r and 25 + 16 r. The same search, run for a cell in the enqueue buffer, accepts an offered cell
  within 44 cycles, inside the interface's 48. No cell, time or read value changes, and the RTL is release 1.6's.
* The kit's extra DRC rules ran on release 1.6's four layouts, built again from the release's sources at 8 threads:
  no marker on the six-level block's or the derivative's base and ECO revisions (runs/drc-extra-2.rst). `make
  drc-extra` now makes its sign-off folder itself, so it also runs on a fresh build.

Closed for release 1.6:

* A write or read offered to the AXI target and withdrawn at an AXI reset is not carried out. The bench no longer
  counts an offered request as in flight, and `test=resets` withdraws nine writes (0x400C, a descriptor word, the
  memory test's start bit) and six reads in their ready cycle, each of which must leave no trace.
* A departure decided in the slot of its connection's scrub, with the scrub job running into the next slot,
  leaves TAT_p = t + I_p and TAT_s = t + I_s (`test=resets`, eight tries). The other jobs that read `now` after
  their first cycle were read for the same fault and are not affected (runs/mend-1.rst).
* Both cases fail on the unmended RTL and pass on the mended one in both configurations; a reviewer with no part
  in them found three gaps, all closed (design review cases 109 to 116).
* The layout flow times its slow corner at sign-off's capacitance scale after routing and in the ECO stage. The
  first layout of the mended RTL met 8.0 ns by only 0.025 ns at sign-off, where the flow read +0.312 ns
  (runs/mend-1.rst).
* Both configurations laid out again, the ECO on each, and the six configurations signed off again.
* The interface states what the block does where it left the outcome open or said it wrongly: a request answered
  by the edge of a core reset, `now` after the stopping minimum departs, a request accepted right after a memory
  test, the captured state high word after an AXI reset, unnamed register bits, the count r of written
  connections, the response time of every request, when a state read shows a departure or a
  cell, and a core reset before a test begins. The integration notes no longer say that no crossing register
  sits behind a clock gate.
* With the kit's cell Liberty 0.1.4 every configuration now meets its grades on sign-off's parasitics (make
  liberty-revision): the six-level block at 125 MHz by +0.074 ns (base) and +0.081 ns (ECO), where release 1.5
  missed by 0.025 and 0.026 ns, and the derivative at 8.0 ns by +0.134 and +0.037 ns. Sign-off times with the
  platform's 0.1.3, and its choice is not changed.
* The metal-only revision's patches and scripts of release 1.2 are kept in `eco/`, outside the build and CI; they
  run at `12857e1`, from their places there.

Open, with the reason:

* The derivative's layout differs from the six-level block's in four places for its own reasons: routing
  reserves of 0.25 on Metal3 and 0.05 on Metal4, inverter pairs on three loop nets, and reset bypasses kept as
  muxes of their own.
* Sign-off's rtl check still leaves compare points to random cycles and heap SRAM inputs out of its random
  comparison; both are explained (specification, section Reset).
* The equivalence job in CI still takes don't-cares, for the memory test control's detail reads past the last
  SRAM (`tools/README.rst`).
* make gate-activity names its groups by the six-level block.
* The enqueue's mean rate of one cell every 16 cycles was not worked through with the repeated look-aheads,
  which can also go ahead of an enqueue. The bench's enqueue load cases pass.
* The late E under load that the scrub defect caused is not a case of its own; the TAT checks catch its cause
  (design review case 114).
* A layout stage whose last checks stop the flow after its database is written (the routing stage's loop-net
  check, for one) leaves that database in place, and a later `make` takes it as current. The stage's log then
  holds a `LAYOUT-FAIL` line (none in run 24's layout logs).
* Carried from 1.5: the sequencer class closed by the flow's sizing; mutants 7 and 90 survive (argued); the
  credit-hold case runs inside `test=framer_reset`; a logical checkerboard; the test power is an estimate;
  only the compare registers are fenced; no fill and no density check; the power figures are estimates.

`signoff/pending` is empty.

## Release notes

Release 1.6 (`8df962c`), against release 1.5 (`5f8f99d`):

* RTL: the AXI target's take states commit on the handshake only; the scrub takes `now` at its pick.
* Bench: an offered request is in flight only after its handshake; withdrawn writes and reads at an AXI reset and
  departures beside a late scrub in `test=resets`.
* Flow: the routing and ECO stages time the slow corner at sign-off's capacitance scale.
* Both configurations laid out anew; every port arc may have moved, so the chip must time with release 1.6's
  views.

Release 1.5 (`5f8f99d`): the five-level derivative beside the six-level block (runs/release-6.rst). Release 1.4
(`f86714e`): the 125 MHz grade (runs/release-5.rst). Release 1.3 (`522aa9f`): memory test, credit hold in the
RTL, capture mode, port boundary (runs/release-4.rst). Release 1.2 (`12857e1`): spare cells and the metal-only
revision with the credit hold (runs/release-3.rst). Release 1.1 (`ccb6297`): reset only on control state, 98
clock gates (runs/release-2.rst). Release 1.0 (`d4c6768`): the ECO revision and the hand-off views
(runs/release-1.rst).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; top `shaper` |
| `tb/` | self-checking testbench, its reference model, the SRAM models with planted faults, the credit-hold cases, and the harnesses of the netlist checks |
| `tests/` | test inputs written here: bad inputs of the project's own checks, the sign-off fault patch, the clock-gate probe, and the random bench and heap monitor of the X trace |
| `constraints/` | SDC: shared part, flow file, the `func` mode of each speed grade, `shift` and `capture`, the ECO's and the views' |
| `flow/` | layout stages from floorplan to GDS with the port boundary and the spare cells, the ECO stage, the views and the timing reports, the pin locations, and their make rules |
| `scripts/` | the project's own checks, the view comparison, flop classes, spare report, the marked pictures, the pin-location generator and the search for the longest waits of a register access and an enqueue |
| `views/` | release 1.4's boundary views (also release 1.5's six-level views), as its release build wrote them, stored for the comparison |
| `eco/` | the metal-only revision's patches and scripts of release 1.2, which run at `12857e1`; outside the build |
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
theirs, the search for the longest waits of a register access and of an enqueue with their bad cases
(`make access-bound`), synthesis through placement with its own failure checks, equivalence of the placed netlist with the
RTL, the early sign-off run on the placed DEF, the layout and reset-pin checks, the checks of the flow on
bad inputs, and for the derivative its function checks in both simulators with the bad cases of its loop pin
and level count, its synthesis and equivalence (14 passed in 29 minutes on a clean clone of `e6a6bf8`, whose RTL, flow and constraints are the release's).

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
`make gate-activity`, `make flop-classes`, `make liberty-revision`, `make access-bound`. Each takes `VARIANT=fl5` for the derivative,
which builds under `build/fl5`. The views are written into `build/pnr/views/` and `build/fl5/pnr/views/`.

### Building an earlier release

Each release is built from its own commit, in a worktree and build folder of its own, so that it can't mix
with the current build:

    git worktree add ../huashan-1.5 5f8f99d
    cd ../huashan-1.5 && mkdir -p /var/cache/huashan-1.5 && ln -s /var/cache/huashan-1.5 build
    make signoff        # both configurations of 1.5, six sign-off runs
    make release        # their --release runs

Release 1.5 (`5f8f99d`) builds both configurations, with the RTL before this release's two mends. Release 1.4
(`f86714e`) builds the six-level block only, which release 1.5 rebuilt byte for byte, so its views, stored in
`views/release-1.4/`, are also release 1.5's six-level views; `make views-compare-release` reads them by
default. Release 1.3 (`522aa9f`) closes at 8.695 ns only and times with the kit folder's cell Liberty;
releases 1.2 (`12857e1`, with its metal-only revision), 1.1 (`ccb6297`) and 1.0 (`d4c6768`) are built the same
way.

The block is flat, one level, so there is no flat timing across a hierarchy to run.
