Placement 1
===========

The first placement of the shaper ran the layout flow (``make place picture check-layout``) on the
synthesized netlist of commit ``dc2f224`` with ``FLOP_LEVELS=6``. The netlist has 27,599 cells and
451,150 um2 of cell area next to 1,068,986 um2 of SRAM. At the start utilization of 53 % and an aspect
ratio of 4:1 the core is 3387.84 x 846.72 um and the die 3408.00 x 869.40 um. The macro rows need
3152.32 um plus the 80 um west strip, so the 4:1 outline holds here. An earlier, smaller netlist of
191,000 um2 needed the core widened at the same area (aspect 4.39), which the floorplan script now does
by itself. On 8 threads the four stages took 17 s (placement 14 s) and the picture 3 s, and a second
run gave the same DEF.

.. image:: shaper-placed.png
   :alt: placed layout: state and descriptor SRAMs along the north edge, heap SRAMs along the south edge,
         link SRAMs in the middle row at the east end, logic in between

The picture was written by ``flow/picture.tcl`` from ``build/pnr/shaper_placed.def`` with
``PICTURE_WIDTH=1000``.

Results
-------

Timing is at the slow corner (1.08 V, 125 C) with ideal clocks, 5 % derates and 0.26 ns of setup
uncertainty, after global placement, port buffers, design repair and legalization. No timing repair
was run.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS
     - -1.207 ns / -866.8 ns, 1,213 endpoints
   * - hold WNS (ideal clocks)
     - -0.603 ns
   * - cells / cell area
     - 34,465 / 573,476 um2, 5,064 of them scan flops
   * - utilization after placement
     - 57.3 %
   * - slew, load and fanout limits
     - no violation

Every failing path starts at the read data of a heap SRAM, whose clock-to-output alone is 5.47 ns of the
8.695 ns period at this corner. The worst paths by start and end:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst slack (ns)
   * - ``u_hp6.u_mem``
     - ``u_heap.step[5].flops.node_time``
     - 640
     - -1.207
   * - ``u_hp6.u_mem``
     - ``u_heap.step[5].flops.node_conn``
     - 320
     - -1.184
   * - ``u_hp6.u_mem``
     - ``u_heap.tok_p_conn``, ``tok_p``, ``tok_op``, ``tok_x_*``
     - 73
     - -0.804
   * - ``u_hp6.u_mem``
     - ``u_hp7.u_mem`` (address)
     - 2
     - -0.545
   * - ``u_hp8.u_mem``
     - ``u_hp9.u_mem`` (address)
     - 2
     - -0.382
   * - ``u_hp7.u_mem``
     - ``u_heap.tok_p_time``, ``wr_half``, ``tok_*``
     - 118
     - -0.380

The worst path runs from ``u_hp6.u_mem/A_DOUT[16]`` through 27 cells (3.79 ns) to
``u_heap.step[5].flops.node_time[21][1]``::

    5.474 ^ u_hp6.u_mem/A_DOUT[16] (RM_IHPSG13_1P_64x64_c2_bm_bist)
    6.713 v _26022_/Y (sg13g2_nand2_2)
    7.963 ^ _27107_/X (sg13g2_and2_2)
    9.124 ^ fanout11316/X (sg13g2_buf_2)
    9.265 v u_heap.step[5].flops.node_time[21][1]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
   -1.207   slack (VIOLATED)

The placement adds about 0.7 ns to the synthesis estimate on these paths (-0.482 ns there), in wire
and in the buffers that placement put on the long nets from the SRAM pins. The fix belongs in the RTL:
the level-6 read data must reach the level-5 flops through about 1.2 ns less logic.

The hold misses are the SRAMs' data-in hold (0.91 ns in the library) against ideal clocks and are left
to hold repair after the clock tree. The heap loop pins carry no buffer or delay cell, as
``reports/4_place_heap_loop.rpt`` shows for ``u_hp7``..``u_hp9``. The one hold miss among them
(-0.140 ns into ``u_hp8.u_mem/A_ADDR[0]`` from ``u_heap.wr_addr[24]``) is to be padded on that
registered branch.

Trials
------

Each trial changed one thing against the run above. None of them is part of the flow.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
   * - synthesis estimate
     - -0.482
     - -310.9
   * - placement as above
     - -1.207
     - -866.8
   * - placement without timing-driven global placement
     - -1.738
     - -1381.0
   * - placement with ``repair_timing -setup -skip_pin_swap`` before legalization
     - -0.597
     - -521.7
   * - placement, timed on a trial global route
     - -0.81
     - -496.9

A trial global route with the layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above left 16
gcell edges over their adjusted capacity by one track each (14 on Metal1, 2 on Metal3), with free
tracks at every one. The routes use 20.5 % of the capacity. The tightest spot, at 87 %, lies just
south of the 5 um gap between ``u_sta0`` and ``u_sta1``, the nearest way past the north row for wires
from the enqueue pins. The nets there were not examined.

Changes to the flow
-------------------

- The core grid has no Metal5 straps. Metal5 runs parallel to the Metal1 rails and can't feed them,
  and straps there blocked the rails' via stacks to TopMetal1 (PDN-0179). Metal5 straps cross every SRAM
  in a macro grid, and ``check_power_grid`` passes on VDD and VSS.
- A heap loop net that still misses its slew limit after repair gets its driver moved next to the SRAM
  pin, because the net may take no buffer. It did not trigger on this netlist.
- The LEF views are the flow platform's where it has them, so that the grid's generated vias read back
  in the early sign-off run (``signoff run ... --early``), which passed with 4 checks.

The placed netlist ``build/pnr/shaper_placed.v`` was proved equivalent to the RTL by the project's
equivalence job with ``scan_en`` held at 0 (11 s).

Not checked
-----------

No clock tree, routing, extraction or hold repair was run, so all timing here uses ideal clocks and
placement wire estimates. The enqueue and departure pins sit at the east end of their allowed stretch,
which suggests that they want to move further east once the pin channels through the macro rows are
settled. The ``FLOP_LEVELS=5`` trial placed (``make place-fl5``, WNS -1.960 ns on the AXI ready ports of
its older netlist) but was not looked at further.
