# Checks of the routed design, each with a bad input that must fail. Included after flow/flow.mk.

CHECKS_DIR := $(BUILD_DIR)/checks
CHECKS_LAYOUT_DIR ?= $(LAYOUT_DIR)
ROUTED_NETLIST ?= $(CHECKS_LAYOUT_DIR)/7_route.v
SCAN_CHAIN_REPORT ?= $(CHECKS_LAYOUT_DIR)/reports/5_scan_chains.rpt
ROUTE_SUMMARY ?= $(CHECKS_LAYOUT_DIR)/reports/7_route_summary.rpt
CHECK_SIM_SECONDS := 900
HOLD_SHARE_LIMIT := 0.08

CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS = $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach master,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(master).v)
# The testbench plants memory faults through its own SRAM models
BENCH_SRAM_MODELS := tb/shp_sram_models.sv

.PHONY: checks scan-shift scan-shift-bad reset-x reset-x-bad hold-share hold-share-bad reset-pins reset-pins-bad
checks: scan-shift scan-shift-bad reset-x reset-x-bad hold-share hold-share-bad reset-pins reset-pins-bad

# The checks read the layout as it is and never rebuild it.
check_inputs = @for file in $(1); do test -s $$file || { echo "$@: $$file is missing, run make route first"; exit 1; }; done

# $(call netlist_run,folder,top,netlist,testbench,plusargs): one simulation, its exit code in folder/status
define netlist_run
rm -rf $(1) && mkdir -p $(1)
printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(3) $(4) > $(1)/files.f
printf '%s\n' $(5) > $(1)/plusargs.f
status=0; timeout $(CHECK_SIM_SECONDS) $(call simulate_netlist,$(2),$(1)/files.f,$(1)/plusargs.f,$(1)/sim.log) \
    || status=$$?; echo $$status > $(1)/status
endef

# Scan shift: every chain of the report, at its length, through the netlist
# $(call scan_shift,folder,chain report,netlist) leaves its verdict in folder/verdict.txt, and folder/passed
# only when every chain passed
define scan_shift
rm -rf $(1) && mkdir -p $(1)
python3 scripts/scan_chains.py plusargs $(2) $(1)/lengths.f > $(1)/chains.txt || { cat $(1)/chains.txt; exit 1; }
$(call netlist_run,$(1)/sim,shaper_scan_tb,$(3),tb/shaper_scan_tb.sv,$$(cat $(1)/lengths.f))
python3 scripts/scan_chains.py verdict $(2) $(1)/sim/sim.log $$(cat $(1)/sim/status) > $(1)/verdict.txt \
    && touch $(1)/passed || true
endef

scan-shift:
	$(call check_inputs,$(SCAN_CHAIN_REPORT) $(ROUTED_NETLIST))
	$(call scan_shift,$(CHECKS_DIR)/scan,$(SCAN_CHAIN_REPORT),$(ROUTED_NETLIST))
	@cat $(CHECKS_DIR)/scan/verdict.txt
	@test -e $(CHECKS_DIR)/scan/passed

# Three bad inputs: a garbled report must stop the parse; a report with one chain a flop longer, and a
# netlist whose chain 5 is cut ahead of its last flop, must each fail on that chain alone.
SCAN_BAD := tests/cases/scan_bad
SCAN_BAD_DIR := $(CHECKS_DIR)/scan_bad

scan-shift-bad:
	$(call check_inputs,$(SCAN_CHAIN_REPORT) $(ROUTED_NETLIST))
	rm -rf $(SCAN_BAD_DIR) && mkdir -p $(SCAN_BAD_DIR)
	python3 scripts/scan_chains.py plusargs $(SCAN_BAD)/garbled_chains.rpt $(SCAN_BAD_DIR)/garbled.f \
	    > $(SCAN_BAD_DIR)/garbled.txt && { echo "scan-shift-bad: a garbled report was read"; exit 1; } || true
	grep 'FAIL .*unparsed line: chain 4 ' $(SCAN_BAD_DIR)/garbled.txt
	python3 scripts/scan_chains.py lengthen $(SCAN_CHAIN_REPORT) 3 $(SCAN_BAD_DIR)/long_chain.rpt
	$(call scan_shift,$(SCAN_BAD_DIR)/long,$(SCAN_BAD_DIR)/long_chain.rpt,$(ROUTED_NETLIST))
	python3 scripts/scan_chains.py cut $(SCAN_CHAIN_REPORT) $(ROUTED_NETLIST) 5 $(SCAN_BAD_DIR)/cut.v
	$(call scan_shift,$(SCAN_BAD_DIR)/cut,$(SCAN_CHAIN_REPORT),$(SCAN_BAD_DIR)/cut.v)
	@for case in long:3 cut:5; do \
	    folder=$(SCAN_BAD_DIR)/$${case%:*}; chain=$${case#*:}; \
	    test ! -e $$folder/passed || { echo "scan-shift-bad: $$folder passed"; exit 1; }; \
	    grep "^FAIL chain $$chain: [0-9]* of [0-9]* bits wrong" $$folder/verdict.txt \
	        || { cat $$folder/verdict.txt; echo "scan-shift-bad: chain $$chain was not found wrong"; exit 1; }; \
	    test "$$(grep -c '^PASS chain' $$folder/verdict.txt)" -eq 7 \
	        || { cat $$folder/verdict.txt; echo "scan-shift-bad: other chains failed in $$folder"; exit 1; }; \
	done
	@echo "scan-shift-bad: the garbled report, the longer chain and the cut chain were each refused, as they should be"

# Reset from an unknown start: no X on a control output from cycle 0 on (the first rising clk edge with
# the resets low), nor on data outputs while their valid is high
RESET_X_NETLIST ?= $(ROUTED_NETLIST)

reset-x:
	$(call check_inputs,$(RESET_X_NETLIST))
	$(call netlist_run,$(CHECKS_DIR)/reset_x,shaper_reset_x_tb,$(RESET_X_NETLIST),tb/shaper_reset_x_tb.sv,)
	@grep -E '^(cycle|checked|X on|RESET-X)' $(CHECKS_DIR)/reset_x/sim.log || true
	@test "$$(cat $(CHECKS_DIR)/reset_x/status)" -eq 0 || { tail -n 20 $(CHECKS_DIR)/reset_x/sim.log; \
	    echo "reset-x: the simulation exited with $$(cat $(CHECKS_DIR)/reset_x/status)"; exit 1; }
	@grep -q '^RESET-X PASS' $(CHECKS_DIR)/reset_x/sim.log && ! grep -q 'RESET-X FAIL' $(CHECKS_DIR)/reset_x/sim.log

# The core reset never asserted: enq_ready must be reported X from cycle 0
reset-x-bad:
	$(call check_inputs,$(RESET_X_NETLIST))
	$(call netlist_run,$(CHECKS_DIR)/reset_x_bad,shaper_reset_x_tb,$(RESET_X_NETLIST),tb/shaper_reset_x_tb.sv,+no_core_reset)
	@grep -E '^(checked|X on|RESET-X)' $(CHECKS_DIR)/reset_x_bad/sim.log || true
	@test "$$(cat $(CHECKS_DIR)/reset_x_bad/status)" -ne 0 || { echo "reset-x-bad: the run without a core reset passed"; exit 1; }
	@grep -q '^X on enq_ready in [0-9]* checked edges, first in cycle 0$$' $(CHECKS_DIR)/reset_x_bad/sim.log \
	    || { tail -n 20 $(CHECKS_DIR)/reset_x_bad/sim.log; echo "reset-x-bad: no X reported on enq_ready"; exit 1; }
	@echo "reset-x-bad: X on enq_ready from cycle 0 without the core reset, as it should be"

# Hold and delay cells against the standard-cell area of the routed netlist
hold_share = python3 scripts/hold_share.py --netlist $(1) --summary $(2) --settings flow/settings.tcl \
    $(addprefix --lef ,$(CELL_LEF) $(SRAM_LEFS)) --top $(TOP) --limit $(HOLD_SHARE_LIMIT) > $(3)

hold-share:
	$(call check_inputs,$(ROUTED_NETLIST) $(ROUTE_SUMMARY))
	@mkdir -p $(CHECKS_DIR)
	$(call hold_share,$(ROUTED_NETLIST),$(ROUTE_SUMMARY),$(CHECKS_DIR)/hold_share.txt) \
	    || { cat $(CHECKS_DIR)/hold_share.txt; exit 1; }
	@cat $(CHECKS_DIR)/hold_share.txt

HOLD_BAD := tests/cases/hold_bad

hold-share-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call hold_share,$(HOLD_BAD)/netlist.v,$(HOLD_BAD)/summary.rpt,$(CHECKS_DIR)/hold_share_bad.txt) \
	    && { cat $(CHECKS_DIR)/hold_share_bad.txt; echo "hold-share-bad: the bad netlist passed"; exit 1; } || true
	@cat $(CHECKS_DIR)/hold_share_bad.txt
	@grep -q '^FAIL hold share: ' $(CHECKS_DIR)/hold_share_bad.txt
	@test "$$(grep -c '^FAIL' $(CHECKS_DIR)/hold_share_bad.txt)" -eq 1 \
	    || { echo "hold-share-bad: the case failed for another reason too"; exit 1; }
	@echo "hold-share-bad: the share over the limit was refused, as it should be"

# Every register is reset synchronously, so no asynchronous set or reset pin may be driven: a clear between
# clock edges would reach SRAM pins, the other clock domain or the link outputs untimed
RESET_PINS_NETLIST ?= $(ROUTED_NETLIST)

reset-pins:
	$(call check_inputs,$(RESET_PINS_NETLIST))
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/reset_pins.py --netlist $(RESET_PINS_NETLIST) > $(CHECKS_DIR)/reset_pins.txt \
	    || { cat $(CHECKS_DIR)/reset_pins.txt; exit 1; }
	@cat $(CHECKS_DIR)/reset_pins.txt

# The same netlist with one register's reset pin on rst_n must fail on that pin alone
reset-pins-bad:
	$(call check_inputs,$(RESET_PINS_NETLIST))
	@mkdir -p $(CHECKS_DIR)
	sed '0,/\.RESET_B([^)]*)/s//.RESET_B(rst_n)/' $(RESET_PINS_NETLIST) > $(CHECKS_DIR)/reset_pins_bad.v
	! cmp -s $(RESET_PINS_NETLIST) $(CHECKS_DIR)/reset_pins_bad.v
	python3 scripts/reset_pins.py --netlist $(CHECKS_DIR)/reset_pins_bad.v > $(CHECKS_DIR)/reset_pins_bad.txt \
	    && { cat $(CHECKS_DIR)/reset_pins_bad.txt; echo "reset-pins-bad: a driven reset pin passed"; exit 1; } || true
	@cat $(CHECKS_DIR)/reset_pins_bad.txt
	@grep -q '^FAIL reset pins: 1 of [0-9]* ' $(CHECKS_DIR)/reset_pins_bad.txt
	@echo "reset-pins-bad: the reset pin on rst_n was refused, as it should be"

.PHONY: clean
clean::
	rm -rf $(CHECKS_DIR)

# The RTL testbench in the four-state simulator: every run of the design description, with the bench's SRAM
# models and the defines of the RTL and the bench, side by side. A run passes when its last line is BENCH PASS
# and it printed no BENCH FAIL or error.
FOUR_STATE_DIR = $(CHECKS_DIR)/four_state
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(DESIGN)"))["bench"]["plusargs"]))')
BENCH_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"].get("defines") or []))')
BENCH_PERIOD := +period_ns=8.695

# $(call four_state_runs,folder,RTL files): one folder a run, and folder/summary.txt
define four_state_runs
rm -rf $(1) && mkdir -p $(1)
for run in $(BENCH_RUNS); do \
    folder=$(1)/$$(echo $$run | tr -d '+' | tr '=,' '__'); mkdir -p $$folder; \
    printf '%s\n' $(CELL_MODELS) $(BENCH_SRAM_MODELS) $(2) $(BENCH_FILES) > $$folder/files.f; \
    printf '%s\n' $$(echo $$run | tr ',' ' ') $(BENCH_PERIOD) > $$folder/plusargs.f; \
    ( status=0; timeout $(CHECK_SIM_SECONDS) $(call simulate_netlist,shaper_tb,$$folder/files.f,$$folder/plusargs.f,$$folder/sim.log,$(sort $(RTL_DEFINES) $(BENCH_DEFINES))) \
        || status=$$?; echo $$status > $$folder/status ) & \
done; wait
for folder in $(1)/*/; do \
    log=$${folder}sim.log; \
    if [ "$$(cat $${folder}status)" -eq 0 ] && [ "$$(grep -v '^ *$$' $$log | tail -n 1)" = "BENCH PASS" ] \
        && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '^Error' $$log; then \
        echo "PASS $$(basename $$folder) $$(grep -o 'cycles [0-9]*' $$log | tail -n 1)"; \
    else echo "FAIL $$(basename $$folder): $$(grep -m 1 -e 'BENCH FAIL' -e 'rror' $$log)"; fi; \
done > $(1)/summary.txt
cat $(1)/summary.txt
endef

.PHONY: bench-four-state bench-four-state-bad
bench-four-state:
	@$(call four_state_runs,$(FOUR_STATE_DIR),$(RTL_FILES))
	@test "$$(grep -c '^PASS' $(FOUR_STATE_DIR)/summary.txt)" -eq $(words $(BENCH_RUNS)) \
	    || { echo "bench-four-state: not every run passed"; exit 1; }

# Bad input: departures that ignore the credit count must fail the workload run
FOUR_STATE_BAD_DIR = $(CHECKS_DIR)/four_state_bad
bench-four-state-bad: BENCH_RUNS := +test=workload
bench-four-state-bad:
	@rm -rf $(FOUR_STATE_BAD_DIR).rtl && mkdir -p $(FOUR_STATE_BAD_DIR).rtl
	@sed 's/(credit_count != 4.d0)/1'"'"'b1/' rtl/shp_dep.sv > $(FOUR_STATE_BAD_DIR).rtl/shp_dep.sv
	@! cmp -s rtl/shp_dep.sv $(FOUR_STATE_BAD_DIR).rtl/shp_dep.sv || { echo "bench-four-state-bad: the fault was not applied"; exit 1; }
	@$(call four_state_runs,$(FOUR_STATE_BAD_DIR),$(subst rtl/shp_dep.sv,$(FOUR_STATE_BAD_DIR).rtl/shp_dep.sv,$(RTL_FILES)))
	@grep -q '^FAIL test_workload' $(FOUR_STATE_BAD_DIR)/summary.txt \
	    || { echo "bench-four-state-bad: the run with departures past the credit count passed"; exit 1; }
	@echo "bench-four-state-bad: the faulty credit check failed the workload run, as it should"

# The derivative's loop pin at u_hp6 needs the heap's loop mux and the wrapper's pass-through together. With the
# wrapper's alone the test's address bit never reaches the pin, and the memory test must fail on a fault-free
# u_hp6. Runs with VARIANT=fl5.
LOOP_PIN_BAD_DIR = $(CHECKS_DIR)/loop_pin_bad
.PHONY: loop-pin-bad levels-bad
loop-pin-bad: BENCH_RUNS := +test=mbist
loop-pin-bad:
	@test "$(FLOP_LEVELS)" = 5 || { echo "loop-pin-bad: the case is the derivative's, run it with VARIANT=fl5"; exit 1; }
	@rm -rf $(LOOP_PIN_BAD_DIR).rtl && mkdir -p $(LOOP_PIN_BAD_DIR).rtl
	@sed 's/if (k > FLOP_LEVELS) begin : loop_pin/if (k >= 7) begin : loop_pin/' rtl/shp_heap.sv > $(LOOP_PIN_BAD_DIR).rtl/shp_heap.sv
	@! cmp -s rtl/shp_heap.sv $(LOOP_PIN_BAD_DIR).rtl/shp_heap.sv || { echo "loop-pin-bad: the fault was not applied"; exit 1; }
	@$(call four_state_runs,$(LOOP_PIN_BAD_DIR),$(subst rtl/shp_heap.sv,$(LOOP_PIN_BAD_DIR).rtl/shp_heap.sv,$(RTL_FILES)))
	@grep -q '^FAIL test_mbist' $(LOOP_PIN_BAD_DIR)/summary.txt \
	    || { echo "loop-pin-bad: the memory test passed with u_hp6's loop pin left to the wrapper alone"; exit 1; }
	@echo "loop-pin-bad: the loop pin without the heap's mux failed the memory test, as it should"

# Only five and six flop levels fit the heap's memory ports: at four the RTL's assertion must stop the workload.
LEVELS_BAD_DIR = $(CHECKS_DIR)/levels_bad
levels-bad: BENCH_RUNS := +test=workload
levels-bad: RTL_DEFINES := SHP_FLOP_LEVELS=4
levels-bad: BENCH_DEFINES := SHP_FLOP_LEVELS=4
levels-bad:
	@$(call four_state_runs,$(LEVELS_BAD_DIR),$(RTL_FILES))
	@grep -q '^FAIL test_workload' $(LEVELS_BAD_DIR)/summary.txt \
	    || { echo "levels-bad: the workload ran at four flop levels"; exit 1; }
	@grep -q 'levels_supported' $(LEVELS_BAD_DIR)/test_workload/sim.log \
	    || { echo "levels-bad: the run failed, but not on the level count's assertion"; exit 1; }
	@echo "levels-bad: four flop levels stopped on the level count's assertion, as it should"

# The bench must stop when the design's SRAMs are not those its define promised: with the top's parameter set to
# five levels and no define, the bench is built for six and the workload run fails on the check of the SRAMs
# present.
BENCH_LEVELS_BAD_DIR = $(CHECKS_DIR)/bench_levels_bad
.PHONY: bench-levels-bad
bench-levels-bad: BENCH_RUNS := +test=workload
bench-levels-bad: RTL_DEFINES :=
bench-levels-bad: BENCH_DEFINES :=
bench-levels-bad:
	@rm -rf $(BENCH_LEVELS_BAD_DIR).rtl && mkdir -p $(BENCH_LEVELS_BAD_DIR).rtl
	@sed 's/parameter int FLOP_LEVELS = `SHP_FLOP_LEVELS/parameter int FLOP_LEVELS = 5/' rtl/shaper.sv > $(BENCH_LEVELS_BAD_DIR).rtl/shaper.sv
	@! cmp -s rtl/shaper.sv $(BENCH_LEVELS_BAD_DIR).rtl/shaper.sv || { echo "bench-levels-bad: the fault was not applied"; exit 1; }
	@$(call four_state_runs,$(BENCH_LEVELS_BAD_DIR),$(subst rtl/shaper.sv,$(BENCH_LEVELS_BAD_DIR).rtl/shaper.sv,$(RTL_FILES)))
	@grep -q '^FAIL test_workload' $(BENCH_LEVELS_BAD_DIR)/summary.txt \
	    || { echo "bench-levels-bad: the six-level bench ran the derivative"; exit 1; }
	@grep -q 'SRAM 12 (u_hp5) is in the design' $(BENCH_LEVELS_BAD_DIR)/test_workload/sim.log \
	    || { echo "bench-levels-bad: the run failed, but not on the SRAMs present"; exit 1; }
	@echo "bench-levels-bad: the bench built for six levels stopped on the derivative's thirteenth SRAM, as it should"

# Share of cycles in which each clock gate is open on the workload, by gated group
GATE_ACTIVITY_DIR = $(CHECKS_DIR)/gate_activity

.PHONY: gate-activity
gate-activity:
	@rm -rf $(GATE_ACTIVITY_DIR) && mkdir -p $(GATE_ACTIVITY_DIR)
	@printf '%s\n' $(CELL_MODELS) $(BENCH_SRAM_MODELS) $(RTL_FILES) $(BENCH_FILES) tests/gate_activity/gate_probe.sv \
	    > $(GATE_ACTIVITY_DIR)/files.f
	@printf '%s\n' +test=workload $(BENCH_PERIOD) > $(GATE_ACTIVITY_DIR)/plusargs.f
	@timeout $(CHECK_SIM_SECONDS) $(call simulate_netlist,shaper_tb,$(GATE_ACTIVITY_DIR)/files.f,$(GATE_ACTIVITY_DIR)/plusargs.f,$(GATE_ACTIVITY_DIR)/sim.log,$(sort $(RTL_DEFINES) $(BENCH_DEFINES))) \
	    || { tail -n 20 $(GATE_ACTIVITY_DIR)/sim.log; echo "gate-activity: the workload run failed"; exit 1; }
	python3 scripts/gate_activity.py $(GATE_ACTIVITY_DIR)/sim.log > $(GATE_ACTIVITY_DIR)/groups.txt
	@cat $(GATE_ACTIVITY_DIR)/groups.txt

# The summary must refuse a log without probes and a log with a gate of no group
.PHONY: gate-activity-bad
gate-activity-bad:
	@test -s $(GATE_ACTIVITY_DIR)/sim.log || { echo "gate-activity-bad: run make gate-activity first"; exit 1; }
	@grep -v '^GATE ' $(GATE_ACTIVITY_DIR)/sim.log > $(GATE_ACTIVITY_DIR)/no_probes.log
	@sed 's/\.u_hold_gate\./.u_spare_gate./' $(GATE_ACTIVITY_DIR)/sim.log > $(GATE_ACTIVITY_DIR)/stray_gate.log
	@for case in no_probes stray_gate; do \
	    ! python3 scripts/gate_activity.py $(GATE_ACTIVITY_DIR)/$$case.log > $(GATE_ACTIVITY_DIR)/$$case.out 2>&1 \
	        || { echo "gate-activity-bad: $$case passed"; exit 1; }; \
	    grep -q '^GATE-ACTIVITY-FAIL' $(GATE_ACTIVITY_DIR)/$$case.out || { cat $(GATE_ACTIVITY_DIR)/$$case.out; exit 1; }; \
	done
	@echo "gate-activity-bad: a log without probes and one with a gate of no group were refused, as they should be"

# Flops of the synthesized netlist by unit: synchronous reset, clock gating and clock domain. The reset is
# forced at the pins and at every synchronizer stage, since synthesis folds the test-mode bypass into the logic.
FLOP_CLASS_RESETS := rst_n axi_aresetn $(foreach stage,1 2 3,u_rst_core.stage$(stage) u_rst_axi.stage$(stage))
flop_classes = python3 scripts/flop_classes.py --netlist $(1) --liberty $(CELL_LIB_SLOW) --top $(TOP) \
    $(addprefix --reset ,$(2))

.PHONY: flop-classes flop-classes-bad
flop-classes:
	$(call check_inputs,$(SYNTH_NETLIST))
	@mkdir -p $(CHECKS_DIR)
	$(call flop_classes,$(SYNTH_NETLIST),$(FLOP_CLASS_RESETS)) > $(CHECKS_DIR)/flop_classes.txt
	@cat $(CHECKS_DIR)/flop_classes.txt

# A reset net that the netlist does not hold must stop the count
flop-classes-bad:
	$(call check_inputs,$(SYNTH_NETLIST))
	@! $(call flop_classes,$(SYNTH_NETLIST),core_reset_missing) > $(CHECKS_DIR)/flop_classes_bad.txt 2>&1 \
	    || { echo "flop-classes-bad: a missing reset net was accepted"; exit 1; }
	@grep -q '^FLOP-CLASSES-FAIL: reset net core_reset_missing does not exist' $(CHECKS_DIR)/flop_classes_bad.txt \
	    || { cat $(CHECKS_DIR)/flop_classes_bad.txt; exit 1; }
	@echo "flop-classes-bad: a missing reset net was refused, as it should be"

# Directed cases of the credit hold on the RTL, in the four-state simulator. A case
# passes when it prints HOLD PASS and no error.
HOLD_CASES := sweep pulse_sweep credit_sweep strobe backtoback overflow corereset axireset latency
HOLD_CASES_DIR = $(CHECKS_DIR)/hold_cases
HOLD_CASES_TB := tb/credit_hold_cases_tb.sv

# $(call hold_case_runs,folder,RTL files)
define hold_case_runs
rm -rf $(1) && mkdir -p $(1)
for run in $(HOLD_CASES); do \
    mkdir -p $(1)/$$run; \
    printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(2) $(HOLD_CASES_TB) > $(1)/$$run/files.f; \
    echo "+case=$$run" > $(1)/$$run/plusargs.f; \
    ( status=0; timeout $(CHECK_SIM_SECONDS) $(call simulate_netlist,hold_tb,$(1)/$$run/files.f,$(1)/$$run/plusargs.f,$(1)/$$run/sim.log) \
        || status=$$?; echo $$status > $(1)/$$run/status ) & \
done; wait
for run in $(HOLD_CASES); do \
    log=$(1)/$$run/sim.log; \
    if [ "$$(cat $(1)/$$run/status)" -eq 0 ] && grep -qx 'HOLD PASS' $$log && ! grep -q -e '^ERROR' -e 'HOLD FAIL' $$log; then \
        echo "PASS $$run"; else echo "FAIL $$run: $$(grep -m 1 -e '^ERROR' -e 'HOLD FAIL' -e 'rror' $$log)"; fi; \
done > $(1)/summary.txt
cat $(1)/summary.txt
endef

.PHONY: hold-cases hold-cases-bad
hold-cases:
	@mkdir -p $(CHECKS_DIR)
	@$(call hold_case_runs,$(HOLD_CASES_DIR),$(RTL_FILES))
	@test "$$(grep -c '^PASS' $(HOLD_CASES_DIR)/summary.txt)" -eq $(words $(HOLD_CASES)) \
	    || { echo "hold-cases: not every case passed"; exit 1; }

# Bad input: an RTL whose credit count is not forced to 0 under the hold must fail the sweep
hold-cases-bad: HOLD_CASES := sweep
hold-cases-bad:
	@rm -rf $(HOLD_CASES_DIR)_bad.rtl && mkdir -p $(HOLD_CASES_DIR)_bad.rtl
	@sed '/if (credit_hold) begin/,/end/s/credit_count <= .0;//' rtl/shp_dep.sv > $(HOLD_CASES_DIR)_bad.rtl/shp_dep.sv
	@! cmp -s rtl/shp_dep.sv $(HOLD_CASES_DIR)_bad.rtl/shp_dep.sv || { echo "hold-cases-bad: the fault was not applied"; exit 1; }
	@$(call hold_case_runs,$(HOLD_CASES_DIR)_bad,$(subst rtl/shp_dep.sv,$(HOLD_CASES_DIR)_bad.rtl/shp_dep.sv,$(RTL_FILES)))
	@grep -q '^FAIL sweep' $(HOLD_CASES_DIR)_bad/summary.txt \
	    || { echo "hold-cases-bad: the sweep passed with the credit count left alone under the hold"; exit 1; }
	@echo "hold-cases-bad: the unforced credit count failed the sweep, as it should"

# Spare cells after routing and after the ECO revision's repair: every spare kept where the placement fixed it,
# with the same cell, FIXED and its inputs on ties
SPARE_CHECK_LEFS = $(addprefix --lef ,$(LAYOUT_LEFS))

.PHONY: spares-check spares-check-bad
spares-check:
	@mkdir -p $(CHECKS_DIR)
	@status=0; for stage in 7_route 8_eco; do \
	    python3 scripts/spare_report.py --settings flow/settings.tcl $(SPARE_CHECK_LEFS) --placed $(PLACED_DEF) \
	        --def $(LAYOUT_DIR)/$$stage.def > $(CHECKS_DIR)/spares_$$stage.txt || status=1; \
	    tail -n 1 $(CHECKS_DIR)/spares_$$stage.txt; \
	done; exit $$status

# Bad input: the routed DEF with one spare moved by one site must fail
spares-check-bad:
	@mkdir -p $(CHECKS_DIR)
	@awk '!done && /^ *- spare_g[0-9]+_nand2_0 / && match($$0, /\( [0-9]+ /) { \
	    x = substr($$0, RSTART + 2, RLENGTH - 3); $$0 = substr($$0, 1, RSTART - 1) "( " (x + 480) " " substr($$0, RSTART + RLENGTH); \
	    done = 1} {print}' $(LAYOUT_DIR)/7_route.def > $(CHECKS_DIR)/spares_bad.def
	@! cmp -s $(LAYOUT_DIR)/7_route.def $(CHECKS_DIR)/spares_bad.def || { echo "spares-check-bad: no spare was moved"; exit 1; }
	@python3 scripts/spare_report.py --settings flow/settings.tcl $(SPARE_CHECK_LEFS) --placed $(PLACED_DEF) \
	    --def $(CHECKS_DIR)/spares_bad.def > $(CHECKS_DIR)/spares_bad.txt \
	    && { echo "spares-check-bad: a moved spare passed"; exit 1; } || true
	@grep -q 'moved from' $(CHECKS_DIR)/spares_bad.txt || { echo "spares-check-bad: stopped without naming the move"; \
	    tail -n 3 $(CHECKS_DIR)/spares_bad.txt; exit 1; }
	@echo "spares-check-bad: the moved spare was found, as it should"

# The 125 MHz grade's design description is design.json with that grade's periods and flow constraints. The bad
# case asks for another period and must fail.
GRADE_DESIGN = python3 scripts/grade_design.py design.json 8.0 16.0 constraints/func_125.sdc design_125.json

.PHONY: grade-design grade-design-bad
grade-design:
	$(GRADE_DESIGN) --check

grade-design-bad:
	python3 scripts/grade_design.py design.json 8.0 16.5 constraints/func_125.sdc design_125.json --check \
	    && { echo "grade-design-bad: a wrong period passed"; exit 1; } || echo "grade-design-bad: the wrong period failed, as it should"

# Longest waits of a register access and of an enqueue for their jobs, against the counts that the interface's
# figures rest on. The bad cases let a spent register turn hold two cycles longer, and let a register request
# come two cycles sooner after the last one's pick than the target can make it; both give longer orders.
ACCESS_BOUND_LIMIT := 34
ENQUEUE_BOUND_LIMIT := 42
ACCESS_BOUND = python3 scripts/access_bound.py

.PHONY: access-bound access-bound-bad
access-bound:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(ACCESS_BOUND) --limit $(ACCESS_BOUND_LIMIT) > $(CHECKS_DIR)/access_bound.txt & register=$$!; \
	$(ACCESS_BOUND) --job enqueue --limit $(ENQUEUE_BOUND_LIMIT) > $(CHECKS_DIR)/enqueue_bound.txt & enqueue=$$!; \
	wait $$register || status=1; wait $$enqueue || status=1; \
	cat $(CHECKS_DIR)/access_bound.txt $(CHECKS_DIR)/enqueue_bound.txt; exit $$status

access-bound-bad:
	@mkdir -p $(CHECKS_DIR)
	@$(ACCESS_BOUND) --limit $(ACCESS_BOUND_LIMIT) --slot-end-last 6 > $(CHECKS_DIR)/access_bound_bad.txt & register=$$!; \
	$(ACCESS_BOUND) --job enqueue --limit $(ENQUEUE_BOUND_LIMIT) --request-spacing 9 > $(CHECKS_DIR)/enqueue_bound_bad.txt & enqueue=$$!; \
	status=0; wait $$register && status=1; wait $$enqueue && status=1; \
	grep -q '^access_bound: FAIL, 35 is over the limit of 34' $(CHECKS_DIR)/access_bound_bad.txt \
	    || { tail -n 2 $(CHECKS_DIR)/access_bound_bad.txt; echo "access-bound-bad: the register access's longer order was not found"; status=1; }; \
	grep -q '^access_bound: FAIL, 45 is over the limit of 42' $(CHECKS_DIR)/enqueue_bound_bad.txt \
	    || { tail -n 2 $(CHECKS_DIR)/enqueue_bound_bad.txt; echo "access-bound-bad: the enqueue's longer order was not found"; status=1; }; \
	test $$status -eq 0 && echo "access-bound-bad: both longer orders failed, as they should"
