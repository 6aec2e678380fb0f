Synthesis trial: five or six heap levels in flops
=================================================

:commit: ``cb4da16`` (RTL of the counts below)
:RTL: as of ``cb4da16``
:date: 2026-12-19

The heap keeps its first levels in flops and the rest in SRAMs. With ``FLOP_LEVELS=6`` levels 0 to 5
are flops and the SRAMs start at ``u_hp6``. With ``FLOP_LEVELS=5`` level 5 moves into a thirteenth
macro, ``u_hp5``. We synthesized both from the same RTL to see which one to carry into the layout.
Six is the main configuration, and five would be taken only if its cell count lies nearer 30,000.

Both runs used ``make synth`` and ``make synth-fl5``, with the slow corner libraries,
``constraints/shaper.sdc`` as the timing goal and 8 threads. The counts are standard cells only. The
buffers and ties are the ones synthesis adds at ports and on high fan-out nets. Area is standard cell
area without the macros.

.. list-table::
   :header-rows: 1

   * - ``FLOP_LEVELS``
     - cells
     - without buffers and ties
     - registers
     - cell area (um2)
     - macros
     - setup WNS / TNS (ns)
   * - 6
     - 29,607
     - 27,359
     - 5,809
     - 493,511
     - 12
     - -0.450 / -17.0
   * - 5
     - 25,661
     - 24,049
     - 4,904
     - 420,995
     - 13
     - -0.516 / -29.5

Six levels give 29,607 cells, 393 from 30,000. Five levels give 25,661, 6,339 away. The count without
buffers and ties points the same way. **We keep six levels.**

The slack figures are the synthesis tool's own timing, with ideal clocks and wires estimated from
fan-out, so they only rank paths. In the six-level netlist the worst endpoints are ``upd_time`` and
``ins_time`` in the sequencer, reached from ``stage1_lim_peak`` in the GCRA. Timed at the slow corner
without wires, the same netlist has 0.80 ns of slack left at its worst register (the heap's
``wr_half``, loaded from SRAM read data) and 0.86 ns on ``u_hp7``'s ``A_MEN``, which ``u_hp6``'s read
data drives in the same cycle. Both estimates of the synthesis tool, with wires, clock tree and port
buffers, meet 8.695 ns by 0.01 ns (six levels) and 0.02 ns (five levels).

Both netlists were proved equal to the RTL with ``make equiv`` and ``make equiv-fl5``. The six-level
netlist also went through ``make ci-flow``. Its place stage reported -0.301 ns of setup slack, -0.656 ns
of hold slack before any repair, and 36,426 cells at 0.576 utilization, and the early sign-off run passed
its sdc, constrained and exceptions checks in both modes. The five-level netlist was not placed.
