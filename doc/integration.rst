Huashan-SHP integration notes
=============================

Huashan-SHP is the ATM cell shaper of the OC-48 upstream trunk. It is one flat hard macro in IHP SG13G2 with
twelve SRAMs, placed as a 4:1 strip between the queue manager to the north and the trunk framer to the south.
It runs on a 115 MHz core clock and a 57.5 MHz AXI4-Lite clock from the same root. The behaviour at the ports
is specified in *Huashan-SHP interface*, and the design, floorplan and budgets in *Huashan-SHP specification*.

The outline is fixed at RTL freeze: the core is 3477.12 x 869.40 um and the die 3497.28 x 892.08 um
(3.120 mm2), with the core 10.08 um in from the west edge and 11.34 um from the south edge.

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
which keeps the registers of both domains aligned when the ports are. The block's Liberty view carries the
insertion delay of its trees in its timing arcs. In scan shift both clocks run at 25 MHz.

Resets
------

``rst_n`` resets the core domain and ``axi_aresetn`` the AXI domain, both active low. Each pin may change at any
time. Both its edges pass a three-stage synchronizer in its own clock inside the block, and every register is
reset synchronously, so the chip needs no synchronizer of its own. The clocks must run while a reset is low, and
a reset pin must stay low for at least four cycles of its clock. A reset takes effect at the fourth clock edge
after the pin falls. Either reset may be used alone. An AXI reset leaves cell traffic running, and a core reset
holds new AXI requests off until initialization ends.

A core reset alone discards the credits that the shaper held. The framer sees ``dep_credit_ready`` low and must
then grant all its free places again once it is high, as *Huashan-SHP interface* specifies, so that traffic
resumes. A framer reset alone, while the shaper holds credits, would let the framer grant its whole buffer a
second time: the chip must reset the shaper's core together with the framer. In ``test_mode`` the reset pins
reach the reset logic directly, so the test controller must hold them as the test needs.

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
must keep its own drop within 3% less that figure. Sign-off run 1 measured 22.0 mW on the workload and a
block share of 0.14% (1.7 mV) with those feed points, so the chip has 2.86% left.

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

Scan
----

Every flop is a scan flop. There are eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, seven of them in
the ``clk`` domain and one in the ``axi_aclk`` domain. In shift mode ``scan_en`` and ``test_mode`` are both 1,
and in functional use both are 0. The SRAMs are not in the chains, and their BIST inputs are tied off inside
the block.

The chains are stitched by location in the layout, so the RTL drives ``scan_out`` with 0. In the routed block
chains 0 to 6 hold 821 or 822 flops each on ``clk``, and chain 7 holds the 128 flops of ``axi_aclk``
(``build/pnr/reports/5_scan_chains.rpt`` lists them in order). The resets act through the synchronizers'
bypass in ``test_mode``, as data of the registers, so a reset during shift must be held as the test needs.

Hand-off views
--------------

``make views`` builds these views from the routed database into ``build/pnr/views/``, and ``make signoff``
builds them from a clean checkout. So far they exist for the base revision only.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - content
   * - ``shaper.gds``
     - layout of the block
   * - ``shaper.lef``
     - outline, pins and supply straps; every layer up to TopMetal1 is closed over the whole block
   * - ``shaper_slow.lib``, ``shaper_typ.lib``, ``shaper_fast.lib``
     - timing models of the ``func`` mode, each written in a run of its own with that corner's cells, SRAMs
       and parasitics, and without a port driver or load
   * - ``shaper.v``
     - Verilog netlist of the routed block
   * - ``shaper_slow.spef``, ``shaper_typ.spef``, ``shaper_fast.spef``
     - extracted parasitics, with the capacitance scaled by 1.12 (slow) and 0.88 (fast) as sign-off takes it
   * - ``shaper.sdc``
     - constraints of the ``func`` mode, written out with the port budgets resolved

The timing models carry no OCV derate, so the chip applies its own 5% to the block's arcs, as it does to its
own cells. The SDC names the slow library for the port drivers. The ``shift`` mode is given by
``constraints/shift.sdc`` in the repository and is not written as a view.

The ECO revision changes timing only. Its pins, outline, SRAM placement, clock tree and power grid are those of
the base revision, so the LEF is the same for both.
