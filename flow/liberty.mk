# Slack of both revisions with the kit's cell Liberty and with the flow platform's

# The rules name flow/flow.mk's parasitics folders when they are read, so this file is included at its end.
# The platform's revision is the control, and its figures should equal sign-off's within a few ps.
# LIBERTY_DATABASE_DIR holds 7_route.odb and 8_eco.odb, so that another build's layouts can be timed with
# the reports kept apart.
LIBERTY_GRADES ?= 115 125
LIBERTY_REVISIONS := platform kit
LIBERTY_LAYOUTS := 7_route 8_eco
LIBERTY_DATABASE_DIR ?= $(LAYOUT_DIR)
LIBERTY_DIR = $(LAYOUT_DIR)/reports/liberty_revision
LIBERTY_TABLE = $(LAYOUT_DIR)/reports/liberty_revision.rpt
LIBERTY_SPEF_FILES := slow_1p08V_125C.spef fast_1p32V_m40C.spef
LIBERTY_FILES = $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_*.lib \
    $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_*.lib)

liberty_parasitics.7_route = $(SIGNOFF_PARASITICS)
liberty_parasitics.8_eco = $(ECO_SIGNOFF_PARASITICS)
liberty_prefix.7_route :=
liberty_prefix.8_eco := eco_

# $(call liberty_sdc,layout,grade): func.sdc at 115 MHz, func_125.sdc at 125 MHz, with eco_ for the ECO
liberty_sdc = constraints/$(liberty_prefix.$(1))func$(if $(filter-out 115,$(2)),_$(2)).sdc

LIBERTY_RUNS = $(foreach revision,$(LIBERTY_REVISIONS),$(foreach grade,$(LIBERTY_GRADES),\
    $(foreach layout,$(LIBERTY_LAYOUTS),$(LIBERTY_DIR)/$(revision)_$(grade)_$(layout).rpt)))

# $(call liberty_run,revision,grade,layout), setup at the slow corner and hold at the fast one
define liberty_run
$(LIBERTY_DIR)/$(1)_$(2)_$(3).rpt: $(LIBERTY_DATABASE_DIR)/$(3).odb flow/liberty_revision.tcl \
        $$(TIMING_REPORT_SCRIPTS) $(call liberty_sdc,$(3),$(2)) $$(LAYOUT_CONSTRAINTS) $$(LIBERTY_FILES) \
        $(addprefix $(liberty_parasitics.$(3))/,$(LIBERTY_SPEF_FILES))
	@mkdir -p $$(@D)
	for corner in slow fast; do \
	    LAYOUT_DIR=$$(LAYOUT_DIR) LIBERTY_DATABASE=$(LIBERTY_DATABASE_DIR)/$(3).odb \
	    SIGNOFF_PARASITICS=$(liberty_parasitics.$(3)) LAYOUT_SDC=$(call liberty_sdc,$(3),$(2)) \
	    TIMING_CORNER=$$$$corner LIBERTY_REVISION=$(1) LIBERTY_REPORT=$$(@:.rpt=_$$$$corner.rpt) \
	    $$(PNR) flow/liberty_revision.tcl > $$(@:.rpt=_$$$$corner.log) 2>&1 \
	    || { tail -n 30 $$(@:.rpt=_$$$$corner.log); exit 1; }; \
	done
	{ cat $$(@:.rpt=_slow.rpt); echo; cat $$(@:.rpt=_fast.rpt); } > $$@
endef
$(foreach revision,$(LIBERTY_REVISIONS),$(foreach grade,$(LIBERTY_GRADES),$(foreach layout,$(LIBERTY_LAYOUTS),\
    $(eval $(call liberty_run,$(revision),$(grade),$(layout))))))

# One row a run. The revision column adds the revision that the slow corner's file states.
liberty_row := %-16s %5s  %-8s %9s %9s %9s %9s\n

$(LIBERTY_TABLE): $(LIBERTY_RUNS)
	field() { awk -v key="$$1" '$$1 == key {print $$2; exit}' "$$2"; }; \
	{ echo "Worst slack in func on sign-off's parasitics (ns): setup at the slow corner, hold at the fast one"; \
	printf '$(liberty_row)' revision grade layout setup violators hold violators; \
	for run in $^; do \
	    name=$$(basename $$run .rpt); rest=$${name#*_}; \
	    slow=$${run%.rpt}_slow.rpt; fast=$${run%.rpt}_fast.rpt; \
	    printf '$(liberty_row)' "$${name%%_*} $$(field liberty_revision $$slow)" $${rest%%_*} $${rest#*_} \
	        $$(field worst_slack_ns $$slow) $$(field violating_endpoints $$slow) \
	        $$(field worst_slack_ns $$fast) $$(field violating_endpoints $$fast); \
	done; } > $@
	cat $@

.PHONY: liberty-revision
liberty-revision: $(LIBERTY_TABLE)

# The script must stop on a slow SPEF that is the fast corner's file under the slow name, a kit that lacks the
# fast corner of sign-off's SPEF, a SPEF that leaves a loaded net out, and a report that can't be written.
# The kit case points PDK_ROOT at a folder that holds the slow cell Liberty and the 1.65 V fast one only.
LIBERTY_BAD_DIR = $(LAYOUT_DIR)/liberty_bad
LIBERTY_FAULTS := corner kit dropped report
liberty_message.corner := LAYOUT-FAIL: .*has no line \*C_UNIT 1.12 PF
liberty_message.kit := LAYOUT-FAIL: kit cell Liberty .*_fast_1p32V_m40C.lib is missing \(its fast corners: .*_fast_1p65V
liberty_message.dropped := LAYOUT-FAIL: 1 drivers with loads have no wires
liberty_message.report := LAYOUT-FAIL: report .* cannot be written

.PHONY: liberty-revision-bad $(addprefix liberty-revision-bad-,$(LIBERTY_FAULTS))
liberty-revision-bad: $(addprefix liberty-revision-bad-,$(LIBERTY_FAULTS))

$(addprefix liberty-revision-bad-,$(LIBERTY_FAULTS)): liberty-revision-bad-%: $(LIBERTY_DATABASE_DIR)/7_route.odb \
        flow/liberty_revision.tcl $(addprefix $(SIGNOFF_PARASITICS)/,$(LIBERTY_SPEF_FILES))
	rm -rf $(LIBERTY_BAD_DIR)/$* && mkdir -p $(LIBERTY_BAD_DIR)/$*/parasitics
	ln -s $(abspath $(SIGNOFF_PARASITICS))/fast_1p32V_m40C.spef $(LIBERTY_BAD_DIR)/$*/parasitics/
	case $* in \
	corner) ln -s $(abspath $(SIGNOFF_PARASITICS))/fast_1p32V_m40C.spef \
	    $(LIBERTY_BAD_DIR)/$*/parasitics/slow_1p08V_125C.spef ;; \
	dropped) awk 'victim == "" && /^\*[0-9]+ _[0-9]+_$$/ {victim = $$1} $$1 == "*D_NET" && $$2 == victim {skip = 1} \
	    !skip {print} skip && $$1 == "*END" {skip = 0}' \
	    $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef > $(LIBERTY_BAD_DIR)/$*/parasitics/slow_1p08V_125C.spef ;; \
	*) ln -s $(abspath $(SIGNOFF_PARASITICS))/slow_1p08V_125C.spef $(LIBERTY_BAD_DIR)/$*/parasitics/ ;; \
	esac
	pdk=$(PDK_ROOT); report=$(LIBERTY_BAD_DIR)/$*/liberty_revision.rpt; \
	case $* in \
	kit) pdk=$(abspath $(LIBERTY_BAD_DIR)/$*/pdk); mkdir -p $$pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib; \
	    for corner in slow_1p08V_125C fast_1p65V_m40C; do \
	        ln -s $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$$corner.lib $$pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/; \
	    done ;; \
	report) report=$(LIBERTY_BAD_DIR)/$*/absent/liberty_revision.rpt ;; \
	esac; \
	PDK_ROOT=$$pdk LAYOUT_DIR=$(LAYOUT_DIR) LIBERTY_DATABASE=$(LIBERTY_DATABASE_DIR)/7_route.odb \
	    SIGNOFF_PARASITICS=$(LIBERTY_BAD_DIR)/$*/parasitics LAYOUT_SDC=constraints/func.sdc TIMING_CORNER=slow \
	    LIBERTY_REVISION=kit LIBERTY_REPORT=$$report $(PNR) flow/liberty_revision.tcl \
	    > $(LIBERTY_BAD_DIR)/$*/run.log 2>&1 && { echo "liberty-revision-bad-$*: the script passed a bad input"; exit 1; } || true; \
	test ! -e $$report || { echo "liberty-revision-bad-$*: the report was written all the same"; exit 1; }
	grep -E '$(liberty_message.$*)' $(LIBERTY_BAD_DIR)/$*/run.log \
	    || { echo "liberty-revision-bad-$*: the script stopped without the expected message"; \
	    tail -n 5 $(LIBERTY_BAD_DIR)/$*/run.log; exit 1; }
	rm -f $(LIBERTY_BAD_DIR)/$*/parasitics/slow_1p08V_125C.spef
