Synthesis trial: five or six heap levels in flops
=================================================

:commit: ``<commit>``
:RTL: ``dc2f224`` (Shorten the heap steps and the AXI ready outputs)
:date: 2026-12-19

The heap keeps its first levels in flops and the rest in SRAMs. With ``FLOP_LEVELS=6`` levels 0 to 5
are flops and the SRAMs start at ``u_hp6``. With ``FLOP_LEVELS=5`` level 5 moves into a thirteenth
macro, ``u_hp5``. We synthesized both from the same RTL to see which one to carry into the layout.
Six is the main configuration, and five would be taken only if its cell count lies nearer 30,000.

Both runs used ``make synth`` and ``make synth-fl5``, with the slow corner libraries,
``constraints/shaper.sdc`` as the timing goal and 8 threads. The counts below are standard cells only.
Buffers and ties are the ones synthesis adds at ports and on high fan-out nets. Area is standard cell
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
     - 27,599
     - 25,900
     - 5,064
     - 451,150
     - 12
     - -0.482 / -310.9
   * - 5
     - 23,469
     - 22,228
     - 4,079
     - 376,510
     - 13
     - -0.361 / -132.7

Six levels give 27,599 cells, 2,401 from 30,000. Five levels give 23,469, 6,531 away. The count
without buffers and ties points the same way. **We keep six levels.**

The slack figures are the synthesis tool's own timing, with ideal clocks and wires estimated from fan-out,
so they only rank paths. In the six-level netlist the worst endpoints are the ``eligible`` register of
the GCRA's second stage (about 40 gates from ``stage1_lim_peak``, -0.48 ns) and the level 5 flops that
load from ``u_hp6``'s read data (-0.40 ns). The synthesis estimate with wires, clock tree and port
buffers misses 8.695 ns by 0.14 ns for six levels and 0.04 ns for five.

Not covered here: neither netlist was placed for this record, hold was not timed, and the
five-level netlist was not checked for equivalence. The six-level netlist was proved equal to the RTL
by ``make eqcheck``.
