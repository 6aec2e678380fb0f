Area and power 1: register resets and clock gating
==================================================

Release 1.0 put a synchronous reset on every register and ran 2,677 of its 5,879 flops on the free core clock.
Release 1.1 keeps the reset only on control state and gates the clock of register groups that share a load
enable (*Huashan-SHP specification*, sections Reset and Clocking). Function, ports, outline, pins, SRAM
placement and power grid are those of release 1.0. This record compares synthesis, flops and power of the two.

Release 1.0's figures come from release run 10 (commit ``d4c6768``) and from a rebuild of that commit in a
worktree of its own (run 11, runs/release-2.rst). Release 1.1's come from run 12, ``make signoff`` on commit
``440dc98`` in the working build, unless a figure names the earlier trial on ``de50170``, whose pins the pin
placer still set (see Layout and timing). The release run of 1.1 is recorded in runs/release-2.rst.

Synthesis
---------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - release 1.0
     - release 1.1
     - change
   * - cells
     - 33,639
     - 25,426
     - -24.4%
   * - cells without buffers and ties
     - 31,436
     - 24,020
     - -23.6%
   * - standard-cell area
     - 532,470 µm²
     - 466,654 µm²
     - -12.4%
   * - flops
     - 5,879
     - 5,879
     -
   * - clock gates
     - 16
     - 98
     -

The statement of work estimated about 30,000 cells; release 1.1 is 15% under it. Most of the saving is in
the heap's flop levels. Each of their 63 nodes now has a gate of its own, so a node's time and connection
flops take the level's write data straight to D, with neither a hold multiplexer nor a reset gate ahead of
them.

``make flop-classes`` (``scripts/flop_classes.py``) sorts the flops of each synthesized netlist. A flop counts
as reset when its D input is a constant with the reset pins and the synchronizer stages forced low and every
other input, flop and SRAM output unknown. A flop is gated when its clock pin is driven by a clock gate.

.. code-block:: text

   release 1.0 (d4c6768)
   unit         flops   reset  no reset   gated    free     clk  axi_aclk  clock gates
   u_axi          125     125         0       0     125       0       125            0
   u_dep           32      32         0       0      32      32         0            0
   u_enq           22      22         0       0      22      22         0            0
   u_heap        4876    4876         0    2902    1974    4876         0            8
   u_rst_axi        3       3         0       0       3       0         3            0
   u_rst_core       3       3         0       0       3       3         0            0
   u_seq          818     818         0     300     518     818         0            8
   all           5879    5879         0    3202    2677    5751       128           16

   release 1.1
   unit         flops   reset  no reset   gated    free     clk  axi_aclk  clock gates
   u_axi          125      75        50       0     125       0       125            0
   u_dep           32      32         0       0      32      32         0            0
   u_enq           22       1        21       0      22      22         0            0
   u_heap        4876    1538      3338    4814      62    4876         0           88
   u_rst_axi        3       3         0       0       3       0         3            0
   u_rst_core       3       3         0       0       3       3         0            0
   u_seq          818     74       744     434     384     818         0           10
   all           5879    1726      4153    5248     631    5751       128           98

Seven of the flops counted as reset are the six synchronizer stages and ``core_open``, whose D is forced
with the stages. Six more have a D that synthesis tied low (one bit of ``tok_p`` at step 1 and five bits of
``wr_half``), so they count as reset although they have none; each of them holds 0 after its first load.

The gates are open in 2.84% of the cycles of the workload run, averaged over all 98, and in at most 12.2%
for any group (the step-0 token). The table by group is in the specification, section Gate activity.

Layout and timing
-----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure (base revision, sign-off unless named)
     - release 1.0 (run 10)
     - release 1.1 (run 12)
   * - routed standard cells
     - 48,222
     - 41,239
   * - routed standard-cell area
     - 736,543 µm²
     - 686,580 µm²
   * - hold and delay cells, share of cell area (``make hold-share``)
     - 1.87%
     - 3.19%
   * - hold cells in the flow's count
     - 1,484 (13,149 µm²)
     - 2,479 (20,855 µm²)
   * - setup slack, func, slow corner
     - +0.332 ns (``u_sta0`` into ``sta_word``)
     - +0.223 ns (``u_hp8`` into ``wr_half`` of level 8)
   * - heap loop, ``u_hp9`` A_ADDR[0], setup at the slow corner
     - +1.335 ns (from ``u_hp8`` A_DOUT[0])
     - +1.743 ns (from ``u_hp8`` A_DOUT[0])
   * - clock-gate enables, setup at the slow corner
     - not reported
     - +4.100 ns (a level-5 node gate, from the core reset)
   * - clock-gate enables, hold at the fast corner
     - not reported
     - +0.290 ns (a link capture gate)
   * - hold slack, fast corner
     - +0.170 ns
     - +0.148 ns
   * - clock skew (sign-off)
     - 0.127 ns
     - 0.161 ns
   * - clock arrival at the ports' trees, fast corner, clk / axi_aclk
     - 0.772 / 0.812 ns
     - 0.761 / 0.787 ns

Placement first left one to three Metal3 edges over in global routing, in a band under the state SRAMs
where the capture banks and the GCRA send their words west. The smaller netlist let the placer pack the
sequencer tighter there. The placement density went from 0.60 to 0.55 and the Metal3 route adjustment from
0.45 to 0.40, after which the block routed with no overflow and no DRC marker.

That first layout (trial on ``de50170``) still let the pin placer choose the pins, and the comparison with
release 1.0's abstract showed them moved. Since then the floorplan fixes every pin at release 1.0's place
(``flow/pins.txt``), and the boundary compares equal (runs/release-2.rst). The cost shows in hold: release
1.0 needed 1,484 hold cells, the trial with placed pins 1,841 (+357, where gated and free leaves meet), and
run 12 with the old pins 2,479 (+638 more, on input paths whose pins now sit further from their registers).
That is 3.19% of the cell area against the 8% limit.

The worst setup path moved from a state SRAM's read to a heap SRAM's read into the write registers of level 8,
which are now gated flops; the heap loop gained 0.41 ns. The clock-gate enables have over 4 ns of setup slack
at the slow corner and 0.29 ns of hold at the fast one in sign-off's timing, since every enable comes from
registers. ``make clock-gates`` reads the same from the flow's database with sign-off's parasitics (setup
4.009 ns, hold 0.284 ns at the worst gate). Its skew lines count the gates' own clock pins as sinks, which
sit one gate earlier in the tree than the flops (1.09 ns at the slow corner in ``clk``); sign-off's skew
between launching and capturing flops is 0.161 ns.

Power
-----

Sign-off's power check, on the workload run of the testbench at the typical corner, with the SRAMs' power
from their Liberty views. The figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - power on the workload
     - release 1.0 (run 10)
     - release 1.1 (run 12)
     - change
   * - total
     - 21.94 mW
     - 10.13 mW
     - -53.8%
   * - sequential
     - 12.28 mW
     - 3.96 mW
     - -67.8%
   * - clock network
     - 6.24 mW
     - 3.13 mW
     - -49.8%
   * - combinational
     - 1.42 mW
     - 1.03 mW
     - -27.1%
   * - SRAMs
     - 2.01 mW
     - 2.01 mW
     -
   * - leakage
     - 0.011 mW
     - 0.011 mW
     -
   * - static IR drop, worst rail
     - 0.11% (1.33 mV)
     - 0.09% (1.13 mV)
     -

The target of at most 17.5 mW is met with 7.4 mW to spare. The sequential part fell most, since the flops
behind gates see a clock edge in under one cycle in eight.

Checks
------

* The locked testbench passed all twelve runs in Verilator (sign-off's bench check) and in the four-state
  simulator with the kit's SRAM models (``make bench-four-state``, which also fails a copy of the RTL that
  ignores the credit count). Figures unchanged: 16-cycle decision and insert intervals, 1,024 backlogged,
  no GCRA violation.
* The gate-level check of sign-off (``gatesim``, three random starts and all ones, on the synthesized and
  routed netlists) passed, so no unreset register's start value reaches an output.
* The four-state reset check on the routed netlist (``make reset-x``) passed. Every scan chain now ends on a
  register that keeps its reset, and ``scan_out`` is known from the fourth edge after the reset.
* ``make clock-gates`` stops on a database whose gates it can't place in a group. Run on release 1.0's
  routed database, it stopped at ``u_heap.step[0].flops.u_gate``, as it should.

Mutants
-------

The draw moved with the RTL. Sign-off's mutants check caught 28 of 30 over all modules and 18 of 20 in
control logic (bars 26 and 14). The testbench is locked for this release, so no survivor got a new test. The
four survivors, with their arguments, are listed for after the release:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - no.
     - change
     - argument
   * - 5
     - the clock of the gate of level-4 node 14 inverted
     - The node is written half a cycle early, from token registers that are already stable then, and no
       step reads level 4 within half a cycle of a write, since operations start four cycles apart. Nothing
       that the function shows changes; in silicon the half-cycle path is a timing matter, which static
       timing would flag.
   * - 11
     - read enable of ``u_hp8`` and ``u_hp9`` held high during writes
     - A write then also loads the written word into the macro's output register. The heap reads an SRAM's
       output only in the cycle after its own read, which reloads that register, and no operation reads a
       level in the cycle after a write to it (section Operation spacing). Only the output register in
       unread cycles changes.
   * - 90
     - ``!upd_valid`` stuck at 1 in ``take_ins``
     - Redundant, as argued in runs/mutants-1.rst: ``dep_busy`` already holds off every cycle with
       ``upd_valid`` high.
   * - 110
     - the stale mark of the first queued insert never set by a descriptor write
     - Not redundant. A tightening write to a connection whose insert waits at the head of the queue must
       make the look-ahead check its eligible time again once it swaps into S. Without the mark its head
       counts as checked, and it could depart at an E computed under the old descriptor. The testbench
       has no case with a write in that window. A directed case is listed for after the release.

Coverage: 99.0% of lines and 98.5% of branches (bars 90%).
