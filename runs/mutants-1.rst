Mutants 1: surviving control mutants
====================================

The mutants check of sign-off run 4 caught 30 of 30 mutants over all modules and 15 of 20 in control logic.
We took its five control survivors, and the three survivors of the draw on the frozen RTL (sign-off run 2),
and asked of each whether any port or register read can tell it from the design. Two can, and the bench now
has a directed case for each. The other six change nothing that the interface specification fixes, and the
logic they touch is listed below for area work after the release. The RTL is unchanged.

Method
------

We first ran the check on the unchanged bench to read each survivor's exact change in ``mutants.csv``::

    signoff run signoff/shaper.toml --only mutants,bench,coverage --out build/mutants/so0 -v -j 4

The control survivors 96 and 105 each lose the reset of one array element only, level-7 node 99 and level-5
node 30. The three earlier survivors came from the same check on the RTL of sign-off run 2 (commit
``83d7295``), whose draw was repeated in ``build/mutants/old_so``. Each mutant was then made by hand in a copy
of the current RTL under ``build/mutants/sim``, and the bench was built and run on that copy with the sign-off
bench's simulator options and the all-ones start of the mutant runs.

New cases
---------

``test=reset_core`` now ends with a core reset while all 1,024 connections are backlogged, so that S and all
1,023 heap nodes hold an entry. All connections are then backlogged again and drained. An insert goes down
the leftmost subtree that has room, so with inserts alone level-7 node 99 (right, right, left, left, left,
right, right from the root) is the 796th node to fill. No earlier run reset the core with that node in use.
The run grew from 17,179 to 64,680 cycles.

``test=registers`` now ends with a tightening write whose bound lies past slot 32,768 while ``now`` is still
below it. Connection 700 departs once at slot t with I_s = L_s = 40,000, which leaves E = t + 1, and
L_s = 0 then raises E to TAT_s = t + 40,000. With credit plenty the second cell must stay for the 100 slots
that the case waits. The case runs at t = 1,914 and checks that t + 40,000 stays below 65,536, so bit 15 is
the highest bit in which ``now`` and the bound differ. Mutant 109 needs no run to slot 32,768, because it
errs only when ``now`` has bit 15 clear and the bound has it set.

On the patched copies the two cases failed as follows, and the design passed all twelve runs:

.. code-block:: text

    mutant 96:  BENCH FAIL reset_core cycle 61144: departure of connection 0, pointer 1466, whose list is empty
    mutant 109: BENCH FAIL registers cycle 56006: connection 700 sent at t=1915 breaks its GCRA:
                TAT_p=1915 L_p=0 TAT_s=41914 L_s=0

Verdicts
--------

Numbers are those of each draw. The last three are from the draw on the frozen RTL, and their places are
given in the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 14 22 14 42

   * - no.
     - module
     - change
     - verdict
     - argument or test
   * - 90
     - ``shp_heap``
     - ``!upd_valid`` stuck at 1 in ``take_ins``
     - redundant
     - ``upd_valid`` is raised only while ``dep_inflight`` is high. A decision or a put-back sets
       ``dep_inflight`` no later than the update, and the update's acknowledge clears both in one cycle.
       ``dep_busy`` contains ``dep_inflight``, so ``take_ins`` already excludes every cycle with
       ``upd_valid``. Redundant logic: the ``!upd_valid`` term.
   * - 96
     - ``shp_heap``
     - free count of level-7 node 99 keeps its value through a core reset
     - caught by ``test=reset_core``
     - The full-heap reset above. After the reset the node looks occupied, so an insert passes through it,
       and an entry is lost or repeated.
   * - 105
     - ``shp_heap``
     - time of level-5 node 30 keeps its value through a core reset
     - redundant
     - A flop-level node is empty while its free count equals its subtree size, and the count is reset.
       An insert writes X into an empty node without reading it. Replace and delete read a child only when
       its count shows an entry, and the pair flags start at level 6. The stale time is therefore never
       read before an insert overwrites it. Redundant logic: the reset of node time and connection in
       levels 0 to 5, which is kept by the rule that every register is reset.
   * - 109
     - ``shp_seq`` (``u_check_sust``)
     - bit 15 of ``now`` stuck at 1 in the less-than leaf of bit 15
     - caught by ``test=registers``
     - The far-bound case above. The mutant misses the late bound and sends the cell 40,000 slots early.
   * - 112
     - ``shp_seq``
     - ``desc_write_conn == ins_second_conn`` stuck at 1 in ``second_stale_now``
     - redundant against the interface
     - Any descriptor write taken while an insert waits in the second queue entry marks that insert stale.
       It still swaps into S with its own time and connection, and only its head is looked up again in one
       3-cycle look-ahead. S, E, the GCRA updates and the pointers are unchanged. The interface fixes no
       cycle for this, since a new entry must be visible only 48 cycles after its enqueue and the latency
       bound counts from then. Redundant logic: the 10-bit connection compare of the second entry.
   * - 1 (old)
     - ``shp_heap``
     - ``tok_x_conn`` never reset
     - redundant
     - Token fields are read only in a step whose ``tok_active`` is set, and ``tok_active`` is reset. A
       token's fields are loaded when it starts, or in every cycle in the later steps. In the current draw
       the same kind of mutant on ``tok_x_time`` (no. 101) was proved equivalent. Redundant logic: the
       reset of the token data fields, kept by the same rule as no. 105.
   * - 16 (old)
     - ``shp_seq``
     - job terms of ``read_desc`` stuck at 1, so every job reads the descriptor
     - redundant for function
     - Every job reads in its first cycle and captures in its second, and uses only the words it has just
       read, so an extra read moves only the SRAM's pins. The job terms save read power and stay.
   * - 31 (old)
     - ``shp_heap_level`` (level 9)
     - one term of the X-to-node compare ``u_x_p`` stuck at 0
     - redundant
     - An insert reaches a level-9 node only when its parent's count shows that node empty, so it writes X
       without the compare. Replace and delete never use it. Redundant logic: ``u_x_p`` and the insert's
       non-empty branch at level 9.

The six mutants judged redundant each passed all twelve runs on a patched copy. For no. 31 the copy ties the
whole compare to 1 at level 9, a larger change than the mutant. The runs agree with the arguments but prove
none of them.

For no. 112 we counted, with a probe in a scratch copy of the RTL, the inserts that swap into S while marked
stale. Every run gives the same count with and without the mutant (one, in ``test=reset_core``, from a real
write to that connection). A scratch case of 24 enqueues that each beat S, under back-to-back descriptor
writes, used the second entry only twice and never made the mutant differ. The bench does not reach the
case, so that verdict rests on the argument alone, and the argument assumes without a run that the extra
look-ahead ends within those 48 cycles.

Results
-------

Both runs used ``--only mutants,bench,coverage -v -j 4``. The second is the bench of this record:

.. code-block:: text

    signoff run signoff/shaper.toml --only mutants,bench,coverage --out build/mutants/so -v -j 4

.. list-table::
   :header-rows: 1

   * - figure
     - unchanged bench (``build/mutants/so0``)
     - this record (``build/mutants/so``)
   * - mutants overall
     - 30 of 30
     - 30 of 30
   * - mutants in control logic
     - 15 of 20
     - 17 of 20
   * - lines, branches
     - 99.122 %, 97.368 %
     - 99.122 %, 97.368 %
   * - cycles over the twelve runs
     - 337,007
     - 386,405
   * - ``rtl_simulation_s``
     - 4.36 s
     - 5.06 s

The simulation time follows the machine's load, so the cycle count, 15 % higher, is the steadier measure of
the longer bench. The ``seconds`` entry of the bench stays at 40.

Not done here: the gate-level runs, which repeat ``test=reset_core`` with its 47,500 more cycles, and
another seed of the draw.
