Capture 1: the capture mode's first sign-off runs
=================================================

Release 1.3 adds the sign-off mode ``capture`` (``test_mode`` 1, ``scan_en`` 0, both clocks at 40 ns from the
tester, every port 10 ns), with ``constraints/capture.sdc`` in the base configuration and
``constraints/eco_capture.sdc`` in the ECO's (*Huashan-SHP specification*, section Clocks, resets and modes).
The first runs timed release 1.2's routed base and ECO layouts, before any change of release 1.3, so that
capture was judged on a layout that had never been built for it. They ran the timing checks alone
(``--only sdc,constrained,exceptions,slack,clocks,electrical,corners,parasitics``) at commit ``af0f10e``'s
constraints.

What they found
---------------

Nothing failed. Capture's hold equals func's at both corners, since every path but the reset pins' is the same
with a longer period, and capture's setup equals shift's.

.. list-table:: Worst capture slack on release 1.2's layouts
   :header-rows: 1
   :widths: 14 12 16 58

   * - revision
     - corner
     - slack
     - worst path
   * - base
     - slow
     - setup +24.712 ns
     - ``rst_n`` to a heap pair-flag register, through the ``test_mode`` bypass
   * - base
     - fast
     - hold +0.144 ns
     - ``u_heap.wr_half[69]`` to ``u_hp7.u_mem/A_DIN[5]``
   * - ECO
     - slow
     - setup +24.713 ns
     - the same as the base
   * - ECO
     - fast
     - hold +0.124 ns
     - the same as the base

Output hold was at least +0.217 ns in the base (+0.197 ns in the ECO), at ``scan_out[0]``. The reset pins,
which only this mode times as ordinary inputs, held by +0.177 ns (``rst_n`` to ``u_rst_core.stage1``) and
+0.325 ns (``rst_n`` to ``u_axi.core_open``) at the fast corner.

The layout flow needed no change: its constraints (``constraints/shaper.sdc``) leave ``scan_en`` and
``test_mode`` free at the functional periods, so the repairs already see every capture path, the reset
bypass included.

The reset crossing
------------------

A first version gave the reset pins a ``[[crossing]]`` entry for capture. The crossings check then took the
1,789 timed paths from the pins as asynchronous crossings accepted on their reason alone, which weakened it.
Without the entry the check passes, since the func-only reset entry does not apply in capture and the pins
are timed there as inputs of their clocks, so the entry was left out.

Not covered
-----------

Capture adds 13,079 timed endpoints and two case-analysis exceptions to each configuration, which the record
of release 1.3 takes in. The test program must drive the reset pins as synchronous inputs with the 10 ns
budget, which the specification now says. Release 1.3's own figures in capture are in runs/release-4.rst.
