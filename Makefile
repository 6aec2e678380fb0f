# Huashan-SHP shaper block: RTL to placed layout. tools/README.rst says which tool runs each step.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := synth

TOP := shaper

# The five-level derivative (VARIANT=fl5) builds from its own design description under build/fl5
VARIANT ?=
ifeq ($(VARIANT),)
DESIGN ?= design.json
FLOP_LEVELS ?= 6
BUILD_DIR := build
else ifeq ($(VARIANT),fl5)
DESIGN ?= design_fl5.json
FLOP_LEVELS ?= 5
BUILD_DIR := build/fl5
else
$(error VARIANT must be empty or fl5, not $(VARIANT))
endif
SIGNOFF_NAME := $(TOP)$(if $(VARIANT),-$(VARIANT))
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist \
         RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
CLOCKS := clk axi_aclk
# Both resets are active low
RESETS := rst_n axi_aresetn
SCAN_ENABLES := scan_en
SCAN_OUTPUTS := scan_out
FLOW_SDC := constraints/shaper.sdc

SYNTH_DIR := $(BUILD_DIR)/synth
EQUIV_DIR := $(BUILD_DIR)/equiv
SIGNOFF_CONFIG := signoff/$(subst -,_,$(SIGNOFF_NAME)).toml
SYNTH_NETLIST := $(SYNTH_DIR)/shaper.v

include tools/tools.mk
-include flow/flow.mk
include scripts/checks.mk

# Sources named by design.json, or by another design description: $(call design_list_of,file,key)
design_list_of = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; \
    print(" ".join(value if isinstance(value, list) else ["%s=%s" % item for item in value.items()]))' $(1) $(2))
design_list = $(call design_list_of,$(DESIGN),$(1))
RTL_FILES = $(call design_list,files)
RTL_INCLUDE = $(call design_list,inc)
RTL_DEFINES = $(call design_list,defines)
RTL_SOURCES = $(DESIGN) $(RTL_FILES) $(wildcard $(addsuffix /*,$(RTL_INCLUDE)))

# A stage is redone when the content of its inputs changes, not their dates. Each stage depends on a
# digest file (sums of its input files, its settings and the tool versions) that is rewritten only when
# it differs. $(call write_digest,files,settings)
define write_digest
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; $(TOOL_VERSIONS); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# A comma inside a make function call
, := ,

# Synthesis
SYNTH_INPUTS = $(RTL_SOURCES) $(FLOW_SDC) constraints/common.sdc constraints/grade_125.sdc /opt/signoff/sdc.tcl tools/synth.tcl \
    $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)

# $(call synthesis_rules,name,flop levels)
define synthesis_rules
$(SYNTH_DIR)/$(1).digest: FORCE
	$$(call write_digest,$$(SYNTH_INPUTS),flop_levels=$(2) resets=$$(RESETS) srams=$$(SRAMS) threads=$$(THREADS))

$(SYNTH_DIR)/$(1).v: $(SYNTH_DIR)/$(1).digest
	rm -rf $(SYNTH_DIR)/$(1) && mkdir -p $(SYNTH_DIR)/$(1)
	python3 -c 'import sys; sys.stdout.write("set rtl_files {%s}\nset rtl_include {%s}\nset rtl_defines {%s}\n" % tuple(sys.argv[1:]))' \
	    "$$(RTL_FILES)" "$$(RTL_INCLUDE)" "$$(RTL_DEFINES)" > $(SYNTH_DIR)/$(1)/design.tcl
	$$(call synthesize,$(SYNTH_DIR)/$(1)/run.json,design=$(SYNTH_DIR)/$(1)/design.tcl sdc=$$(FLOW_SDC) \
	    flop_levels=$(2) "resets=$$(RESETS)" netlist=$$@ reports=$(SYNTH_DIR)/$(1)/reports stages=$(SYNTH_DIR)/$(1)/stages \
	    "liberty=$$(CELL_LIB_SLOW) $$(SRAM_LIBS_SLOW)" "lef=$$(TECH_LEF) $$(CELL_LEF) $$(SRAM_LEFS)") \
	    > $(SYNTH_DIR)/$(1)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/$(1)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/$(1)/reports/summary.txt
endef
$(eval $(call synthesis_rules,shaper,$(FLOP_LEVELS)))

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Equivalence with the RTL: the placed netlist once the layout stages exist, else the synthesized one
EQUIV_NETLIST ?= $(or $(PLACED_NETLIST),$(SYNTH_NETLIST))
EQUIV_FLOP_LEVELS ?= $(FLOP_LEVELS)
EQUIV_STAGES ?= $(SYNTH_DIR)/shaper/stages

$(EQUIV_DIR)/inputs.digest: $(EQUIV_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call write_digest,$(RTL_SOURCES) $(EQUIV_NETLIST) $(shell find $(EQUIV_STAGES) -type f 2>/dev/null | sort) \
	    $(EQUIV_JOB) tools/drop_ports.py $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW), \
	    flop_levels=$(EQUIV_FLOP_LEVELS) threads=$(THREADS))

$(EQUIV_DIR)/verdict.txt: $(EQUIV_DIR)/inputs.digest
	$(call prove_equivalence,$(EQUIV_DIR),$(EQUIV_NETLIST),$(EQUIV_STAGES),$(EQUIV_FLOP_LEVELS))
	tail -n 1 $(EQUIV_DIR)/run.log > $@

.PHONY: equiv
equiv: $(EQUIV_DIR)/verdict.txt

# Sign-off checks of the function: lock, design.json and the testbench on the RTL
.PHONY: bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/$(SIGNOFF_NAME).function

# Constraints and taps of the placed layout, every mode and corner, before routing
.PHONY: early
early: $(PLACED_DEF)
	@test -n "$(PLACED_DEF)" || { echo "early: no placed DEF (PLACED_DEF is empty)"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/$(SIGNOFF_NAME).early

# CI: synthesis through global placement with its own failure checks, then equivalence, the early
# sign-off run, the layout check and the reset pins, in that order
.PHONY: ci-flow
ci-flow:
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-layout
	$(MAKE) reset-pins RESET_PINS_NETLIST=$(PLACED_NETLIST)

# The derivative's function checks in both simulators with the bad cases of its loop pin, its level count and
# the bench's level count, its synthesis and the synthesized netlist's equivalence
.PHONY: ci-derivative
ci-derivative:
	$(MAKE) bench bench-four-state loop-pin-bad VARIANT=fl5
	$(MAKE) levels-bad bench-levels-bad
	$(MAKE) synth VARIANT=fl5
	$(MAKE) equiv VARIANT=fl5 EQUIV_NETLIST=build/fl5/synth/shaper.v

# Everything that CI runs: the function checks in both simulators with the credit hold's directed cases, the
# longest waits of a register access and an enqueue, the flow, the project's checks on bad inputs, and the
# derivative's function, synthesis and equivalence
.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in bench bench-four-state bench-four-state-bad hold-cases hold-cases-bad access-bound access-bound-bad \
	        grade-design grade-design-bad ci-flow faults check-layout-bad layout-faults ci-derivative; do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off from a clean checkout: the six-level block (both revisions at both speed grades) and the five-level
# derivative (both revisions at 115 MHz). For each configuration the layout to GDS, the ECO revision on its
# routed database with the spares still in place and the project's own checks on both; then the six sign-off
# runs, at most SIGNOFF_SLOTS side by side; the memory test's power and drop; and
# for each configuration the hold-margin report, the hand-off views with their comparisons and bad cases, the
# port slack and clock-gate timing and the cell Liberty revision's figures. Every step runs, and the target
# fails if any of them did. make drc-extra is left out, since its KLayout runs take about 11 GB.
SIGNOFF_CONFIGS := shaper shaper_125 shaper_eco shaper_125_eco shaper_fl5 shaper_fl5_eco
SIGNOFF_SLOTS := 4
SIGNOFF_CORES := 12
SIGNOFF_JOBS := 3
# --record for the record runs
SIGNOFF_FLAGS :=
ECO_SIGNOFF_CONFIG := signoff/shaper_eco.toml
VARIANTS := default fl5
variant_flag = $(if $(filter-out default,$(1)),VARIANT=$(1))

# $(call side_by_side,configurations,flags,folder suffix): one sign-off run a configuration, in waves of at most
# SIGNOFF_SLOTS runs that share SIGNOFF_CORES cores (SIGNOFF_JOBS each at least), each run's log beside its
# folder; the status is 1 if any failed. A wave of two after a wave of four gives each run twice the cores.
define side_by_side
set -- $(1); while [ $$# -gt 0 ]; do \
    wave=""; while [ $$# -gt 0 ] && [ $$(echo $$wave | wc -w) -lt $(SIGNOFF_SLOTS) ]; do wave="$$wave $$1"; shift; done; \
    jobs=$$(( $(SIGNOFF_CORES) / $$(echo $$wave | wc -w) )); [ $$jobs -ge $(SIGNOFF_JOBS) ] || jobs=$(SIGNOFF_JOBS); \
    pids=""; for config in $$wave; do name=$${config//_/-}; \
        signoff run signoff/$$config.toml -j $$jobs $(2) --out build/signoff/$$name$(3) \
            > build/signoff/$$name$(3).log 2>&1 & pids="$$pids $$!"; done; \
    for pid in $$pids; do wait $$pid || status=1; done; \
done; \
for config in $(1); do name=$${config//_/-}; echo "== $$name$(3)"; tail -n 2 build/signoff/$$name$(3).log; done
endef

# The ECO revision and the project's own checks of one configuration's layouts
.PHONY: layout-checks
layout-checks:
	@status=0; \
	$(MAKE) --no-print-directory eco || status=1; \
	$(MAKE) --no-print-directory checks check-layout || status=1; \
	$(MAKE) --no-print-directory bench-four-state gate-activity gate-activity-bad flop-classes flop-classes-bad || status=1; \
	$(MAKE) --no-print-directory spares-check spares-check-bad || status=1; \
	$(MAKE) --no-print-directory hold-share CHECKS_DIR=$(CHECKS_DIR)/eco ROUTED_NETLIST=$(LAYOUT_DIR)/8_eco.v \
	    ROUTE_SUMMARY=$(LAYOUT_DIR)/reports/8_eco_area_summary.rpt || status=1; \
	exit $$status

# The reports of one configuration that read sign-off's parasitics
.PHONY: signoff-reports
signoff-reports:
	@status=0; \
	$(MAKE) --no-print-directory hold-margin || status=1; \
	$(MAKE) --no-print-directory views views-compare-bad views-parasitics-bad views-compare-release || status=1; \
	$(MAKE) --no-print-directory port-slack clock-gates liberty-revision || status=1; \
	$(MAKE) --no-print-directory spares-picture || status=1; \
	exit $$status

.PHONY: signoff
signoff:
	$(foreach variant,$(VARIANTS),$(MAKE) layout $(call variant_flag,$(variant)) && ) true
	@mkdir -p build/signoff; status=0; \
	$(foreach variant,$(VARIANTS),$(MAKE) --no-print-directory layout-checks $(call variant_flag,$(variant)) || status=1; ) \
	$(call side_by_side,$(SIGNOFF_CONFIGS),$(SIGNOFF_FLAGS),); \
	$(MAKE) --no-print-directory mbist-power || status=1; \
	$(foreach variant,$(VARIANTS),$(MAKE) --no-print-directory signoff-reports $(call variant_flag,$(variant)) || status=1; ) \
	$(MAKE) --no-print-directory hold-cases hold-cases-bad || status=1; \
	exit $$status

# Power and static drop of the base layouts while the memory test runs, from the test's own run: the six-level
# block at each grade and the derivative at 115 MHz
MBIST_POWER_CONFIGS := shaper_mbist_power shaper_125_mbist_power shaper_fl5_mbist_power

.PHONY: mbist-power
mbist-power:
	@mkdir -p build/signoff; status=0; \
	$(call side_by_side,$(MBIST_POWER_CONFIGS),--only power$(,)ir,); \
	exit $$status

# Release runs of the six configurations on the build of make signoff, at most SIGNOFF_SLOTS side by side:
# the release bars, with nothing open
.PHONY: release
release:
	@mkdir -p build/signoff; status=0; \
	$(call side_by_side,$(SIGNOFF_CONFIGS),--release $(RELEASE_FLAGS),-release); \
	exit $$status

# The kit's extra DRC rules on the routed layouts of the base and the ECO revision, side by side. A whole
# run of a block this size leaves them out and they take about an hour, so they run apart from the signoff
# target, on the layouts in LAYOUT_DIR as they stand.
DRC_EXTRA_CONFIG := signoff/shaper_drc_extra.toml

.PHONY: drc-extra
drc-extra:
	@for file in shaper.gds 7_route.def shaper_eco.gds 8_eco.def; do test -s $(LAYOUT_DIR)/$$file \
	    || { echo "drc-extra: $(LAYOUT_DIR)/$$file is missing; build both layouts first (make layout eco)"; exit 1; }; done
	@mkdir -p build/signoff
	@signoff run $(DRC_EXTRA_CONFIG) --only drc -D revision=base -D layout=$(LAYOUT_DIR) \
	    --out build/signoff/$(SIGNOFF_NAME)-drc-extra-base > build/signoff/$(SIGNOFF_NAME)-drc-extra-base.log 2>&1 & base=$$!; \
	signoff run $(DRC_EXTRA_CONFIG) --only drc -D revision=eco -D layout=$(LAYOUT_DIR) -D def=8_eco.def \
	    -D gds=shaper_eco.gds --out build/signoff/$(SIGNOFF_NAME)-drc-extra-eco > build/signoff/$(SIGNOFF_NAME)-drc-extra-eco.log 2>&1 & eco=$$!; \
	status=0; wait $$base || status=1; wait $$eco || status=1; \
	tail -n 4 build/signoff/$(SIGNOFF_NAME)-drc-extra-base.log build/signoff/$(SIGNOFF_NAME)-drc-extra-eco.log; exit $$status

# The checks of the synthesis and equivalence stages, each shown to fail on a bad input: a constraint
# that names a missing port, a netlist whose gate ahead of an AXI read-data register has another function, and
# one with a driven reset pin. The checker gave no verdict within its time on two earlier choices: the first
# NAND of the netlist, deep in the heap's steps, and in release 1.4 the first NAND on a register of the AXI
# target, which was its request to the core.
FAULT_DIR := build/synth/fault
FAULT_EQUIV_REGISTER := u_axi.s_axi_rdata[0]$$_DFFE_PP_
.PHONY: faults fault-sdc fault-equiv fault-reset-pins
faults: fault-sdc fault-equiv fault-reset-pins

fault-reset-pins: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory reset-pins-bad RESET_PINS_NETLIST=$(SYNTH_NETLIST)

fault-sdc:
	rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)/constraints
	cp constraints/*.sdc $(FAULT_DIR)/constraints/
	echo 'set_output_delay 1.0 -clock clk [shaper_ports dep_missing]' >> $(FAULT_DIR)/constraints/common.sdc
	$(MAKE) --no-print-directory $(FAULT_DIR)/shaper.v SYNTH_DIR=$(FAULT_DIR) FLOW_SDC=$(FAULT_DIR)/constraints/shaper.sdc \
	    > $(FAULT_DIR)/make.log 2>&1 && { echo "fault-sdc: synthesis passed a constraint on a missing port"; exit 1; } || true
	grep -q 'no port matches dep_missing' $(FAULT_DIR)/shaper/synth.log
	@echo "fault-sdc: synthesis stopped on the unmatched constraint, as it should"

fault-equiv: $(SYNTH_NETLIST) scripts/netlist_fault.py
	mkdir -p build/equiv/fault
	python3 scripts/netlist_fault.py $(SYNTH_NETLIST) '$(FAULT_EQUIV_REGISTER)' build/equiv/fault.v
	! cmp -s $(SYNTH_NETLIST) build/equiv/fault.v
	$(MAKE) --no-print-directory equiv EQUIV_DIR=build/equiv/fault EQUIV_NETLIST=build/equiv/fault.v \
	    > build/equiv/fault.log 2>&1 && { echo "fault-equiv: a changed gate passed"; exit 1; } || true
	grep -q 'equivalence: exit 1,' build/equiv/fault.log
	@echo "fault-equiv: the changed netlist was found not equivalent, as it should"

.PHONY: clean
clean::
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) build/signoff
