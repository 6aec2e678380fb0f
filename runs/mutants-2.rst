Mutants 2: the stale mark of the first queued insert
=====================================================

Mutant 110 of the current draw removes the term that marks the first entry of the insert queue stale when a
descriptor write to its connection is taken. A tightening write that meets an insert waiting at the head of
the queue is then lost: the insert swaps into S with its head taken as checked, and the connection leaves at
the E of the old descriptor. The bench had no write in that window. ``test=swap_window`` now ends with a
directed case for it, and the mutants check of sign-off catches the mutant there.

New case
--------

Each of 13 connections (940 to 952) departs once at t0 with I_p = 20 and L_p = 12 and goes idle. Connection
959 then waits in S for credit. The enqueue of the next cell of the idle connection, whose E is t0 + 8, is
taken at cycle a, and a credit pulse at a + 1 sends 959, so the insert waits while the heap holds inserts
back around that departure. L_p = 0 is presented on AXI at a - 4 to a + 8, one offset per connection. Under
the new pair the cell may not leave before t0 + 20, and the reference model holds every departure after the
write's response to the new pair. With offsets -3 to +4 the register job of the write was picked while the
insert waited at the head of the queue, as seen in the waveforms of a scratch copy. The other offsets cover
the write taken before the enqueue, during its job and after the swap.

The case adds 7,712 cycles to ``test=swap_window`` (7,952 before) and is also run alone with
``+test=tighten_queued``. It was not given a run of its own, because the bench already has the twelve runs
that sign-off allows. On a copy of the RTL with line 718 of ``shp_seq.sv`` changed to
``ins_stale_now = ins_stale || 1'b0``, both simulators fail it at the first offset in the window:

.. code-block:: text

    BENCH FAIL swap_window cycle 8960: connection 941 sent at t=527 breaks its GCRA: TAT_p=539 L_p=0 TAT_s=520 L_s=0

On the unchanged RTL every connection leaves at t0 + 20.

Results
-------

The check was run on the bench of this record::

    signoff run signoff/shaper.toml --only mutants,coverage --out build/signoff/tb-mutants

.. list-table::
   :header-rows: 1

   * - figure
     - before (``runs/area-power-1.rst``, ``runs/mutants-1.rst``)
     - this record
   * - mutants overall
     - 28 of 30
     - 28 of 30
   * - mutants in control logic
     - 18 of 20
     - 19 of 20
   * - lines, branches
     - 99.0 %, 98.5 %
     - 99.04 %, 98.54 %
   * - cycles over the twelve runs
     - 386,405
     - 394,117

Both checks passed. The twelve runs took under a second each in both simulators.

Survivors
---------

No. 103 (the ``JOB_REG`` case match of ``job_addr`` stuck at 1) was set aside by sign-off's rule, as before.
The three survivors are those of the release, and their arguments stand.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - no.
     - change
     - argument
   * - 5
     - the clock of the gate of level-4 node 14 inverted
     - The node is written half a cycle early, from token registers that are already stable then, and no
       step reads level 4 within half a cycle of a write, since operations start four cycles apart. The
       function does not change. In silicon the half-cycle path is a timing matter, which static timing
       would flag.
   * - 11
     - read enable of ``u_hp8`` and ``u_hp9`` held high during writes
     - A write then also loads the written word into the macro's output register. The heap reads an SRAM's
       output only in the cycle after its own read, which reloads that register, and no operation reads a
       level in the cycle after a write to it. Only the output register in unread cycles changes.
   * - 90
     - ``!upd_valid`` stuck at 1 in ``take_ins``
     - Redundant, as argued in ``runs/mutants-1.rst``: ``dep_busy`` already holds off every cycle with
       ``upd_valid`` high.

The enqueue rate
----------------

The tightening-rate case of review case 19 (``+test=tighten_rate`` alone) first failed on the RTL of release
1.1: an offered cell waited over 48 + 16 r cycles, because a look-ahead was picked again in its own last
cycle (design review case 73). With the RTL fixed it passes, and ``test=enqueue_load`` now ends with it, so it
runs in sign-off's bench, gate-level and mutant checks too.

The draw of release 1.2
-----------------------

The RTL fix moved the draw. The ``--record`` run of the base (run 15, on the bench of this record up to mutant
110's case) caught 28 of 30 over all modules and 18 of 20 in control logic. Mutant 110 no longer survives.
The survivors were 5, 11 and 90, whose arguments above stand, and a new one, 104, which got the case below.
No. 103 was again set aside by rule.

Mutant 104
----------

Mutant 104 inverts ``job_active && desc_write_pick`` in the stale mark of a new insert (line 730 of
``shp_seq.sv``), so a descriptor write whose register job is picked in the last cycle of an enqueue no
longer marks that enqueue's insert stale. ``test=swap_window`` now also ends with ``test_tighten_enqueue``,
which is run alone with ``+test=tighten_enqueue``. Each of 10 connections (965 to 974) departs once at t0
with I_p = 20 and L_p = 12 and goes idle, with the heap empty and credit plenty. L_p = 0 is presented on
AXI at cycle a, and the next cell, whose E is t0 + 8 under the old pair, is offered at a - 3 to a + 6.
In a scratch copy of the bench we saw the register job picked in the enqueue's last cycle at offsets +1 to
+3. At the other offsets the write is taken before the enqueue, in the cycle after it, in the swap cycle or
after the swap. On a copy of the RTL with the mutation, both simulators fail at the first offset in the
window:

.. code-block:: text

    BENCH FAIL swap_window cycle 17232: connection 969 sent at t=1044 breaks its GCRA: TAT_p=1056 L_p=0 TAT_s=1037 L_s=0

On the unchanged RTL every connection leaves at t0 + 20, and the twelve runs pass in both simulators. The
case adds 3,520 cycles to ``test=swap_window`` (19,184 against 15,664). Sign-off's mutant check on the
final bench is in the release runs (runs/release-3.rst).
