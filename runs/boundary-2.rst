Boundary of release 1.4 against release 1.3
===========================================

``make views-compare-release`` compared the base revision's views of run 19 (the record runs of release 1.4)
with release 1.3's, which this flow rebuilt from release run 18's routed database and sign-off parasitics
(``make views-release-1.3``, stored in ``views/release-1.3/``), so both sides use sign-off's extraction and the
same cell Liberty. The LEF equals release 1.3's except for antenna figures (``diff`` with the ANTENNA lines left
out is empty), and the ECO revision's LEF equals the base's in the same way. Of the 350 port arcs at the slow
corner, all moved by at least 1 ps and 63 by more than 0.2 ns; runs/boundary-2-arcs.txt lists them. By class:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - arcs
     - count
     - cause
   * - ``clk`` minimum period, 8.453 to 7.701 ns
     - 1
     - the layout closes at 8.0 ns (section Speed grades of the specification)
   * - ``scan_in`` setup (-0.25 to -0.59 ns) and hold (+0.21 to +0.41 ns), ``scan_out[0]`` clock-to-output
       (-0.37 to -0.43 ns)
     - 17
     - each ``scan_in`` buffer now sits at its pin, fixed before global placement, instead of where stitching
       put it, so the pin reaches its chain's first flop through less wire: setup asks less and hold more.
       ``scan_out[0]``'s last flop was placed anew. Both stay far inside the 10 ns test budget.
   * - ``s_axi_rdata`` and ``dep_valid`` clock-to-output (+0.20 to +0.28 ns), AXI input hold (+0.21 to
       +0.32 ns), ``axi_aresetn`` setup and hold
     - 25
     - later clock arrival: the ``axi_aclk`` tree's insertion rose by 0.10 to 0.12 ns and ``clk``'s latest
       by 0.16 ns, as the tree was rebuilt on the new placement, with the output paths from the port flops
       sized anew at 8.0 ns
   * - input setup: 15 AXI, ``enq`` and ``dep_credit`` inputs ask 0.20 to 0.47 ns less; ``s_axi_arvalid``,
       ``s_axi_awvalid``, ``s_axi_wvalid`` and ``rst_n`` ask 0.21 to 0.29 ns more
     - 19
     - the capture paths from the pins into the core were placed, sized and clocked anew for 8.0 ns, faster
       for most; the four that ask more moved the other way in the same rebuilding (their paths were not
       traced one by one)
   * - ``axi_aclk`` minimum period (+0.22 ns)
     - 1
     - the AXI target's internal paths, placed anew; about a third of the 16.0 ns period

No input asks more than its budget and no output comes later than its budget allows at either grade: the port
slack reports of run 19 give at least +1.98 ns of setup (``enq`` inputs at 8.0 ns) and +0.135 ns of hold (AXI
inputs, ECO revision). The chip must retime against release 1.4's views.
