# Layout stages of the shaper block, included by the top Makefile after tools/tools.mk

LAYOUT_DIR := build/pnr
LAYOUT_DIR_FL5 := build/pnr/fl5
LAYOUT_SCRIPTS := flow/common.tcl flow/settings.tcl
LAYOUT_SDC := $(FLOW_SDC)
LAYOUT_CONSTRAINTS = $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
LAYOUT_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
OPENROAD ?= openroad

PLACED_DEF := $(LAYOUT_DIR)/shaper_placed.def
PLACED_NETLIST := $(LAYOUT_DIR)/shaper_placed.v

# $(call layout_stage,folder,netlist,stage)
define layout_stage
@mkdir -p $(1)/logs
LAYOUT_DIR=$(1) LAYOUT_NETLIST=$(2) LAYOUT_SDC=$(LAYOUT_SDC) $(PNR) flow/$(3).tcl > $(1)/logs/$(3).log 2>&1 \
    || { tail -n 30 $(1)/logs/$(3).log; exit 1; }
@grep -h -e '^Outline' -e '^Core widened' -e '^Scan swap' -e '^Loop driver' -e '^LAYOUT-FAIL' $(1)/logs/$(3).log || true
endef

# $(call layout_rules,folder,netlist)
define layout_rules
$(1)/1_floorplan.odb $(1)/1_floorplan.def &: $(2) flow/floorplan.tcl $$(LAYOUT_SCRIPTS)
	$$(call layout_stage,$(1),$(2),floorplan)

$(1)/2_scan_swap.odb &: $(1)/1_floorplan.odb flow/scan_swap.tcl $$(LAYOUT_SCRIPTS)
	$$(call layout_stage,$(1),$(2),scan_swap)

$(1)/3_pdn.odb &: $(1)/2_scan_swap.odb flow/pdn.tcl $$(LAYOUT_SCRIPTS)
	$$(call layout_stage,$(1),$(2),pdn)

$(1)/4_place.odb $(1)/shaper_placed.def $(1)/shaper_placed.v &: $(1)/3_pdn.odb flow/place.tcl $$(LAYOUT_SCRIPTS) \
        $$(LAYOUT_CONSTRAINTS)
	$$(call layout_stage,$(1),$(2),place)
	cat $(1)/reports/4_place_summary.rpt

$(1)/shaper_placed.png: $(1)/shaper_placed.def flow/picture.tcl $$(LAYOUT_SCRIPTS)
	rm -f $$@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1)/shaper_placed.def PICTURE_PNG=$$@ \
	    $$(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(1)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(1)/logs/picture.log; exit 1; }
	test -s $$@

$(1)/check_layout.txt: $(1)/1_floorplan.def $(1)/shaper_placed.def scripts/check_layout.py flow/settings.tcl
	python3 scripts/check_layout.py --settings flow/settings.tcl --floorplan $(1)/1_floorplan.def \
	    --placed $(1)/shaper_placed.def $$(addprefix --lef ,$$(LAYOUT_LEFS)) > $$@.new \
	    || { cat $$@.new; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
	tail -n 1 $$@
endef
$(eval $(call layout_rules,$(LAYOUT_DIR),$(SYNTH_NETLIST)))
$(eval $(call layout_rules,$(LAYOUT_DIR_FL5),$(SYNTH_NETLIST_FL5)))

# floorplan: the database as placement starts from it (outline, macros, pins, scan flops, power grid)
.PHONY: floorplan place picture check-layout floorplan-fl5 place-fl5 check-layout-bad
floorplan: $(LAYOUT_DIR)/3_pdn.odb
place: $(PLACED_DEF)
picture: $(LAYOUT_DIR)/shaper_placed.png
check-layout: $(LAYOUT_DIR)/check_layout.txt
floorplan-fl5: $(LAYOUT_DIR_FL5)/3_pdn.odb
place-fl5: $(LAYOUT_DIR_FL5)/shaper_placed.def

# The layout check must fail on the bad case, with every rule that the case breaks
LAYOUT_BAD := tests/cases/layout_bad
check-layout-bad:
	@mkdir -p $(LAYOUT_DIR)
	python3 scripts/check_layout.py --settings $(LAYOUT_BAD)/settings.tcl --floorplan $(LAYOUT_BAD)/floorplan.def \
	    --placed $(LAYOUT_BAD)/placed.def $(addprefix --lef ,$(LAYOUT_LEFS)) > $(LAYOUT_DIR)/check_layout_bad.txt \
	    && { cat $(LAYOUT_DIR)/check_layout_bad.txt; echo "check-layout-bad: the bad case passed"; exit 1; } || true
	@missing=0; while read -r rule; do \
	    grep -q "^FAIL $$rule:" $(LAYOUT_DIR)/check_layout_bad.txt || { echo "check-layout-bad: $$rule did not fail"; missing=1; }; \
	done < $(LAYOUT_BAD)/expected.txt; \
	[ $$missing -eq 0 ] || { cat $(LAYOUT_DIR)/check_layout_bad.txt; exit 1; }
	@echo "check-layout-bad: every expected rule failed on the bad case, as it should"

# The placement stage must stop on each of these faults, with its own message
LAYOUT_FAULT_DIR := $(LAYOUT_DIR)/faults
LAYOUT_FAULTS := sdc-unmatched unconstrained macro-overlap unconnected-supply grid-gap
fault_message.sdc-unmatched := LAYOUT-FAIL: reading
fault_message.unconstrained := LAYOUT-FAIL: check_setup
fault_message.macro-overlap := LAYOUT-FAIL: macros .* overlap
fault_message.unconnected-supply := LAYOUT-FAIL: .* supply pins are not on
fault_message.grid-gap := LAYOUT-FAIL: power grid of VDD

.PHONY: layout-faults $(addprefix layout-fault-,$(LAYOUT_FAULTS))
layout-faults: $(addprefix layout-fault-,$(LAYOUT_FAULTS))

$(addprefix layout-fault-,$(LAYOUT_FAULTS)): layout-fault-%: $(LAYOUT_DIR)/3_pdn.odb
	rm -rf $(LAYOUT_FAULT_DIR)/$* && mkdir -p $(LAYOUT_FAULT_DIR)/$*
	case $* in \
	sdc-unmatched) echo 'source $(CURDIR)/$(LAYOUT_SDC)' > $(LAYOUT_FAULT_DIR)/$*/shaper.sdc; \
	    echo 'set_false_path -through [get_pins missing_cell/A]' >> $(LAYOUT_FAULT_DIR)/$*/shaper.sdc ;; \
	unconstrained) printf 'create_clock -name clk -period 8.695 [get_ports clk]\ncreate_clock -name axi_aclk -period 17.39 [get_ports axi_aclk]\n' \
	    > $(LAYOUT_FAULT_DIR)/$*/shaper.sdc ;; \
	*) echo 'source $(CURDIR)/$(LAYOUT_SDC)' > $(LAYOUT_FAULT_DIR)/$*/shaper.sdc ;; \
	esac
	case $* in \
	macro-overlap|unconnected-supply|grid-gap) FAULT=$* FAULT_SOURCE=$(LAYOUT_DIR)/3_pdn.odb LAYOUT_DIR=$(LAYOUT_FAULT_DIR)/$* \
	    $(PNR) flow/fault.tcl > $(LAYOUT_FAULT_DIR)/$*/fault.log 2>&1 || { tail -n 20 $(LAYOUT_FAULT_DIR)/$*/fault.log; exit 1; } ;; \
	*) cp $(LAYOUT_DIR)/3_pdn.odb $(LAYOUT_FAULT_DIR)/$*/3_pdn.odb ;; \
	esac
	LAYOUT_DIR=$(LAYOUT_FAULT_DIR)/$* LAYOUT_NETLIST=$(SYNTH_NETLIST) LAYOUT_SDC=$(LAYOUT_FAULT_DIR)/$*/shaper.sdc \
	    $(PNR) flow/place.tcl > $(LAYOUT_FAULT_DIR)/$*/place.log 2>&1 \
	    && { echo "layout-fault-$*: placement passed a bad input"; exit 1; } || true
	grep -E '$(fault_message.$*)' $(LAYOUT_FAULT_DIR)/$*/place.log \
	    || { echo "layout-fault-$*: placement stopped without the expected message"; tail -n 20 $(LAYOUT_FAULT_DIR)/$*/place.log; exit 1; }

.PHONY: clean
clean::
	rm -rf $(LAYOUT_DIR)
