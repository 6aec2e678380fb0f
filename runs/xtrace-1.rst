Run xtrace-1: unknown heap SRAM inputs in sign-off's rtl check
==============================================================

The heap keeps levels 6 to 9 in four single-port SRAMs, ``u_hp6`` to ``u_hp9``. A level is read at the
address that the step two levels up forms from its token (``tok_p`` and the step's ``go_right``), and
written one cycle after its own step from the registers ``wr_addr``, ``wr_right``, ``wr_take``,
``wr_child_*``, ``wr_other_*`` and ``wr_status``. None of these registers has a reset. They count only
while ``tok_active`` or ``wr_pending`` is high, as the *Huashan-SHP specification*, section Reset, lays
down, and a macro that is not enabled ignores its address and data pins. Only levels 8 and 9 are written by
the heap's initialization, because levels 6 and 7 keep their free counts in flops.

The sign-off ``rtl`` check of the current layout passes with two notes::

    not a full proof: 43 of 23971 compare points rest on 20000 random cycles (u_heap.step[0].advance.p_q[1],
    u_heap.step[1].advance.p_q[2], u_heap.step[2].advance.p_q[3] and 40 more)
    always X in the RTL's random cycles, so not compared there: u_hp7.u_mem/A_ADDR[0], u_hp7.u_mem/A_ADDR[1],
    u_hp7.u_mem/A_ADDR[2], u_hp7.u_mem/A_ADDR[3], u_hp7.u_mem/A_ADDR[4] and 263 more

The report's input digests match the RTL and the synthesized netlist in the tree. In short, both notes come
from registers that the random runs never load, and neither is a real unknown value in use. The X reaches
the pins only because these runs never run a heap operation, since the first enqueue reads a traffic
descriptor that nothing has written.

Where the X comes from
----------------------

We reproduced the note with a random run of the RTL in the four-state simulator
(``tests/xtrace/xtrace_tb.sv``, kept with its models in ``tests/xtrace``). Both resets are held low for 20 cycles. Then every input except ``scan_en``
and ``test_mode`` (held at 0) takes a random value in each of 20,000 cycles. The SRAM models start with
unknown contents. A clock gate acts as an enable, so an unknown enable gives no clock edge and a register
behind it keeps its value. The run leaves exactly 268 macro inputs unknown in every cycle. All of them are
on ``u_hp6`` and ``u_hp7``, and every other macro input is 0 or 1 at least once.

.. list-table::
   :header-rows: 1
   :widths: 18 10 38 34

   * - inputs
     - bits
     - registers behind them (no reset)
     - loaded only when
   * - ``u_hp6`` ``A_ADDR[5:0]``
     - 6
     - ``rd_addr[1]`` = ``{tok_p[4][4:0], step_right[4]}``, from ``step[3].advance`` (``p_q``, ``op_q``,
       ``l_*_q``, ``r_*_q``)
     - an operation is at step 3
   * - ``u_hp6`` ``A_DIN[63:0]``
     - 64
     - ``step[6].memory_write`` (``wr_take``, ``wr_child_*``, ``wr_other_*``, ``wr_status``)
     - an operation is at step 6
   * - ``u_hp6`` ``A_BM[63:0]``
     - 64
     - ``wr_right[1]``
     - an operation is at step 6
   * - ``u_hp7`` ``A_ADDR[5:0]``
     - 6
     - ``rd_addr[2]`` = ``{tok_p[5][4:0], step_right[5]}``, from ``step[4].advance``, and the pair flag
       ``step[6].memory_write.pair_right[tok_p[5][7:0]]``, whose index bits 7 to 5 are unknown
     - an operation is at step 4
   * - ``u_hp7`` ``A_DIN[63:0]``
     - 64
     - ``step[7].memory_write`` (``wr_take``, ``wr_child_*``, ``wr_other_*``, ``wr_status``)
     - an operation is at step 7
   * - ``u_hp7`` ``A_BM[63:0]``
     - 64
     - ``wr_right[2]``
     - an operation is at step 7

None of these loads happens in the random runs. The first enqueue starts the GCRA with a descriptor word
read from ``u_dsc0`` or ``u_dsc1`` at an address that was never written, so its ``A_DOUT`` is unknown. The
insert then carries an unknown eligible time (``ins_time = xxxxx`` at cycle 542 of seed 2). From there on
``s_time`` is unknown while ``s_valid`` is high, so ``decide``, ``dep_busy`` and the heap's insert start
are unknown in 19,455 of the 20,000 cycles. The simulator reads an unknown ``if`` condition as false and the
heap stays idle, while a gate-level model would give an unknown ``start``. Either way no operation gets past
step 1 (seed 2 ran two, seed 1 none), so the token fields of steps 3 and 4 and the write registers of
levels 6 and 7 keep their power-up X for the whole run. Each ``wr_*`` and ``advance`` register sits behind
a clock gate opened by ``tok_active`` of its own step, so nothing else loads it.

``u_hp8`` and ``u_hp9`` are spared by the initialization. In the 256 cycles after each reset it writes every
word of levels 8 and 9 from ``init_count``, with ``wr_right``, ``wr_take``, ``wr_other_*`` and ``wr_status``
loaded with known values and ``A_BM`` all ones from ``init_write``. Their ``A_DIN`` and ``A_BM`` then stay
known, and ``A_ADDR`` is known in the initialization's write cycles. ``A_MEN``, ``A_WEN`` and ``A_REN`` of all
four macros come from ``tok_active``, ``wr_pending`` and the memory test's select, which are reset, so they
are never unknown after the reset.

The count depends on how the run is modelled. We tried these variants (seeds 1 to 4 for the first line):

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - random run of 20,000 cycles
     - unknown inputs
     - which
   * - reset at the start, SRAM contents unknown until written, gates as enables
     - 268
     - ``u_hp6``, ``u_hp7``
   * - the same with ``A_DOUT`` unknown in every cycle
     - 268
     - ``u_hp6``, ``u_hp7``
   * - the same with ``A_DOUT`` random in every cycle
     - 0
     - the heap runs, up to step 9
   * - reset at the start and 2 % of later cycles with a reset
     - 622
     - adds ``u_dsc*`` and ``u_lnk*``
   * - no reset
     - 1288
     - every SRAM
   * - reset at the start, with the kit's clock gate model
     - 140
     - ``A_ADDR`` and ``A_BM`` of ``u_hp6`` and ``u_hp7``

The last line differs because the kit's latch gate passes clock edges while its enable is unknown before
the reset, and those edges happen to load known values into the level 6 and 7 write registers.

The report names only the first five of the 268 inputs, so the list itself is not available to compare
with. Our set matches the count exactly (134 inputs on each of ``u_hp6`` and ``u_hp7``). ``points.txt`` is
sorted by name, and if the note were sorted the same way ``u_hp6`` would lead it. We found no stimulus that
keeps ``u_hp6`` known while ``u_hp7`` stays unknown. ``u_hp6``'s write data needs an operation at step 6,
and such an operation passes steps 4 and 5 first, which sets ``u_hp7``'s read address. We therefore take
``u_hp6`` to be among the 263 unnamed inputs, but the report does not confirm it.

Real operation
--------------

After a reset and the heap's initialization no port and no macro takes one of these values. A macro uses
its address, data and mask only with ``A_MEN`` high. ``A_MEN`` is high only when ``tok_active`` of the
reading step or ``wr_pending`` of the level is high, and then every other input comes from registers that
the same operation loaded one cycle earlier. We checked this with a monitor bound into ``shp_heap``
(``tests/xtrace/heap_x_monitor.sv``) in four bench tests. It flags an unknown enable, write, address, mask
or masked data in any access cycle, a node position past its level while a step is active, an unknown pair
flag used by a step, unknown token fields, an unknown S while ``s_valid`` is high, and a set ``A_ADDR[5]``
on ``u_hp6`` (level 6 has 32 pairs). It found nothing, with both clock gate models:

.. list-table:: Heap SRAM accesses (writes) without any flagged cycle, every step reached up to 9
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - bench test
     - ``u_hp6``
     - ``u_hp7``
     - ``u_hp8``
     - ``u_hp9``
   * - workload
     - 11104 (5504)
     - 10938 (5370)
     - 10854 (5350)
     - 10127 (4757)
   * - heap_spacing
     - 3461 (1722)
     - 3437 (1706)
     - 3642 (1920)
     - 3491 (1785)
   * - enqueue_load
     - 1517 (755)
     - 1508 (749)
     - 1993 (1238)
     - 1967 (1218)
   * - random, seed 1, 2 rounds
     - 8264 (4095)
     - 8155 (4025)
     - 8482 (4387)
     - 7996 (3971)

The same monitor, run in the random stimulus above, flags S as unknown in 19,457 cycles, so it does catch
the fault it looks for.

The SRAM reads that return an unwritten word are real, but harmless. At levels 6 and 7 the other half of a
pair word can be unwritten, and a step reads it. It uses that child only under the child's valid flag,
which comes from the free counts (reset flops) at levels 6 and 7 and from the status bits that the
initialization writes at levels 8 and 9. The bench's SRAM models start unknown, and the runs above pass.

The one unknown value that is really used in the random runs is the unwritten descriptor. The
*Huashan-SHP interface*, section Register map, says that no reset initializes the descriptors and that
software writes a connection's descriptor before its first cell. The random stimulus breaks that rule. In
silicon the GCRA would then compute an arbitrary but defined eligible time, so this is a software error and
needs no change in the RTL.

The 43 undecided registers
--------------------------

``points.txt`` lists all 43 as ``undecided registers``. Each one is kept by synthesis under its RTL name,
with the same next state as in the RTL. For example, ``step[0].advance.p_q[1]`` has a tie-low ``D`` in both,
and ``wr_addr[13]`` takes ``step[5].advance.p_q[6]`` in both, so the check has no retimed or merged register
to deal with here. What the 43 share is that every load puts 0 into them (or the value of another of them),
and that neither the reset nor the initialization loads them.

.. list-table::
   :header-rows: 1
   :widths: 36 6 30 28

   * - registers
     - bits
     - next state
     - why it is 0
   * - ``u_heap.step[k].advance.p_q[k+1]``, k = 0 to 7
     - 8
     - 0 at step 0, then ``tok_p[k][k]``, the same bit one step up
     - level k+1 has 2^(k+1) nodes, so position bit k+1 is never set
   * - ``u_heap.wr_addr[13]`` (level 6 write address bit 5)
     - 1
     - ``tok_p[6][6]`` = ``step[5].advance.p_q[6]``
     - level 6 has 32 pairs
   * - ``u_heap.step[6].memory_write.wr_status[1:0]``, ``u_heap.step[7].memory_write.wr_status[1:0]``
     - 4
     - ``status`` = ``2'b00``
     - levels 6 and 7 keep no status in the SRAM
   * - ``u_heap.step[9].memory_write.wr_child_time[19:0]``, ``u_heap.step[9].memory_write.wr_child_conn[9:0]``
     - 30
     - held in initialization, else the leaf's child, tied to 0
     - the leaf has no children, and ``wr_take`` at step 9 is always 0

In the netlist these bits still reach macro pins: ``step[3].advance.p_q[4]`` and ``wr_addr[13]`` drive
``u_hp6`` ``A_ADDR[5]``, ``step[5].advance.p_q[6]`` drives ``u_hp8`` ``A_ADDR[7]`` in read cycles,
``step[7].advance.p_q[8]`` feeds ``wr_addr[31]``, and the level 6 and 7 status bits are ``A_DIN[1:0]`` and
``A_DIN[63:62]`` of ``u_hp6`` and ``u_hp7``. The macro inputs themselves are all proved.

In our random runs all 43 stay unknown in every cycle after the reset (41 in seed 2, whose two operations
loaded ``step[0].advance.p_q[1]`` and ``step[1].advance.p_q[2]``). Two comparisons narrow the cause.
``step[9].memory_write.wr_take`` and ``wr_status[1]`` also load only 0 and have no reset, but the
initialization loads them, and the check proved both. ``step[6].memory_write.wr_other_time`` stays unknown
just as long, but its next state depends on data, and it was proved too. The sign-off settings list
``u_heap.*`` as retimed, so the check pairs heap registers by their behaviour rather than by name. We read
the 43 as registers that give it nothing to pair on, since their next state is a constant (or a copy of one)
and their RTL value is unknown in every random cycle. This is our reading from outside the check, which we
did not inspect. Of the causes one might expect, this is closest to an unreachable-state don't care, because
the bits can be 1 only in the power-up state before their first load. It is not a matter of retiming or
merging, and the next states do not depend on an unknown value. Note that the random runs compare these 43
points only trivially, since an RTL X matches either value. The CI equivalence job proves the whole netlist
from reset (*Tools*, section Equivalence) and so reaches them, but its last log in ``build`` is older than the
current netlist, and we did not rerun it.

The combinational part of the proof left nothing open. ``abc.rest.aig`` holds 7610 inputs and 6621
outputs, all constant 0, so the 43 were set aside before that step.

Changes
-------

No register is read before it is written, so there is nothing to fix for function. Two RTL changes remove
unknown values at their source without changing function or cycles, and we tried both on copies of
``rtl/shp_heap.sv``.

Change 1 is a single line, and release 1.5 takes it (commit ``ea43763``). The pair flag look-up indexed an array
of 2^k flags with eight position bits, which was the one place where the RTL made an X by itself (an
out-of-range read). The index now takes only bits k-1 to 0::

    assign hint_right = step[k+1].memory_write.pair_right[tok_p[k][k-1:0]];

Synthesis gives a byte-identical netlist at five and at six levels, because it already ignored the upper bits.

Change 2 adds masks where the 43 constant bits are read (the position bits, the leaf's child and the status
bits of levels 6 and 7), so that synthesis drops them with ``step[9].memory_write.wr_take``: 44 registers and
413 µm² fewer, and 259 unknown inputs in the random run instead of 268. Release 1.5 does not take it, because
it changes the six-level block's netlist, which this release keeps byte for byte as released in 1.4, and it
would not change what any port or macro sees.

.. list-table:: Synthesis with the project's script, bench digests and the random run, per RTL
   :header-rows: 1
   :widths: 40 20 20 20

   * -
     - release 1.4's RTL
     - change 1
     - change 2
   * - registers in the netlist
     - 7,089
     - 7,089
     - 7,045
   * - cells (area, µm²)
     - 30,990 (565,367.4)
     - 30,990 (565,367.4)
     - 31,085 (564,953.9)
   * - the 43 undecided registers in the netlist
     - 43
     - 43
     - 0
   * - unknown SRAM inputs in the random run (seed 1)
     - 268
     - 268
     - 259
   * - bench outputs and heap SRAM accesses, four tests
     - reference
     - same digest
     - same digest

The other 259 inputs cannot be made known at their source without resets on some 130 data registers
(``wr_*`` of levels 6 and 7 and the token fields of steps 3 and 4). The specification's section Reset took
those resets off on purpose, and no port or macro would behave differently with them.

Runs and what they do not cover
-------------------------------

We ran random RTL runs of ``tests/xtrace/xtrace_tb.sv`` in the four-state simulator in the variants of the
table above; the bench tests workload, heap_spacing, enqueue_load and random (seed 1, 2 rounds) with
``heap_x_monitor.sv`` and ``port_digest.sv`` bound in, for release 1.4's RTL and both changes, with the kit's
clock gate model and with ``gate_model.sv`` (all passed); and synthesis with the project's script for release
1.4's RTL (which reproduces its netlist byte for byte) and both changes. We only read the sign-off report and its
``rtl`` folder, the netlists and the RTL. The check's second reader stopped on the collision assertion in
``shp_heap`` and the check went on with the other one.

These stay unchecked: the sign-off ``rtl`` check itself on release 1.5 (its runs are in runs/release-6.rst);
the full list of 268 inputs, and so whether ``u_hp6`` is on it; the check's own model of its random runs, from
which we took only the count to match; and the five-level derivative, whose ``u_hp5`` and ``u_hp6`` take the
places of ``u_hp6`` and ``u_hp7`` here by the same argument but were not traced.
