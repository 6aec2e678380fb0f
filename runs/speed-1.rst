Speed grade 125 MHz: timing at 8.0 ns before and after the fixes
================================================================

Run speed-1: release 1.3 at 8.0 ns
----------------------------------

Release 1.3's routed base (run 17, the layout of release run 18) was timed by sign-off against the 125 MHz
limits, ``signoff run signoff/shaper_125.toml --only timing`` in its own folder, before anything changed.
Slack failed and the other seven timing checks passed (clocks, constraints, exceptions, sdc, corners,
parasitics, electrical): worst setup -0.445 ns, 262 of 15,479 endpoints short by 61.7 ns in all, hold at the
fast corner +0.156 ns. ``flow/class_slack.tcl`` sorts the missed endpoints by class on sign-off's parasitics
(its totals equal sign-off's once the flow read the same cell Liberty, see below)::

    class      endpoints  worst ns  worst path
    heap             189    -0.453  u_hp6.u_mem/A_DOUT[12] to u_hp7.u_mem/A_MEN
    sequencer         50    -0.380  u_seq.job_conn[9]$_DFFE_PP_/Q to u_seq.upd_time[2]$_DFFE_PP_/D
    gcra               9    -0.402  u_seq.wide_bank[0].sta_word[29]$_DFF_P_/Q to u_seq.u_gcra.tat_sust_next[18]$_DFF_P_/D
    mbist             13    -0.232  u_sta0.u_mem/A_DOUT[0] to u_sta0.u_check.mismatch[0]$_DFFE_PP_/D
    other              1    -0.011  u_sta0.u_mem/A_DOUT[43] to u_seq.wide_bank[0].sta_word[43]$_DFF_P_/D

The worst path of each class, from the report (times in ns, clock latency first)::

    heap       clock 1.665; u_hp6 A_DOUT[12] 7.148 (5.483 from A_CLK); a buffer, the compare and the continue term;
               u_hp7 A_MEN 9.366; required 8.913 (A_CLK 1.596, setup 0.488)
    sequencer  clock 1.973; job_conn[9] Q 2.385; the bank select's fan-out to 3.704 (an a22oi_1 at 0.85 ns slew);
               upd_time[2] D 9.602; required 9.222 (clock 1.774)
    gcra       clock 1.998 (gated); sta_word[29] Q 2.382; compare, max and add; tat_sust_next[18] D 9.609; required 9.207
    mbist      u_sta0 A_DOUT[0] 8.583 (6.787 from A_CLK); buffer, XOR, load-enable mux; D 9.527; required 9.295
    other      u_sta0 A_DOUT[43] 8.605; one buffer on 0.16 pF; D 9.131 at 0.52 ns slew; required 9.119

At 16.0 ns the AXI ports and both crossings met (``flow/port_slack.tcl`` on the same parasitics with
``constraints/func_125.sdc``): setup at the enq inputs +1.719 ns, dep inputs +1.911 ns, AXI inputs +3.052 ns,
test inputs +4.201 ns, crossings +1.835 ns (``clk`` to ``axi_aclk``) and +1.217 ns (``axi_aclk`` to ``clk``);
hold at the fast corner +0.164 ns or more.

The class script first read 0.1 to 0.3 ns worse than sign-off on the same paths. The flow read the cells'
Liberty from the kit's folder (revision 0.1.4) while sign-off reads the flow platform's (revision 0.1.3),
which is faster by about 4% on long paths. The flow and synthesis now read the platform's, and the script
then gave sign-off's 262 endpoints class by class.

Run speed-2: the layout flow at 8.0 ns, RTL unchanged
-----------------------------------------------------

Synthesis and the layout at 8.0 ns with release 1.3's RTL reached -0.212 ns at the clock tree stage (the
flow's own extraction), 31 endpoints, all heap reads into the next SRAM's enables and the write-back registers;
the sequencer, GCRA and memory test classes met there. Global routing left one overflow (a horizontal edge
north of ``u_hp6``'s pins), and the run stopped.

Run speed-3: the fixes
----------------------

The RTL of the specification's section Speed grades (heap read enable from the token, registered write
select; GCRA sums beside the compare; the memory test's compare register without load enable), after the
review of design review cases 85-96. Four layouts, each judged at global route before the next:

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - layout
     - change
     - result
   * - a
     - the new RTL
     - clock tree +0.230 ns, routed with 0 overflow; sign-off at 8.0 ns +0.056 ns, hold +0.132 ns
   * - b
     - ``scan_in`` buffers fixed at their pins, spare passes 30 um inside their rules
     - global route 3 overflows: horizontal under ``u_sta1`` (1310, 598) and vertical at (3002, 302)
   * - c
     - b with routability-driven global placement (not kept)
     - 1 overflow, at the same place under ``u_sta1``
   * - d
     - b with Metal3's reserve 0.40 to 0.35
     - 0 overflow, 0 DRC; sign-off at 8.0 ns +0.300 ns, hold +0.125 ns; ECO +0.299 ns, hold +0.104 ns

The overflow under ``u_sta1`` sits in the band where the state and descriptor words run west to the
sequencer (nets ``sta_word``, ``tat_sust_next``), one track short on a horizontal edge; it came and went with
small changes of placement, so the horizontal reserve on Metal3 was lowered rather than the placement changed.
Layout d, by class on sign-off's parasitics (``flow/class_slack.tcl`` with a 1.5 ns threshold)::

    class      endpoints  worst ns  worst path
    heap             294     0.404  u_hp9.u_mem/A_DOUT[41] to u_heap.tok_active[9]$_DFF_P_/D
    sequencer        268     0.299  u_seq.job_kind[2]$_DFFE_PP_/Q to u_seq.u_gcra.tat_sust_next[19]$_DFF_P_/D
    gcra               0         -
    mbist            358     0.425  u_dsc1.u_mem/A_DOUT[59] to u_dsc1.u_check.mismatch[59]$_DFF_P_/D
    other            394     0.469  u_dsc1.u_mem/A_DOUT[50] to u_seq.wide_bank[1].dsc_word[50]$_DFF_P_/D

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - class
     - release 1.3 at 8.0 ns
     - layout d at 8.0 ns
   * - heap
     - -0.453 ns, 189 endpoints
     - +0.404 ns
   * - sequencer and GCRA
     - -0.380 ns (50), -0.402 ns (9)
     - +0.299 ns (the GCRA's input from ``job_kind``, in the sequencer class)
   * - memory test
     - -0.232 ns (13)
     - +0.425 ns
   * - 512-word read into its capture register
     - -0.011 ns (1)
     - +0.469 ns

The ECO stage on layout d (before its hold repair kept a setup margin) touched 74 of 50,278 instances
(0.15%), worst transition 1.030 to 0.764 ns, hold at the fast corner +0.125 to +0.135 ns in the flow's
extraction. These layouts were built in a separate worktree; the release's layouts are those of the record and
release runs (runs/release-5.rst), from the committed flow.

Not run here: sign-off's function, layout and deck checks on these layouts, which the record runs did.
