Huashan-SHP integration notes
=============================

Huashan-SHP is the ATM cell shaper of the OC-48 upstream trunk. It is one flat hard macro in IHP SG13G2 with
twelve SRAMs, placed as a 4:1 strip between the queue manager to the north and the trunk framer to the south.
It runs on a 115 MHz core clock and a 57.5 MHz AXI4-Lite clock from the same root. The behaviour at the ports
is specified in *Huashan-SHP interface*, and the design, floorplan and budgets in *Huashan-SHP specification*.

The outline is fixed at RTL freeze: the core is 3477.12 x 869.40 um and the die 3497.28 x 892.08 um
(3.120 mm2), with the core 10.08 um in from the west edge and 11.34 um from the south edge.

Release 1.2 (commit ``12857e1``) holds three revisions of the block:

* the base revision, release 1.1's design with spare cells placed over the standard-cell area and one RTL fix
  of the sequencer's look-ahead pick, which restores the enqueue rate under register traffic;
* the ECO revision, the hold and transition ECO of that base, as in release 1.1;
* the metal-only revision, which adds a credit hold at 0x400C by rewiring spare cells only, so that the
  framer can be reset alone (section `Credit hold`_). Every base layer of it is the base revision's.

Release 1.2 can replace release 1.1 (``ccb6297``) and 1.0 (``d4c6768``): outline, pins, layers, supply straps
and the behaviour at the ports are theirs, and the abstract of the base revision equals release 1.1's except
for the antenna figures of the pins. What changes for the chip is timing and power. The port arcs of the
Liberty views moved (section `Hand-off views`_), and the spare flops on the clock trees add power.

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

``clk`` (8.695 ns) and ``axi_aclk`` (17.39 ns) must come from one root and arrive edge-aligned at the block's
ports, with ``axi_aclk`` rising on every second rising edge of ``clk``. The block times the two as synchronous
clocks and has no synchronizers between them, so they must never be driven from unrelated sources. Inside the
block the ``axi_aclk`` tree is padded at its root to the insertion delay of the ``clk`` tree at both corners,
which keeps the registers of both domains aligned when the ports are. The ``clk`` tree holds 98 clock gates,
which ``scan_en`` opens in shift; no register that crosses between the clocks sits behind one, and the
``axi_aclk`` tree has none. The block's Liberty view carries the insertion delay of its trees in its timing
arcs. In scan shift both clocks run at 25 MHz.

The block's timing assumes no skew between the two clock pins: both clocks start at 0 ns at their ports, and
the clock uncertainty (0.26 ns for setup, 0.04 ns for hold, 0.06 ns in the ECO revision) is the only
allowance. A skew at the pins moves the slack of every crossing path one for one. The register-to-register
crossings of release 1.2 leave the slack below (``make port-slack``, sign-off's parasitics of run 15), so
``axi_aclk`` may arrive up to 179 ps early or late against ``clk`` before a crossing fails hold in the ECO
revision, and 199 ps in the base. The chip must keep the skew between the two pins within ±100 ps at both
corners, as for release 1.0, which leaves the rest for the chip's own variation.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - crossing
     - setup, base
     - hold, base
     - setup, ECO
     - hold, ECO
   * - ``clk`` to ``axi_aclk``
     - 5.598 ns
     - 0.199 ns
     - 5.598 ns
     - 0.179 ns
   * - ``axi_aclk`` to ``clk``
     - 2.877 ns
     - 0.207 ns
     - 2.876 ns
     - 0.187 ns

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
  value.
* Both. The two ends follow their own clocks, so either may end first. Software waits for ``init_done``
  (status bit 0) before it writes descriptors.

The block and the trunk framer share the credit link, so their resets must be ordered as follows:

* A core reset alone discards the credits that the shaper held. ``dep_credit_ready`` is low from the edge at
  which the reset takes effect until the edge at which it ends, and the framer sets its owed credits to its
  free places at every edge where it sees it low. Once it is high again, the framer grants them and traffic
  resumes. The full rule is in *Huashan-SHP interface*, section Credits.
* In the base and ECO revisions a framer reset must be applied together with a core reset of the shaper (the
  same reset, or ``rst_n`` held low over the framer's reset). A framer reset alone, while the shaper holds
  credits, would let the framer grant its whole buffer a second time and overrun it.
* In the metal-only revision the framer can be reset alone under the credit hold, with the software sequence
  of section `Credit hold`_, and the shaper keeps its lists and GCRA state.
* At power-up the two may leave reset in either order. Pulses that the framer gives while
  ``dep_credit_ready`` is low are not counted, and the framer grants them again once it is high.

In ``test_mode`` the reset pins reach the reset logic directly, so the test controller must hold them as the
test needs.

Credit hold
-----------

The metal-only revision adds one register, ``credit_hold`` in bit 0 of the control word at 0x400C (read and
write, 0 after a core reset, kept by an AXI reset). While it is set, ``dep_credit_ready`` is low, the credit
count is 0 and no ``dep_valid`` is sent. The base and ECO revisions read the word as 0 and ignore writes, so
software can tell the revisions apart by writing 1 and reading it back. *Huashan-SHP interface*, section
Credit hold, gives the edges and the bound.

A reset of the framer alone takes four steps:

#. Write 1 to 0x400C and wait for the write response. If an AXI reset drops the response, read 0x400C and
   write again until it reads 1. If it reads 0 after a response, the block is not the metal-only revision,
   and the shaper's core must be reset with the framer instead.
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

The base revision carries 42 groups of 20 spare cells (*Huashan-SHP specification*, section Spare cells):
840 gates and flops with 294 tie cells, placed and fixed with every input on a tie and every gate output
open. The spare flops are on the clock trees (80 on ``clk``, 4 on ``axi_aclk``) and in the scan chains. The
metal-only revision used 14 of them. What is left for later fixes in metal:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - kind
     - in the base
     - used by the metal-only revision
     - left
   * - ``sg13g2_sdfrbpq_1`` (on ``clk``, on ``axi_aclk``)
     - 84 (80, 4)
     - 1 (1, 0)
     - 83 (79, 4)
   * - ``sg13g2_and2_1``
     - 84
     - 6
     - 78
   * - ``sg13g2_nor2_1``
     - 84
     - 2
     - 82
   * - ``sg13g2_inv_1``
     - 84
     - 1
     - 83
   * - ``sg13g2_nand2_1``
     - 84
     - 0
     - 84
   * - ``sg13g2_nand4_1``
     - 42
     - 2
     - 40
   * - ``sg13g2_mux2_1``, ``sg13g2_or2_1``
     - 42 each
     - 1 each
     - 41 each
   * - ``sg13g2_buf_2``, ``sg13g2_nand3_1``, ``sg13g2_nor3_1``, ``sg13g2_nor4_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_a22oi_1``, ``sg13g2_xor2_1``
     - 42 each
     - 0
     - 42 each

The used spares sit in groups g08, g18, g22, g31 and g32, near the sequencer's job registers and the credit
counter. ``runs/spares-1.rst`` has a picture of every group. A later fix starts from the routed database of
the revision whose masks it changes, with a stage of its own written like ``flow/metal_eco.tcl``.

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

   * - release 1.2 (run 15)
     - base revision
     - ECO revision
     - metal-only revision
   * - power on the workload, typical corner
     - 10.8 mW
     - 10.8 mW
     - 10.8 mW
   * - block's share of the drop, worst rail
     - 0.08% (0.92 mV)
     - 0.08% (0.92 mV)
     - 0.08% (0.93 mV)
   * - left for the chip
     - 2.92%
     - 2.92%
     - 2.92%

The power comes from the workload run of the testbench (1,024 backlogged connections) at the typical corner,
with the SRAMs' power from their Liberty views, so it is an estimate.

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
   :widths: 22 16 20 20 22

   * - ports
     - clock
     - period
     - outside (chip)
     - inside (block)
   * - ``enq_*``
     - ``clk``
     - 8.695 ns
     - 3.5 ns
     - 4.9 ns
   * - ``dep_*``
     - ``clk``
     - 8.695 ns
     - 3.9 ns
     - 4.5 ns
   * - ``s_axi_*``
     - ``axi_aclk``
     - 17.39 ns
     - 9.6 ns
     - 7.5 ns
   * - all, in shift
     - both
     - 40 ns
     - 10 ns
     - 29.7 ns

The AXI ports are timed against ``axi_aclk`` itself. Each input is assumed to be driven by an
``sg13g2_buf_4`` and each output to see 20 fF.

Release 1.2 leaves this much slack inside the block at each interface, at the slow corner for setup and the
fast corner for hold. The figures come from ``make port-slack`` and ``make port-slack-metal``, which time each
revision's database with sign-off's parasitics under its ``func`` constraints, one corner a run
(``reports/7_route_port_slack.rpt``, ``8_eco_port_slack.rpt`` and ``9_metal_port_slack.rpt``, on run 15's
parasitics). In release 1.0 they lay up to 25 ps below sign-off's own at the AXI inputs, because sign-off takes
another register as the reference of the port budget; that was not measured again since.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 12 12 12 13 13

   * - interface
     - direction
     - setup, base
     - hold, base
     - setup, ECO
     - hold, ECO
     - setup, metal-only
     - hold, metal-only
   * - queue manager
     - in
     - 1.689 ns
     - 0.163 ns
     - 1.689 ns
     - 0.143 ns
     - 1.688 ns
     - 0.163 ns
   * - queue manager
     - out
     - 1.716 ns
     - 0.511 ns
     - 1.688 ns
     - 0.491 ns
     - 1.586 ns
     - 0.520 ns
   * - framer
     - in
     - 1.995 ns
     - 0.306 ns
     - 1.994 ns
     - 0.286 ns
     - 1.551 ns
     - 0.305 ns
   * - framer
     - out
     - 2.324 ns
     - 0.389 ns
     - 2.267 ns
     - 0.369 ns
     - 2.316 ns
     - 0.390 ns
   * - AXI
     - in
     - 4.051 ns
     - 0.146 ns
     - 4.051 ns
     - 0.137 ns
     - 4.043 ns
     - 0.146 ns
   * - AXI
     - out
     - 5.871 ns
     - 0.338 ns
     - 5.871 ns
     - 0.318 ns
     - 5.872 ns
     - 0.339 ns
   * - scan and test ports
     - in
     - 4.653 ns
     - 0.173 ns
     - 4.653 ns
     - 0.153 ns
     - 4.652 ns
     - 0.173 ns
   * - scan and test ports
     - out
     - 4.583 ns
     - 0.140 ns
     - 4.583 ns
     - 0.120 ns
     - 4.581 ns
     - 0.140 ns
   * - resets
     - in
     - 4.999 ns
     - 0.148 ns
     - 4.999 ns
     - 0.128 ns
     - 5.000 ns
     - 0.148 ns

The ECO's hold slack is lower mostly because of its larger hold uncertainty (0.02 ns), and its setup slack
lies at most 57 ps below the base's (framer outputs). In the metal-only revision the framer input loses
0.444 ns of setup, because ``dep_credit`` now passes the hold's AND into the credit count, and the queue
manager's output 0.130 ns, where rerouted nets pass the ``enq_ready`` path. Its crossings keep 0.194 ns and
0.206 ns of hold. The queue manager's output setup slack, 1.716 ns
against 2.987 ns in release 1.1, is the ``enq_ready`` path of section `Hand-off views`_.

Scan
----

Every flop is a scan flop. There are eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, seven of them in
the ``clk`` domain and one in the ``axi_aclk`` domain. In shift mode ``scan_en`` and ``test_mode`` are both 1,
and in functional use both are 0. The SRAMs are not in the chains, and their BIST inputs are tied off inside
the block.

The chains are stitched by location in the layout, so the RTL drives ``scan_out`` with 0. In the routed block
chains 0 to 6 hold 833 flops each on ``clk``, and chain 7 holds the 132 flops of ``axi_aclk``, the spare flops
included, which capture 0 in the base revision (``build/pnr/reports/5_scan_chains.rpt`` lists them in order).
In the metal-only revision one spare flop on ``clk`` (``spare_g31_ff_1``) holds ``credit_hold`` and captures its
next value, so that revision's capture patterns must be generated from its own netlist. Each chain ends on a
register that keeps its reset, so ``scan_out`` is known from the fourth clock edge of a reset in functional
use, although many data registers have no reset. The resets act through the synchronizers' bypass in
``test_mode``, as data of the registers, so a reset during shift must be held as the test needs.

Memory test
-----------

The block gives no manufacturing test of its SRAMs. The twelve macros have BIST ports, but the block ties them
off, brings none of them to a pin, and leaves the SRAMs out of the scan chains, so neither the chip's memory
BIST nor scan patterns reach the arrays. Scan covers the logic around them, up to the SRAM pins and from
their outputs on. What software can do over AXI is limited to four of the twelve:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - SRAMs
     - instances
     - access from outside the block
   * - descriptors, 2 x 512 x 64
     - ``u_dsc0``, ``u_dsc1``
     - every bit written and read back over AXI (addresses 0x0000 to 0x1FFF), so a march test in
       software covers them, with the core idle
   * - connection state, 2 x 512 x 64
     - ``u_sta0``, ``u_sta1``
     - read only over AXI. A core reset writes every word to zero, so software can check the zero pattern
       after initialization, and TAT values after traffic; no other pattern can be written
   * - heap, 64 x 64, 64 x 64, 256 x 64 and 256 x 64
     - ``u_hp6`` to ``u_hp9``
     - none; they are used only by traffic
   * - link lists, 4 x 512 x 16
     - ``u_lnk0`` to ``u_lnk3``
     - none; they are used only by traffic

A stuck bit in a heap or link SRAM shows only as wrong traffic: a connection sent out of order, a lost or
repeated cell pointer. A functional test at the ports with a heavy workload (1,024 backlogged connections)
uses the heap and link SRAMs, but we have not measured which words and bits it writes with both values, and it
is no substitute for a memory test. The chip must
decide whether that is enough for production, or ask for a block revision that brings the BIST ports out.

Fill and density
----------------

The block draws no metal fill and no Activ or GatPoly fill, and its density was not checked. The chip's fill
and its density check must cover the block's area on every layer. The block's own DRC, with the kit's main
rules and its extra rules, is clean without fill (runs/drc-extra-1.rst).

Hand-off views
--------------

``make views`` builds the views of the base and ECO revisions and ``make views-metal`` those of the metal-only
revision, each from its own routed database, into ``build/pnr/views/``, and ``make signoff`` builds them all
from a clean checkout. The files of the ECO revision carry the prefix ``shaper_eco`` and those of the
metal-only revision ``shaper_metal``; the Liberty cell is named ``shaper`` in all three. The release run of
1.2 (run 16) built every file below.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - file
     - revision
     - corner
     - content
   * - ``shaper.gds``, ``shaper_eco.gds``, ``shaper_metal.gds``
     - each
     -
     - layout of the block
   * - ``shaper.v``, ``shaper_eco.v``, ``shaper_metal.v``
     - each
     -
     - Verilog netlist of the routed block
   * - ``shaper.lef``, ``shaper_eco.lef``, ``shaper_metal.lef``
     - each
     -
     - outline, pins and supply straps; every layer up to TopMetal1 is closed over the whole block
   * - ``shaper_slow.lib``, ``shaper_eco_slow.lib``, ``shaper_metal_slow.lib``
     - each
     - slow
     - timing model of the ``func`` mode at 1.08 V, 125 °C
   * - ``shaper_typ.lib`` and the same of the other two
     - each
     - typical
     - timing model at 1.2 V, 25 °C
   * - ``shaper_fast.lib`` and the same of the other two
     - each
     - fast
     - timing model at 1.32 V, -40 °C
   * - ``shaper_slow.spef``, ``shaper_typ.spef``, ``shaper_fast.spef`` and the same of the other two
     - each
     - each
     - extracted parasitics, with the capacitance scaled by 1.12 (slow) and 0.88 (fast) as sign-off takes it
   * - ``shaper_func.sdc``, ``shaper_eco_func.sdc``, ``shaper_metal_func.sdc``
     - each
     -
     - constraints of the ``func`` mode, written out with the port budgets resolved
   * - ``shaper_shift.sdc``, ``shaper_eco_shift.sdc``, ``shaper_metal_shift.sdc``
     - each
     -
     - constraints of the ``shift`` mode
   * - ``compare.txt``
     - base, ECO
     - slow
     - port arcs and abstracts of the two revisions side by side
   * - ``compare_metal.txt``
     - base, metal-only
     - slow
     - the same for the base and the metal-only revision
   * - ``compare_release.txt``
     - base
     - slow
     - port arcs and abstract of the base against release 1.1's (``make views-compare-release``)

Each timing model is written in a run of its own with that corner's cells, SRAMs and parasitics, and without
a port driver or load, because with several corners loaded the fast model takes the slow corner's delays. The
ECO's models are written under its own limits, so their tables stop at its 0.9 ns transition. The models
carry no OCV derate, so the chip applies its own 5% to the block's arcs, as it does to its own cells. The
SDC names the slow library for the port drivers. The ECO's SDC has 0.06 ns of hold uncertainty and a 0.9 ns
transition limit, and otherwise equals the base's.

The ECO revision changes timing only. Its pins, outline, SRAM placement, clock tree and power grid are those of
the base revision. ``compare.txt`` holds the two revisions' abstracts and port arcs side by side. The two LEF
files are identical, so the chip can place either revision on the same footprint. Of the 350 port arcs at the
slow corner, 27 differ by 1 ps or more, over the range of transitions and loads that both models cover. The
largest changes are at AXI write-data inputs whose input buffers the ECO resized: their setup constraint rose
by up to 0.103 ns and their hold constraint fell by up to 0.091 ns.

The metal-only revision changes metal only. ``compare_metal.txt`` finds its LEF identical to the base's,
antenna lines included. Of the 350 port arcs, 168 differ by 1 ps or more, most by a few
picoseconds where rerouted nets pass. The largest change is the setup constraint of ``dep_credit``, up by
0.436 ns to 1.342 ns, because the credit count's next value now passes one more gate (the hold's AND), and
the clock-to-output of ``enq_ready``, up by 0.124 ns. A chip that takes the metal-only revision times it with
its own models.

Release 1.2 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's views from its release run were compared with release 1.2's base revision
(``compare_release.txt``). Without the antenna lines the two LEF files are identical: outline, pins, layers,
obstructions and supply straps are the same. The antenna figures differ, because the nets behind the pins were
routed anew.

All 350 port arcs moved by 1 ps or more, since the spares, the RTL fix and the longer trees placed and timed
the block anew. The chip should time the block with release 1.2's models. The extremes that bound the chip's
own budgets moved as follows, at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - arc, worst over all ports
     - release 1.1
     - release 1.2
     - largest change at one port
   * - input setup constraint
     - 1.481 ns
     - 1.817 ns
     - +0.706 ns (``enq_valid``)
   * - input hold constraint
     - 1.579 ns
     - 1.830 ns
     - +0.542 ns (``dep_credit``)
   * - clock to output
     - 5.344 ns
     - 6.260 ns
     - +1.270 ns (``enq_ready``)
   * - minimum period, ``clk``
     - 8.614 ns
     - 8.445 ns
     - -0.169 ns
   * - minimum period, ``axi_aclk``
     - 5.957 ns
     - 6.363 ns
     - +0.406 ns
   * - clock tree, ``clk``, longest and shortest
     - 2.088, 1.299 ns
     - 2.231, 1.459 ns
     -

The ``clk`` tree is about 0.16 ns longer, because it reaches the 80 spare flops as well, and most output arcs
grew with it. ``enq_ready`` grew most: its path from ``core_ready`` in the sequencer was placed and buffered anew
and is about 1 ns longer. It still meets its budget inside the block (section `Port budgets`_), but the chip
must time it with the new model. Release 1.1's comparison with release 1.0 is in runs/release-2.rst.
