Cell Liberty revision: release 1.5 timed with the kit's revision 0.1.4
======================================================================

The layout flow, synthesis and sign-off time the standard cells with the flow platform's Liberty, revision
0.1.3, and the hand-off timing models are characterized with it. The kit's own folder holds revision 0.1.4 (dated
4 November 2025), about 4% slower on long paths (run speed-1), and a chip team may time with that one.
``make liberty-revision`` times each routed database of a configuration with sign-off's parasitics of that
database, once with each revision, in a run a corner (``flow/liberty_revision.tcl``): setup at the slow corner
and hold at the fast one in ``func``, at each grade's constraints. The platform's revision is the control, and
it reads sign-off's figures to within 0.4 ps. Sign-off's choice of library is not changed.

The six-level block
-------------------

Release 1.5's six-level layouts are release 1.4's byte for byte, so these are the parasitics of release 1.4's
record runs (run 19). From ``build/pnr/reports/liberty_revision.rpt``::

    revision         grade  layout       setup violators      hold violators
    platform 0.1.3     115  7_route      0.994         0     0.125         0
    platform 0.1.3     115  8_eco        0.994         0     0.104         0
    platform 0.1.3     125  7_route      0.299         0     0.125         0
    platform 0.1.3     125  8_eco        0.299         0     0.104         0
    kit 0.1.4          115  7_route      0.670         0     0.099         0
    kit 0.1.4          115  8_eco        0.669         0     0.076         0
    kit 0.1.4          125  7_route     -0.025         3     0.099         0
    kit 0.1.4          125  8_eco       -0.026         1     0.076         0

With revision 0.1.4 the 115 MHz grade keeps +0.670 ns of setup, and hold stays above 0.076 ns in both
revisions. The 125 MHz grade misses setup by 0.025 ns in the base (three endpoints) and 0.026 ns in the ECO
revision (one endpoint): ``u_seq.u_gcra.tat_sust_next[19]`` at -0.025 ns, and ``u_seq.upd_time[19]`` and
``[11]`` at -0.001 ns, the GCRA and sequencer classes of section Speed grades of the specification. So the
six-level block meets 125 MHz only with the platform's revision, which sign-off uses. The worst hold endpoints
with 0.1.4 are ``u_mbist.ack_data[13]`` (base) and a heap flop's scan input (ECO).

The five-level derivative
-------------------------

From ``build/fl5/pnr/reports/liberty_revision.rpt``, on the parasitics of the derivative's record runs
(run 21). The derivative is signed off at 115 MHz only; its 8.0 ns rows are figures, not a grade::

    revision         grade  layout       setup violators      hold violators
    platform 0.1.3     115  7_route      0.865         0     0.146         0
    platform 0.1.3     115  8_eco        0.882         0     0.098         0
    platform 0.1.3     125  7_route      0.170         0     0.146         0
    platform 0.1.3     125  8_eco        0.187         0     0.098         0
    kit 0.1.4          115  7_route      0.677         0     0.118         0
    kit 0.1.4          115  8_eco        0.600         0     0.061         0
    kit 0.1.4          125  7_route     -0.018         4     0.118         0
    kit 0.1.4          125  8_eco       -0.095         6     0.061         0

At 115 MHz the derivative keeps +0.600 ns of setup with revision 0.1.4 and hold stays above 0.061 ns with the
ECO's uncertainty. At 8.0 ns it would miss with 0.1.4 as the six-level block does.

The bad cases of the script (``make liberty-revision-bad``: a slow SPEF that is the fast corner's, a kit
without the fast corner of sign-off's SPEF, a SPEF that leaves a loaded net out, and a report that can't be
written) each stop it with their own message.
