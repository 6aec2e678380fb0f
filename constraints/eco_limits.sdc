# Limits of the ECO revision, read by common.sdc in place of the base revision's 0.04 ns and 1.5 ns
set hold_uncertainty 0.06
set max_transition 0.9
