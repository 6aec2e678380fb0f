run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
placement-1,2026-12-19,dc2f224,place,-1.207,-866.824,-0.603,16,,573475.6,34465,"slow corner, ideal clocks; overflow from a trial global route; DRC not run"
route-1,2026-12-20,cfc1a67,place,-0.068,-0.459,-0.634,,,632572.4,36715,"slow corner, ideal clocks; departure and enqueue pins in the west gaps of their rows"
route-1,2026-12-20,cfc1a67,scan,-0.068,-0.461,-0.543,,,633178.4,36795,"slow corner, ideal clocks; 7 x 816-817 flops on clk, 127 on axi_aclk"
route-1,2026-12-20,cfc1a67,cts,0.000,0.000,0.100,,,648521.0,37692,"slow and fast corners; setup slack 0.184 slow; hold cells 0.42 %; axi_aclk root padded by 7 buffers"
route-1,2026-12-20,cfc1a67,route,0.000,0.000,0.122,0,0,657828.9,38833,"extracted, slow and fast; setup slack 0.231 slow; hold 0.340 slow, 0.122 fast; hold cells 1.22 %; no antenna violation"
route-2,2026-12-20,65a5a26,route,0.000,0.000,0.119,0,0,659982.6,38933,"frozen RTL; Metal3 adjustment 0.45 (0.5 left 3 tracks of overflow); setup slack 0.138 slow; hold cells 1.41 %"
signoff-1,2026-12-20,241ca02,signoff,0.000,0.000,0.040,0,0,657828.9,38833,"setup slack 0.278 slow; whole sign-off run: FAIL on structure, sdc, rtl and record (configuration); see signoff-1.rst"
signoff-2,2026-12-20,65a5a26,signoff,0.000,0.000,0.012,0,0,659982.6,38933,"setup slack 0.134 slow; whole sign-off run with --record on the layout of route-2: SIGNOFF PASS, 29 checks; see signoff-2.rst"
signoff-3,2026-12-20,83d7295,signoff,0.000,0.000,0.012,0,0,659982.6,38933,"make signoff on a clean checkout: layout rebuilt to GDS, own checks pass, SIGNOFF PASS with 30 checks including record; 21 minutes"
route-3,2026-12-20,454e30e,route,,,,1,,,,"revised RTL (synchronous resets, dep_credit_ready, eligibility check) in the old outline: global route stopped on one Metal2 track over its adjusted capacity"
route-3,2026-12-20,8760d06,route,0.000,0.000,0.138,0,0,,47730,"Metal2 reserve 0.6; setup 0.287 slow at the route stage; floorplan utilization 0.543, refused by the layout check"
signoff-4,2026-12-20,f199445,signoff,0.000,0.000,0.145,0,0,730958.3,47725,"outline fixed again at 53%: core 3477.12 x 869.40 um; setup slack 0.221 slow; whole sign-off run with --record: SIGNOFF PASS, 29 checks; see signoff-4.rst"
signoff-5,2026-12-20,811039f,signoff,0.000,0.000,0.145,0,0,730958.3,47725,"make signoff on a clean checkout: layout and hand-off views rebuilt, own checks pass, SIGNOFF PASS with 30 checks including record; 28 minutes"
eco-1,2026-12-20,c4eedaf,eco,0.000,0.000,0.111,0,0,731078.0,47739,"ECO on the layout of signoff-4: 0.06 ns hold uncertainty, 0.9 ns transition; 24 instances touched (0.05 %); worst slew 0.849 ns; ECO sign-off with --record: SIGNOFF PASS, 30 checks including frozen; see eco-1.rst"
signoff-6,2026-12-20,cd47dd7,signoff,0.000,0.000,0.111,0,0,731078.0,47739,"make signoff on a clean checkout with the ECO: base SIGNOFF PASS (30 checks), ECO stage (24 instances), ECO SIGNOFF PASS (31 checks including record and frozen), own checks pass; 50 minutes"
signoff-7,2026-12-20,4ab5de6,signoff,0.000,0.000,0.145,0,0,730958.3,47725,"make signoff with the limits' die-area goal: base SIGNOFF PASS (30 checks), ECO SIGNOFF PASS (31); hold margin 0.10 ns measured against sign-off's extraction; see hold-margin-1.rst"
signoff-8,2026-12-20,327ee6d,signoff,0.000,0.000,0.170,0,0,736543.0,48222,"hold margin 0.13 ns: base SIGNOFF PASS (30 checks, setup 0.332 slow), ECO SIGNOFF PASS (31, hold 0.140 fast, 33 instances touched); see hold-margin-1.rst"
signoff-9,2026-12-20,0de0e12,signoff,0.000,0.000,0.170,0,0,736543.0,48222,"make signoff on a clean checkout: base SIGNOFF PASS (30 checks), ECO SIGNOFF PASS (31); target failed at views-compare-bad-cut-short, whose truncated Liberty was stopped with another message than expected; fixed in d4c6768; 30 minutes"
signoff-10,2026-12-20,d4c6768,release,0.000,0.000,0.170,0,0,736543.0,48222,"release 1.0: make signoff on a clean checkout (27 minutes, exit 0), then signoff run --release on both configurations: base SIGNOFF PASS (30 checks), ECO SIGNOFF PASS (31, hold 0.140 fast); figures recorded by a --record run of each; see release-1.rst"
signoff-11,2026-12-20,d4c6768,route,0.000,0.000,,0,0,736543.0,48222,"release 1.0 rebuilt in a worktree of its own for its boundary: routed DEF, LEF and slow Liberty equal to release run 10's by checksum; see release-2.rst"
trial-1,2026-12-20,de50170,signoff,0.000,0.000,0.152,0,0,684798.1,40831,"first layout of release 1.1, pins still set by the pin placer: base 29 of 30 checks (record failed), 10.3 mW; its pins differed from release 1.0's, so the run was stopped before the ECO sign-off; see area-power-1.rst"
signoff-12,2026-12-20,440dc98,signoff,0.000,0.000,0.148,0,0,686580.0,41239,"release 1.1 in the working build: base 29 and ECO 30 checks passed, record failed until the --record runs of both (SIGNOFF PASS); layout check failed on the fixed outline and was corrected; 34 ECO instances; see area-power-1.rst, eco-2.rst"
signoff-13,2026-12-20,ccb6297,release,0.000,0.000,0.148,0,0,686580.0,41239,"release 1.1: make signoff on a clean checkout (29 minutes, exit 0), then make release: base SIGNOFF PASS (30 checks), ECO SIGNOFF PASS (31, hold 0.130 fast, 34 instances touched); layouts equal to run 12's; see release-2.rst"
signoff-14,2026-12-20,8edeecb,signoff,0.000,0.000,0.135,0,0,698861.5,42243,"first base with spare cells (40 groups), before the look-ahead fix: 29 of 30 checks, record failed on power (10.79 mW against 10.13); views' clk minimum period 8.782 ns with the flow's wiring; see spares-1.rst"
trial-2,2026-12-20,fb66976,signoff,0.000,0.000,0.135,0,0,698861.5,42243,"first metal-only revision on the base of run 14: 22 checks passed with frozen base_layers, equiv and rtl; electrical failed (a decode net loaded to 9 of 8); see metal-1.rst"
signoff-15,2026-12-20,2dbb665,signoff,0.000,0.000,0.144,0,0,698358.9,42108,"release 1.2 in the working build, --record runs: base SIGNOFF PASS (29), ECO SIGNOFF PASS (30, hold 0.124 fast); a first base record run had failed electrical on the unbuffered axi_aresetn port and was stopped; see spares-1.rst, release-3.rst"
signoff-16,2026-12-20,12857e1,release,0.000,0.000,0.144,0,0,698358.9,42108,"release 1.2: make signoff on a clean checkout (51 minutes, exit 0), then make release: base SIGNOFF PASS (30 checks), ECO SIGNOFF PASS (31, hold 0.124 fast), metal-only SIGNOFF PASS (31, frozen base layers, 47 nets rerouted); layouts equal to run 15's; see release-3.rst"
trial-3,2026-12-21,a048c99,signoff,0.000,0.000,0.156,0,0,843407.5,51254,"first whole runs of release 1.3 (memory test, capture, port boundary): base 29 of 31 checks and ECO 30 of 32, both failing gatesim (test=mbist_faults read every SRAM as clean at gate level, since the model missed the netlist's instance names) and record; setup +0.250 ns; see mbist-1.rst"
signoff-17,2026-12-21,aa631d1,signoff,0.000,0.000,0.156,0,0,843407.5,51254,"release 1.3 in the working build, --record runs: base SIGNOFF PASS (30), ECO SIGNOFF PASS (31, hold 0.124 fast, 121 instances touched); memory test 90.6 mW, drop 0.23% (c42bb16); extra DRC rules 0 markers on both layouts; see release-4.rst"
signoff-18,2026-12-21,522aa9f,release,0.000,0.000,0.156,0,0,843407.5,51254,"release 1.3: make signoff on a clean checkout (54 minutes, exit 0), then the two --release runs side by side: base SIGNOFF PASS (31 checks), ECO SIGNOFF PASS (32, hold 0.124 fast); layouts equal to run 17's; memory test 90.64 mW, drop 0.23%; see release-4.rst"
speed-1,2026-12-21,10c049a,signoff,-0.445,-61.680,0.156,,,843407.5,51254,"release 1.3's routed base timed against the 125 MHz limits (--only timing): 262 setup endpoints short in five classes, ports and crossings met; see speed-1.rst"
speed-3,2026-12-21,624f129,route,0.000,0.000,0.125,0,0,840869.2,50266,"the fixes of section Speed grades, built in a worktree before their commits; four layouts judged at global route; the last: sign-off at 8.0 ns +0.300 ns base, +0.299 ns ECO; see speed-1.rst"
signoff-19,2026-12-21,c280290,signoff,0.000,0.000,0.125,0,0,840869.2,50266,"release 1.4 in the working build, make signoff with --record: shaper SIGNOFF PASS (30), shaper-125 PASS (30), shaper-eco PASS (31); shaper-125-eco was killed for memory by a second build started beside it and ran again alone: PASS (31); setup +0.995 / +0.300 ns, hold +0.125 (ECO +0.104); see release-5.rst"
signoff-20,2026-12-21,f86714e,release,0.000,0.000,0.125,0,0,840869.2,50266,"release 1.4: make signoff on a clean checkout of d7af41a (77 minutes; every check passed but record, whose rows that checkout lacked), fast-forward to f86714e (rows only), then make release, four --release runs side by side (59 minutes, exit 0): shaper SIGNOFF PASS (31), shaper-125 PASS (31), shaper-eco PASS (32), shaper-125-eco PASS (32); layouts equal to run 19's; see release-5.rst"
fl5-1a,2026-12-21,80e431d,cts,-0.156,,0.130,270,,,47461,derivative (RTL of 80e431d in a worktree before its commit) with u_hp5 stacked on u_hp6 across a 64 um channel: global route overflow 270 at the channel's east end; see fl5-1.rst
fl5-1b,2026-12-21,80e431d,route,-0.097,,0.160,0,0,,,"derivative (the same worktree), channel 120.96 um: routed, u_hp5 to store_take short; see fl5-1.rst"
fl5-1c,2026-12-21,80e431d,route,0.000,0.000,0.144,0,0,774077.5,48224,"derivative with u_hp5 in the middle row above u_hp6: +0.260 ns at 8.0 ns in the flow's timing, ECO 75 of 48,237 touched; six-level DEFs equal release 1.4's; see fl5-1.rst"
fl5-2,2026-12-21,dead274,route,0.000,0.000,0.155,0,0,777071.2,48553,"derivative after its first sign-off runs: dep_valid's inverters passed, routing reserves, loop drivers with inverter pairs, reset bypasses kept; +0.303 ns at 8.0 ns in the flow's timing, ECO 87 of 48,566; see fl5-2.rst"
signoff-21,2026-12-21,00a472f,signoff,0.000,0.000,0.146,0,0,777071.2,48553,"the derivative's record runs in the working build (signoff run --record, six cores each): shaper-fl5 SIGNOFF PASS (30), shaper-fl5-eco PASS (31); setup +0.866 / +0.883 ns at 8.695 ns, hold +0.146 / +0.098 ns, 12.55 mW; see release-6.rst"
signoff-22,2026-12-21,5f8f99d,release,0.000,0.000,0.125,0,0,840869.2,50266,"release 1.5: make signoff on a clean checkout of 5f8f99d (105 minutes, exit 0; six sign-off runs SIGNOFF PASS with their record checks), then make release (84 minutes, exit 0): shaper 31, shaper-125 31, shaper-eco 32, shaper-125-eco 32, shaper-fl5 31, shaper-fl5-eco 32 checks, SIGNOFF PASS, nothing open; layouts equal to runs 19 and 21; see release-6.rst"
drc-extra-2,2026-12-21,5f8f99d,drc,0.000,0.000,0.155,0,0,777071.2,48553,"the derivative's layouts rebuilt on a new machine from a clean clone of 5f8f99d (make eco layout VARIANT=fl5; figures equal run fl5-2's), then make drc-extra VARIANT=fl5: 862 KLayout rules, 0 markers on the base and the ECO layout; see release-6.rst, run 23"
mend-1a,2026-12-22,0f88de2,route,0.000,0.000,0.136,0,0,832417.7,49399,"the mended RTL through the flow of release 1.5, both configurations, 8 threads: flow +0.312 ns at 8.0 ns, but sign-off +0.025 ns (ECO +0.020 ns) from the memory test's select register to u_dsc1's data pins, a wire-heavy path; see mend-1.rst"
mend-1b,2026-12-22,c87abd7,route,0.000,0.000,0.136,0,0,832452.2,49402,"slow corner timed at sign-off's capacitance scale in the routing and ECO stages: flow +0.113 ns at 8.0 ns, sign-off +0.198 ns (ECO +0.268 ns); derivative +0.173 ns at 8.0 ns in the flow; see mend-1.rst"
signoff-24,2026-12-22,c87abd7,signoff,0.000,0.000,0.130,0,0,832452.2,49402,"release 1.6's build: make signoff SIGNOFF_FLAGS=--record on a clean clone of c87abd7 (100 minutes, exit 0), six record runs SIGNOFF PASS; six-level setup +0.893 / +0.198 ns (ECO +0.963 / +0.268), hold +0.130 (ECO +0.079); derivative +0.921 / +0.923, hold +0.143 / +0.109; see release-7.rst"
signoff-25,2026-12-22,8df962c,release,0.000,0.000,0.130,0,0,832452.2,49402,"release 1.6: make release on run 24's build at 8df962c (80 minutes, exit 0): shaper 31, shaper-125 31, shaper-eco 32, shaper-125-eco 32, shaper-fl5 31, shaper-fl5-eco 32 checks, SIGNOFF PASS, nothing open; see release-7.rst"
drc-extra-2,2026-12-22,d557be6,drc,,,,,0,,,"the kit's extra DRC rules (862 KLayout rules) on release 1.6's four layouts, rebuilt at 8 threads: 0 markers on the six-level and derivative base and ECO revisions; see drc-extra-2.rst"
