Huashan-SHP integration notes
=============================

Huashan-SHP is the ATM cell shaper of the OC-48 upstream trunk. It is one flat hard macro in IHP SG13G2 with
twelve SRAMs, placed as a 4:1 strip between the queue manager to the north and the trunk framer to the south.
It runs on a core clock of 115 MHz or 125 MHz, its two speed grades, with an AXI4-Lite clock of half that rate
from the same root. The behaviour at the ports is specified in *Huashan-SHP interface*, and the design,
floorplan and budgets in *Huashan-SHP specification*.

The outline is fixed at RTL freeze: the core is 3477.12 x 869.40 um and the die 3497.28 x 892.08 um
(3.120 mm2), with the core 10.08 um in from the west edge and 11.34 um from the south edge.

Release 1.6 (commit ``8df962c``) holds two configurations of the block for the same slot of the chip, each in two
revisions, the base and its hold and transition ECO. Both were laid out anew for 1.6 from RTL that mends two
defects of release 1.5, so their netlists, layouts and views are new:

* the six-level block, signed off at both speed grades;
* the five-level derivative (section `Five-level derivative`_), with a thirteenth SRAM, the same outline, pins,
  power grid and cell name, signed off at the 115 MHz grade only.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 18 34

   * - grade
     - ``clk``
     - ``axi_aclk``
     - departures
     - sign-off configurations and ``func`` constraints
   * - 115 MHz
     - 8.695 ns
     - 17.39 ns
     - 7.19 M a second
     - ``signoff/shaper.toml``, ``signoff/shaper_eco.toml``; ``shaper_func.sdc``, ``shaper_eco_func.sdc``
   * - 125 MHz
     - 8.0 ns
     - 16.0 ns
     - 7.81 M a second
     - ``signoff/shaper_125.toml``, ``signoff/shaper_125_eco.toml``; ``shaper_func_125.sdc``,
       ``shaper_eco_func_125.sdc``

A chip picks its grade by the clock it gives the block; nothing inside the block is set for it. The six-level
block of release 1.6 can replace releases 1.5 to 1.0: outline, pins, layers and supply straps are theirs, and
the abstract equals release 1.5's, which is release 1.4's, except for the antenna figures of the pins. The
behaviour at the ports is theirs but for the two mends (*Huashan-SHP interface*). The AXI target carries out a
request only once it has been accepted at an edge where its valids and readies are high, so a write still
offered when ``axi_aresetn`` falls no longer takes effect. The scrubber takes ``now`` when its job is picked, so
it never raises a TAT above the t of a departure that waits to be applied. For the chip, timing and power
changed as well: every port arc but two moved (section `Release 1.6 against release 1.5`_), so the chip must time
the block with release 1.6's views, and the workload draws 0.24 mW less at 115 MHz.

Five-level derivative
---------------------

The derivative is the same RTL with five heap levels in flops instead of six: level 5 moves into a thirteenth
SRAM, ``u_hp5`` (64 x 64), placed in the middle row above ``u_hp6``. It has 807 fewer flops and 384 fewer cells
(30,607 at synthesis), the same throughput and the same behaviour at every port, and it drops into the
six-level block's place in the chip: the outline, pins, layers, supply straps and cell name (``shaper``) are the
same, and its LEF equals the six-level block's but for the antenna figures of the pins. Its own views and timing
must be used, since its port arcs are its own (section `Release 1.6 against release 1.5`_).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - six-level block
     - five-level derivative
   * - speed grades
     - 115 MHz and 125 MHz
     - 115 MHz; at 8.0 ns its setup slack is +0.217 ns (base) and +0.220 ns (ECO) with sign-off's parasitics,
       but it is not signed off at 125 MHz
   * - sign-off configurations
     - ``signoff/shaper.toml``, ``shaper_eco.toml``, ``shaper_125.toml``, ``shaper_125_eco.toml``
     - ``signoff/shaper_fl5.toml``, ``shaper_fl5_eco.toml``
   * - design description, build
     - ``design.json``, ``make signoff``
     - ``design_fl5.json`` (define ``SHP_FLOP_LEVELS=5``), ``make ... VARIANT=fl5``
   * - views
     - ``build/pnr/views/``
     - ``build/fl5/pnr/views/``, the same file names
   * - ``func`` constraints
     - ``shaper_func.sdc``, ``shaper_func_125.sdc`` and the ECO's
     - ``shaper_func.sdc`` and the ECO's; no 125 MHz file
   * - SRAMs, memory test result bits
     - twelve; 0x4014 bits 27 to 16, bit 28 reads 0
     - thirteen; bits 28 to 16, bit 28 is ``u_hp5``, select 12 shows its details
   * - memory test time
     - 14,340 cycles, 124.7 µs at 115 MHz
     - the same
   * - setup at 8.695 ns, hold at the fast corner (base / ECO)
     - +0.893 / +0.963 ns, +0.130 / +0.079 ns
     - +0.921 / +0.923 ns, +0.143 / +0.109 ns
   * - workload power, static drop at 115 MHz
     - 12.10 mW, 0.08%
     - 12.93 mW, 0.09%
   * - memory test power, static drop at 115 MHz
     - 90.4 mW, 0.24%
     - 83.8 mW, 0.21%
   * - flops, cells at synthesis, cell area at synthesis, macro area
     - 7,089, 30,991, 566,394 µm², 1.069 mm²
     - 6,282, 30,607, 527,618 µm², 1.119 mm²

Both columns come from the record runs of release run 24, and the memory test's figures from the ``make
mbist-power`` runs of the same build. The derivative's workload draws 0.83 mW more than the six-level block's,
0.63 mW of it in the clock network and 0.16 mW in the SRAMs, where ``u_hp5`` is read and written in every heap
operation. Power figures are estimates from simulations without cell delays and the SRAMs' typical Liberty
power. The register map and the memory test are the six-level block's but for bit 28 of 0x4014 and select 12;
software that reads the fail bits as a field of the SRAM count serves both.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 16 60 14

   * - edge
     - neighbour
     - pins
     - count
   * - north
     - queue manager
     - ``enq_valid``, ``enq_ready``, ``enq_conn[9:0]``, ``enq_ptr[10:0]``
     - 23
   * - south
     - trunk framer
     - ``dep_valid``, ``dep_conn[9:0]``, ``dep_ptr[10:0]``, ``dep_credit``, ``dep_credit_ready``
     - 24
   * - west
     - chip
     - ``s_axi_*`` (120 pins), ``clk``, ``axi_aclk``, ``rst_n``, ``axi_aresetn``, ``scan_en``, ``test_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - 142

The north and south pins leave a gap at the west end of their edge. Pin layers and positions are in the LEF.

Clocks
------

``clk`` (8.695 ns, or 8.0 ns at 125 MHz) and ``axi_aclk`` (17.39 ns, or 16.0 ns) must come from one root and arrive edge-aligned at the block's
ports, with ``axi_aclk`` rising on every second rising edge of ``clk``. The block times the two as synchronous
clocks and has no synchronizers between them, so they must never be driven from unrelated sources. Inside the
block the ``axi_aclk`` tree is padded at its root to the insertion delay of the ``clk`` tree at both corners,
which keeps the registers of both domains aligned when the ports are. The ``clk`` tree holds 113 clock gates
(15 of them for the memory test), or 86 in the derivative (16 for the memory test), which ``scan_en`` opens in
shift, and the ``axi_aclk`` tree has none. Three gated registers take data that starts at the AXI target's
request (``start_op_q``, ``start_time_q`` and ``start_conn_q`` of ``shp_heap``, behind ``u_start_gate``), and
sign-off times these crossing paths like the others. The block's Liberty view carries the insertion delay of
its trees in its timing arcs. In scan shift both clocks run at 25 MHz.

The block's timing assumes no skew between the two clock pins: both clocks start at 0 ns at their ports, and
the clock uncertainty (0.26 ns for setup, 0.04 ns for hold, 0.06 ns in the ECO revision) is the only
allowance. A skew at the pins moves the slack of every crossing path one for one. The register-to-register
crossings of release 1.6 leave the slack below (``make port-slack`` on sign-off's parasitics of run 24). In the
six-level block ``axi_aclk`` may therefore arrive up to 310 ps early or late against ``clk`` before a crossing
fails hold in the ECO revision, and 330 ps in the base. The derivative allows less, 192 ps in the ECO revision
and 213 ps in the base, both at the AXI target's write data into the sequencer's job register. Hold does not
depend on the grade. The chip must keep the skew between the two pins within ±100 ps at both corners, as for
the earlier releases, which leaves the rest for the chip's own variation. The tightest setup crossing, from
the AXI target's request into a fail bit of the memory test's checker at ``u_lnk3``, keeps 0.966 ns at 125 MHz
in the six-level base. The derivative's rows are at 115 MHz, its only grade.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 24 24

   * - crossing
     - hold, base
     - hold, ECO
     - setup, base, 115 / 125 MHz
     - setup, ECO, 115 / 125 MHz
   * - ``clk`` to ``axi_aclk``, six-level
     - 0.331 ns
     - 0.311 ns
     - 3.393 / 2.698 ns
     - 3.392 / 2.697 ns
   * - ``axi_aclk`` to ``clk``, six-level
     - 0.330 ns
     - 0.310 ns
     - 1.661 / 0.966 ns
     - 2.068 / 1.373 ns
   * - ``clk`` to ``axi_aclk``, derivative
     - 0.343 ns
     - 0.323 ns
     - 3.560 ns
     - 3.603 ns
   * - ``axi_aclk`` to ``clk``, derivative
     - 0.213 ns
     - 0.192 ns
     - 2.097 ns
     - 2.097 ns

Resets
------

``rst_n`` resets the core domain and ``axi_aresetn`` the AXI domain, both active low. Each pin may change at any
time. Both its edges pass a three-stage synchronizer in its own clock inside the block, and every register that
holds control state is reset synchronously, so the chip needs no synchronizer of its own. Registers that hold
data under a qualifier have no reset (*Huashan-SHP specification*, section Reset); the values at the ports and
in every readable register after a reset are those of release 1.0. The clocks must run while a reset is low, and
a reset pin must stay low for at least four cycles of its clock. A reset takes effect at the fourth clock edge
after the pin falls and ends at the fourth edge after it rises.

The domains may be reset in any order, together or alone:

* Core alone. Every list, the heap, the credit count, ``now`` and every TAT are cleared, and the descriptors
  are kept. Initialization takes 512 cycles, and ``enq_ready`` rises at most 520 cycles after ``rst_n`` rises.
  AXI requests are held off until then, and a request accepted before the reset is answered after it.
* AXI alone. The target returns to idle and drops the response of any access in flight, while cells are
  accepted and sent as before. A descriptor half written at that moment holds either its old or its new
  value, and a request that was offered but not yet accepted when the pin fell is not carried out.
* Both. The two ends follow their own clocks, so either may end first. Software waits for ``init_done``
  (status bit 0) before it writes descriptors.

The block and the trunk framer share the credit link, so their resets must be ordered as follows:

* A core reset alone discards the credits that the shaper held. ``dep_credit_ready`` is low from the edge at
  which the reset takes effect until the edge at which it ends, and the framer sets its owed credits to its
  free places at every edge where it sees it low. Once it is high again, the framer grants them and traffic
  resumes. The full rule is in *Huashan-SHP interface*, section Credits.
* A framer reset alone, while the shaper holds credits, needs the credit hold first, with the software
  sequence of section `Credit hold`_, and the shaper keeps its lists and GCRA state. Without it the framer
  would grant its whole buffer a second time and overrun it, so otherwise a framer reset must be applied
  together with a core reset of the shaper.
* A memory test holds the core as a core reset does, ``dep_credit_ready`` included, so the framer keeps its
  own rule through it.
* At power-up the two may leave reset in either order. Pulses that the framer gives while
  ``dep_credit_ready`` is low are not counted, and the framer grants them again once it is high.

In ``test_mode`` the reset pins reach the reset logic directly, so the test controller must hold them as the
test needs.

Credit hold
-----------

The block has one register for it, ``credit_hold`` in bit 0 of the control word at 0x400C (read and write, 0
after a core reset and after a memory test, kept by an AXI reset). While it is set, ``dep_credit_ready`` is
low, the credit count is 0 and no ``dep_valid`` is sent. Release 1.2 had it only in its metal-only revision,
and its base and ECO revisions read the word as 0, so software can tell release 1.2's base from release 1.3
by writing 1 and reading it back. *Huashan-SHP interface*, section Credit hold, gives the edges and the bound.

A reset of the framer alone takes four steps:

#. Write 1 to 0x400C and wait for the write response. If an AXI reset drops the response, read 0x400C and
   write again until it reads 1. If it reads 0 after a response, the block is release 1.2's base, and the
   shaper's core must be reset with the framer instead.
#. Assert the framer's reset. The framer drops the cells in its buffer.
#. Release the framer's reset.
#. Write 0 to 0x400C.

By the time the response of step 1 arrives the shaper holds no credit, its last cell has reached the framer,
and ``dep_credit_ready`` is low, so the framer sets what it owes to its free places at every edge, before and
after its own reset. When the hold ends, the framer grants its free places again and traffic resumes. The
framer is never overrun, and the shaper loses no list, no GCRA state and no cell of its own. The cells lost
are those that the framer drops.

Spare cells
-----------

The six-level base revision carries 50 groups of 20 spare cells (*Huashan-SHP specification*, section Spare
cells): 1,000 gates and flops with 350 tie cells, placed and fixed with every input on a tie and every gate
output open, and none of them used. The spare flops are on the clock trees (96 on ``clk``, 4 on ``axi_aclk``) and
in the scan chains. The derivative's base carries 53 groups, 1,060 spare cells and 371 tie cells, with 98 spare
flops on ``clk`` and 8 on ``axi_aclk``. The ECO revisions keep their base's spares. Each group holds two each of
``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1`` and ``sg13g2_sdfrbpq_1``, and one each
of ``sg13g2_buf_2``, ``sg13g2_or2_1``, ``sg13g2_nand3_1``, ``sg13g2_nor3_1``, ``sg13g2_nand4_1``,
``sg13g2_nor4_1``, ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``, ``sg13g2_mux2_1`` and ``sg13g2_xor2_1``.
``build/pnr/reports/spares.rpt`` (and ``build/fl5/pnr/reports/spares.rpt``) lists the groups with their places. A
later fix in metal starts from the routed database of the revision whose masks it changes, with a stage of its
own, as release 1.2's metal-only revision did (``flow/metal_eco.tcl`` at ``12857e1``, kept in ``eco/``).

Supply
------

The block has one supply pair, VDD and VSS. The SRAMs' array supply is joined to VDD inside the block. The grid
has Metal1 rails along the cell rows, Metal5 straps over the SRAMs that cross their Metal4 supply pins, and
TopMetal1 straps running north to south, which are the block's supply pins.

The chip must feed every TopMetal1 strap of the block, for example from TopMetal2 straps crossing them. The
VDD straps run from y = 11.12 to 880.96 um and VSS straps from 10.71 to 881.37 um. VDD straps are centred
at x = 66.78 + 75.6 k um and VSS straps at x = 28.98 + 75.6 k um (k = 0 to 45 for both). Sign-off feeds
each strap at both ends (y = 12.0 and 880.0 um), and the chip should feed them at least as well.

IR drop
~~~~~~~

The static drop is limited to 3% of the supply on each rail, counted from the chip's supply to the block's
cells. That limit covers both levels, because the chip's drop to our TopMetal1 pins and the block's drop below
them add. The block's share is measured at sign-off with the block fed at its TopMetal1 pins, and the chip
must keep its own drop within 3% less that figure.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - six-level block, release 1.6 (run 24), 115 / 125 MHz
     - base revision
     - ECO revision
     - memory test (base)
   * - power, typical corner
     - 12.10 / 13.15 mW
     - 12.09 / 13.14 mW
     - 90.4 / 98.3 mW
   * - block's share of the drop, worst rail
     - 0.08% / 0.09% (1.01 / 1.10 mV)
     - 0.08% / 0.09% (1.01 / 1.10 mV)
     - 0.24% / 0.26% (2.85 / 3.10 mV)
   * - left for the chip
     - 2.91%
     - 2.91%
     - 2.74% at 125 MHz

The derivative draws 12.93 mW in the workload (ECO alike) and 83.8 mW in the memory test at 115 MHz, with a
share of the drop of 0.09% (1.12 mV) and 0.21% (2.47 mV), which leaves the chip 2.91% and 2.79%. The power
comes from the workload run of the testbench (1,024 backlogged connections), and during the memory test from
the test's own run between its start and end, at the typical corner, with the SRAMs' power from their Liberty
views, so it is an estimate.

Routing layers
--------------

Signals inside the block route on Metal1 to Metal5, and the supply uses Metal1, Metal5 and TopMetal1. Only
TopMetal2 is free for the chip over the block.

Port budgets
------------

The chip may use the outside delay below on its side of each port. Outside and inside delays are both
counted from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 16 16 18

   * - ports
     - clock
     - period, 115 / 125 MHz
     - outside (chip)
     - inside, 115 / 125 MHz
     - note
   * - ``enq_*``
     - ``clk``
     - 8.695 / 8.0 ns
     - 3.5 ns
     - 4.9 / 4.24 ns
     -
   * - ``dep_*``
     - ``clk``
     - 8.695 / 8.0 ns
     - 3.9 ns
     - 4.5 / 3.84 ns
     -
   * - ``s_axi_*``
     - ``axi_aclk``
     - 17.39 / 16.0 ns
     - 9.6 ns
     - 7.5 / 6.14 ns
     -
   * - test ports and resets, in ``func``
     - ``clk``, ``axi_aclk``
     - as above
     - 2.174 / 2.0 ns
     - the rest
     - a quarter of the ``clk`` cycle
   * - all, in shift and capture
     - both
     - 40 ns
     - 10 ns
     - 29.7 ns
     -

The outside delays keep their nanoseconds at both grades, so the neighbours' logic needs no change at
125 MHz; the block keeps the rest of the shorter cycle. The AXI ports are timed against ``axi_aclk`` itself.
Each input is assumed to be driven by an ``sg13g2_buf_4`` and each output to see 20 fF.

The six-level block of release 1.6 leaves this much slack inside the block at each interface, at the slow
corner for setup and the fast corner for hold, which does not depend on the grade. The figures come from ``make
port-slack``, which times each revision's database with sign-off's parasitics under each grade's ``func``
constraints, one corner a run (``reports/7_route_port_slack.rpt``, ``7_route_port_slack_125.rpt`` and the
``8_eco`` ones, on run 24's parasitics).

.. list-table::
   :header-rows: 1
   :widths: 22 10 18 14 18 14

   * - interface
     - direction
     - setup, base, 115 / 125 MHz
     - hold, base
     - setup, ECO, 115 / 125 MHz
     - hold, ECO
   * - queue manager
     - in
     - 2.140 / 1.445 ns
     - 0.211 ns
     - 2.139 / 1.444 ns
     - 0.191 ns
   * - queue manager
     - out
     - 3.834 / 3.139 ns
     - 0.219 ns
     - 3.835 / 3.140 ns
     - 0.209 ns
   * - framer
     - in
     - 2.708 / 2.013 ns
     - 0.231 ns
     - 2.717 / 2.022 ns
     - 0.208 ns
   * - framer
     - out
     - 3.291 / 2.596 ns
     - 0.187 ns
     - 3.281 / 2.586 ns
     - 0.178 ns
   * - AXI
     - in
     - 4.063 / 2.673 ns
     - 0.131 ns
     - 4.062 / 2.672 ns
     - 0.130 ns
   * - AXI
     - out
     - 6.449 / 5.059 ns
     - 0.277 ns
     - 6.449 / 5.059 ns
     - 0.257 ns
   * - scan and test ports
     - in
     - 4.783 / 4.262 ns
     - 0.214 ns
     - 4.782 / 4.261 ns
     - 0.194 ns
   * - scan and test ports
     - out
     - 4.734 / 4.212 ns
     - 0.132 ns
     - 4.734 / 4.213 ns
     - 0.122 ns
   * - resets
     - in
     - 5.059 / 4.538 ns
     - 0.143 ns
     - 5.059 / 4.537 ns
     - 0.212 ns

Against release 1.5 at 115 MHz, the queue manager's inputs lost 0.54 ns of setup slack, the AXI inputs
0.41 ns and the test outputs 0.30 ns, and the resets gained 0.25 ns. The other interfaces moved by 0.10 ns or
less. At 125 MHz each interface keeps at least 1.44 ns, the least at the queue manager's inputs. The ECO's hold
slack is lower mostly because of its larger hold uncertainty (0.02 ns). At the resets it is higher, since the
ECO moved the arcs of ``axi_aresetn`` (section `Hand-off views`_). In the derivative (the same reports under
``build/fl5/pnr/reports/``) every interface keeps at least 1.937 ns of setup at 115 MHz, and at least 0.142 ns
of hold in the base and 0.122 ns in the ECO revision.

Scan
----

Every flop is a scan flop. There are eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, seven of them in
the ``clk`` domain and one in the ``axi_aclk`` domain. In shift mode ``scan_en`` and ``test_mode`` are both 1,
in capture ``scan_en`` is 0 and ``test_mode`` 1, and in functional use both are 0. The SRAMs are not in the
chains, and their own BIST inputs are tied off inside the block; the memory test below reaches them instead.

The chains are stitched by location in the layout, so the RTL drives ``scan_out`` with 0. In the routed
six-level block chains 0 to 6 hold 1,007 or 1,008 flops each on ``clk``, and chain 7 holds the 135 flops of
``axi_aclk``, the spare flops and the memory test's registers included (``build/pnr/reports/5_scan_chains.rpt``
lists them in order). A load takes about 1,008 cycles, 40 µs at 25 MHz. In the derivative chains 0 to 6 hold
892 or 893 flops and chain 7 holds 139, so a load takes about 893 cycles, 36 µs
(``build/fl5/pnr/reports/5_scan_chains.rpt``). Each ``scan_in`` has its own buffer at its pin. Each chain ends
on a register that keeps its reset, so ``scan_out`` is known from the fourth clock edge of a reset in functional
use, although many data registers have no reset.

Both test modes are signed off: shift at 25 MHz, and from release 1.3 capture, with both clocks at 40 ns with
the same edges and every port given 10 ns by the tester. In ``test_mode`` the reset synchronizers are
bypassed, so ``rst_n`` and ``axi_aresetn`` act as data of the registers and are timed as synchronous inputs
with that budget: the tester must drive them so, and hold them as the test needs during shift. In release
1.6's record runs (run 24) capture met setup by 25.56 ns and hold by 0.130 ns in the six-level base (25.58 ns
and 0.079 ns in the ECO revision), and by 25.55 ns and 0.143 ns in the derivative's base (25.56 ns and
0.109 ns in its ECO revision).

Memory test
-----------

The block tests its twelve SRAMs itself (*Huashan-SHP interface*, section Memory test). A test runs a march of
March C- strength with two bit-mask elements under a checkerboard and a solid background, over every SRAM at
once, on ``clk`` at the functional period, and reports a result for each SRAM with the address and bit of its first failing
read. It is controlled and read over AXI; no pin is added. It destroys every SRAM's content, descriptors
included, so it belongs to bring-up and to production test.

A chip's test controller, or its CPU over AXI4-Lite, runs it like this:

#. Bring the block out of reset with both clocks running at their functional periods (``test_mode`` and
   ``scan_en`` 0), and wait for ``init_done`` (0x4000 bit 0).
#. Write 1 to 0x4010 and wait for the response. The test takes 14,340 cycles of ``clk``: 124.7 µs at 115 MHz and 114.7 µs at 125 MHz.
#. Poll 0x4014 until ``busy`` (bit 0) is 0. A read that arrives just after the end waits for the core's
   initialization, about 4.5 µs more. ``done`` (bit 1) must then be 1 and ``pass`` (bit 2) says whether every
   SRAM passed; bits 27 to 16 name the failing SRAMs.
#. For each failing SRAM n, write n << 8 to 0x4010 with ``wstrb`` 0b0010 and read 0x4018 (address and bit
   of the first failing read) and 0x401C (element, background and expected value).
#. Before traffic, write the descriptor of every connection in use, since every descriptor reads 0 after a
   test.

While a test runs the block accepts no cell and sends none, and ``dep_credit_ready`` is low, as in a core
reset, so the queue manager and the framer need nothing special. A core reset ends a test and clears its
result. The SRAM indices, the algorithm and the register bits are in the interface.

The test draws 90.4 mW at 115 MHz and 98.3 mW at 125 MHz at the typical corner, about 75 mA and 82 mA at 1.2 V,
seven and a half times the workload (``make mbist-power`` in run 24). The block's static drop during it is 0.24%
of VDD (2.85 mV) at 115 MHz and 0.26% (3.10 mV) at 125 MHz, so the chip keeps 2.74% of the 3% for its own drop at
the higher current. The derivative draws 83.8 mW at 115 MHz, with a drop of 0.21% (2.47 mV). The figures are
estimates from a simulation without cell delays and the SRAMs' typical Liberty power.

What the test covers: stuck-at, transition and address faults, and coupling faults between words and between
bits of opposite parity in one word. The kit does not give the macros' physical bit order, so the checkerboard
is a logical one, and coupling between two bits of the same parity in one word is not sensitized. The test
runs at the functional clock only; a slower or faster test clock has not been checked.

In the five-level derivative the test covers thirteen SRAMs in the same 14,340 cycles: ``u_hp5`` takes part
at the heap row's addresses below 64, as ``u_hp6`` does, and bit 28 of 0x4014 and select 12 report it.

Fill and density
----------------

The block draws no metal fill and no Activ or GatPoly fill, and its density was not checked. The chip's fill
and its density check must cover the block's area on every layer. The block's own DRC with the kit's main
rules (590 rules) is clean without fill on both revisions' layouts of both configurations in run 24's sign-off
runs. The kit's extra rules (862 rules with the main ones) found no marker on release 1.6's four layouts, built
again from the release's sources after the release (runs/drc-extra-2.rst). The inside of the kit's SRAM macros
is not checked by either deck.

Hand-off views
--------------

``make views`` builds the views of the base and ECO revisions, each from its own routed database and from
sign-off's parasitics of that database, into ``build/pnr/views/``, and ``make signoff`` builds them all from a
clean checkout after the sign-off runs. ``make views VARIANT=fl5`` does the same for the derivative, into
``build/fl5/pnr/views/``, with the same file names but no 125 MHz constraints. The files of the ECO revision
carry the prefix ``shaper_eco``; the Liberty cell is named ``shaper`` in both. Release 1.6's release build
(run 24) built every file below for both configurations. Both speed grades use the same layout, netlist, LEF,
parasitics and timing models, since a model's arcs do not depend on the period; only the ``func`` constraints
differ by grade. The timing models are characterized with the flow platform's cell Liberty, revision 0.1.3, the
one that sign-off times with (section `Cell Liberty revision`_).

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - file
     - revision
     - corner
     - content
   * - ``shaper.gds``, ``shaper_eco.gds``
     - each
     -
     - layout of the block
   * - ``shaper.v``, ``shaper_eco.v``
     - each
     -
     - Verilog netlist of the routed block
   * - ``shaper.lef``, ``shaper_eco.lef``
     - each
     -
     - outline, pins and supply straps; every layer up to TopMetal1 is closed over the whole block
   * - ``shaper_slow.lib``, ``shaper_eco_slow.lib``
     - each
     - slow
     - timing model of the ``func`` mode at 1.08 V, 125 °C
   * - ``shaper_typ.lib``, ``shaper_eco_typ.lib``
     - each
     - typical
     - timing model at 1.2 V, 25 °C
   * - ``shaper_fast.lib``, ``shaper_eco_fast.lib``
     - each
     - fast
     - timing model at 1.32 V, -40 °C
   * - ``shaper_slow.spef``, ``shaper_typ.spef``, ``shaper_fast.spef`` and the ECO's
     - each
     - each
     - sign-off's parasitics of the routed block, with the capacitance scaled by 1.12 (slow) and 0.88 (fast)
   * - ``shaper_func.sdc``, ``shaper_shift.sdc``, ``shaper_capture.sdc`` and the ECO's
     - each
     -
     - constraints of the three modes at 115 MHz, written out with the port budgets resolved
   * - ``shaper_func_125.sdc``, ``shaper_eco_func_125.sdc``
     - each
     -
     - ``func`` at 125 MHz; shift and capture are the same at both grades
   * - ``compare.txt``
     - base, ECO
     - slow
     - port arcs and abstracts of the two revisions side by side
   * - ``compare_release.txt``
     - base
     - slow
     - port arcs and abstract of the base against release 1.4's, which are also release 1.5's six-level views
       (``make views-compare-release``)

Each timing model is written in a run of its own with that corner's cells, SRAMs and sign-off's parasitics of
that corner, and without a port driver or load, because with several corners loaded the fast model takes the
slow corner's delays. Before a model is written, the parasitics are checked against their corner and the
database (``make views-parasitics-bad`` shows each check failing on a bad file). The ECO's models are written
under its own limits, so their tables stop at its 0.9 ns transition. The models carry no OCV derate, so the
chip applies its own 5% to the block's arcs, as it does to its own cells. The SDC names the slow library for
the port drivers. The ECO's SDC has 0.06 ns of hold uncertainty and a 0.9 ns transition limit, and otherwise
equals the base's.

The ECO revision changes timing only. Its pins, outline, SRAM placement, clock tree and power grid are those of
the base revision, and the two LEF files are identical, so the chip can place either revision on the same
footprint. ``compare.txt`` holds the two revisions' abstracts and port arcs side by side. In the six-level
block, 147 of the 350 port arcs at the slow corner differ by 1 ps or more and two by more than 0.2 ns, both at
``axi_aresetn``: in the ECO revision its setup constraint is 0.311 ns larger and its hold constraint 0.285 ns
smaller. The next largest changes are at the inputs ``s_axi_wdata[19]``, ``s_axi_awaddr[9]`` and
``s_axi_araddr[9]``, whose setup constraints rose by up to 0.155 ns and hold constraints fell by up to
0.134 ns, and the ``clk`` minimum period is 0.067 ns shorter. In the derivative the two LEF files are identical
as well, and no port arc differs by more than 6 ps (69 by 1 ps or more, ``build/fl5/pnr/views/compare.txt``).

Release 1.6 against release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's base views, as its release build wrote them, are stored in ``views/release-1.4/``. They are also
release 1.5's six-level views, since release 1.5 rebuilt release 1.4's six-level block byte for byte. ``make
views-compare-release`` compares them with the current base of either configuration.

The six-level block's LEF equals release 1.5's without the antenna lines (1,646 lines each), so outline, pins,
layers, obstructions and supply straps are the same. ``compare_release.txt`` reports the two files as
different because the antenna figures of the pins changed with the new layout. The port arcs moved: 348 of
the 350 differ by 1 ps or more and 22 by more than 0.2 ns (``build/pnr/views/compare_release.txt``). At the slow
corner:

* the ``axi_aclk`` minimum period is 1.283 ns shorter (4.502 ns), and the ``clk`` minimum period rose by
  0.102 ns to 7.803 ns;
* the setup of ``enq_valid`` rose by 0.506 ns and that of ``s_axi_arvalid`` by 0.322 ns, and the setup of
  ``s_axi_bready`` fell by 0.384 ns;
* the hold of ``s_axi_rready`` rose by 0.355 ns, and ``rst_n`` asks 0.293 ns less setup and 0.276 ns more hold;
* the clock-to-output of ``scan_out[7]`` is 0.33 ns longer, and that of ``dep_ptr[1]`` and of several
  ``s_axi_rdata`` bits 0.20 to 0.25 ns longer;
* the ``axi_aclk`` tree's insertion rose by 0.12 ns.

A chip that takes release 1.6 must time the six-level block again with release 1.6's views, since release
1.5's no longer describe it.

The derivative's ``compare_release.txt`` also compares it with release 1.4's six-level views, as no views of
release 1.5's derivative are stored. Its LEF equals them without the antenna lines (1,646 lines each). 347 of
the 350 port arcs differ by 1 ps or more and 18 by more than 0.2 ns (``build/fl5/pnr/views/compare_release.txt``).
At the slow corner the largest are the ``axi_aclk`` minimum period (1.126 ns shorter), the clock-to-output of
``scan_out[0]`` (0.94 ns longer), the setup of ``enq_valid`` (0.68 ns larger) and the setup and hold of
``rst_n`` (0.39 ns smaller and 0.38 ns larger). A chip that takes the derivative must time it with the
derivative's models.

Release 1.4 against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's base views, rebuilt by the flow of release 1.4 from its routed database with sign-off's
parasitics, were compared with release 1.4's base. Without the antenna lines the two LEF files are identical:
outline, pins, layers, obstructions and supply straps are the same.

Every port arc moved, 63 of the 350 by more than 0.2 ns (runs/boundary-2.rst lists the classes and their
causes, runs/boundary-2-arcs.txt the arcs). The chip must time the block with release 1.4's models. At the
slow corner:

* the ``clk`` minimum period fell from 8.453 to 7.701 ns, since the layout closes at 8.0 ns;
* each ``scan_in`` buffer now sits at its pin, so the scan inputs ask up to 0.59 ns less setup and up to
  0.41 ns more hold, inside the 10 ns test budget;
* the clock trees' insertion rose by 0.06 to 0.16 ns, and the ``s_axi_rdata`` and ``dep_valid``
  clock-to-output arcs by up to 0.28 ns;
* most input setup constraints fell, by up to 0.47 ns; four (``s_axi_arvalid``, ``s_axi_awvalid``,
  ``s_axi_wvalid`` and ``rst_n``) rose by 0.21 to 0.29 ns.

Cell Liberty revision
---------------------

The block's flow, its sign-off and its timing models use the flow platform's cell Liberty, revision 0.1.3. The
kit's own folder holds revision 0.1.4 (4 November 2025), about 4% slower on long paths. A chip that times with
0.1.4 sees these figures, from ``make liberty-revision`` in run 24, which times each routed database with
sign-off's parasitics and either revision (runs/liberty-1.rst gives the method). Setup is at the slow corner,
hold at the fast corner, in ``func``. The platform's revision reads sign-off's hold figures and the six-level
base's setup to within 1 ps, but it reads setup 4 ps below sign-off's in the six-level ECO revision and 8 to
9 ps below in the derivative, so its setup figures are on the safe side.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - configuration, revision of the block
     - grade
     - setup, 0.1.3
     - setup, 0.1.4
     - hold, 0.1.3
     - hold, 0.1.4
   * - six-level, base
     - 115 MHz
     - +0.892 ns
     - +0.769 ns
     - +0.130 ns
     - +0.102 ns
   * - six-level, ECO
     - 115 MHz
     - +0.959 ns
     - +0.776 ns
     - +0.079 ns
     - +0.048 ns
   * - six-level, base
     - 125 MHz
     - +0.197 ns
     - +0.074 ns
     - +0.130 ns
     - +0.102 ns
   * - six-level, ECO
     - 125 MHz
     - +0.264 ns
     - +0.081 ns
     - +0.079 ns
     - +0.048 ns
   * - derivative, base
     - 115 MHz
     - +0.912 ns
     - +0.829 ns
     - +0.142 ns
     - +0.110 ns
   * - derivative, ECO
     - 115 MHz
     - +0.915 ns
     - +0.732 ns
     - +0.109 ns
     - +0.081 ns
   * - derivative, base, not signed off
     - 8.0 ns
     - +0.217 ns
     - +0.134 ns
     - 
     - 
   * - derivative, ECO, not signed off
     - 8.0 ns
     - +0.220 ns
     - +0.037 ns
     - 
     - 

With revision 0.1.4 every row of the table meets and no endpoint fails. The least setup slack of a signed-off
grade is the six-level block's at 125 MHz, +0.074 ns in the base and +0.081 ns in the ECO revision, at
``u_seq.u_gcra.tat_peak_next[19]``. The least hold slack is +0.048 ns, in the six-level ECO revision at
``u_sta1.u_mem/A_DIN[19]``. The derivative at 8.0 ns keeps +0.037 ns in its ECO revision, at
``u_seq.upd_conn[4]``, but that is not a grade it is signed off for. A chip that signs off with 0.1.4 can
therefore take the six-level block at either grade.
