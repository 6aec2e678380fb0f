# Layout stages of the shaper block, included by the top Makefile after tools/tools.mk

LAYOUT_DIR := $(BUILD_DIR)/pnr
LAYOUT_SCRIPTS := flow/common.tcl flow/settings.tcl flow/pins.txt flow/spares.tcl
LAYOUT_SDC := $(FLOW_SDC)
LAYOUT_CONSTRAINTS = $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
LAYOUT_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
OPENROAD ?= openroad
# A Python with the klayout module
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

PLACED_DEF := $(LAYOUT_DIR)/shaper_placed.def
PLACED_NETLIST := $(LAYOUT_DIR)/shaper_placed.v

# $(call layout_stage,folder,netlist,stage)
define layout_stage
@mkdir -p $(1)/logs
LAYOUT_DIR=$(1) LAYOUT_NETLIST=$(2) LAYOUT_SDC=$(LAYOUT_SDC) $(PNR) flow/$(3).tcl > $(1)/logs/$(3).log 2>&1 \
    || { tail -n 30 $(1)/logs/$(3).log; exit 1; }
@grep -h -e '^Outline' -e '^Core widened' -e '^Scan swap' -e '^Loop driver' -e '^chain ' -e '^Scan enable tree' \
    -e '^Clock ' -e '^Loop pad' -e '^Hold cells' -e '^Route ' -e '^LAYOUT-FAIL' $(1)/logs/$(3).log || true
endef

# $(call layout_rules,folder,netlist)
define layout_rules
# A stage is redone when the content of its script, the settings or the constraints changes, not their dates
$(1)/floorplan.digest $(1)/scan_swap.digest $(1)/pdn.digest: $(1)/%.digest: FORCE
	$$(call write_digest,flow/$$*.tcl $$(LAYOUT_SCRIPTS),threads=$$(THREADS))

$(1)/place.digest $(1)/scan_stitch.digest $(1)/cts.digest $(1)/route.digest: $(1)/%.digest: FORCE
	$$(call write_digest,flow/$$*.tcl $$(LAYOUT_SCRIPTS) $$(LAYOUT_CONSTRAINTS),threads=$$(THREADS))

$(1)/gds.digest: FORCE
	$$(call write_digest,flow/gds.py flow/settings.tcl,)

$(1)/1_floorplan.odb $(1)/1_floorplan.def &: $(2) $(1)/floorplan.digest
	$$(call layout_stage,$(1),$(2),floorplan)

$(1)/2_scan_swap.odb &: $(1)/1_floorplan.odb $(1)/scan_swap.digest
	$$(call layout_stage,$(1),$(2),scan_swap)

$(1)/3_pdn.odb &: $(1)/2_scan_swap.odb $(1)/pdn.digest
	$$(call layout_stage,$(1),$(2),pdn)

$(1)/4_place.odb $(1)/shaper_placed.def $(1)/shaper_placed.v &: $(1)/3_pdn.odb $(1)/place.digest
	$$(call layout_stage,$(1),$(2),place)
	cat $(1)/reports/4_place_summary.rpt

$(1)/5_scan.odb $(1)/5_scan.def &: $(1)/4_place.odb $(1)/scan_stitch.digest
	$$(call layout_stage,$(1),$(2),scan_stitch)
	cat $(1)/reports/5_scan_summary.rpt

$(1)/6_cts.odb $(1)/6_cts.def &: $(1)/5_scan.odb $(1)/cts.digest
	$$(call layout_stage,$(1),$(2),cts)
	cat $(1)/reports/6_cts_clocks.rpt $(1)/reports/6_cts_summary.rpt

$(1)/7_route.odb $(1)/7_route.def $(1)/7_route.v &: $(1)/6_cts.odb $(1)/route.digest
	$$(call layout_stage,$(1),$(2),route)
	cat $(1)/reports/7_route_summary.rpt

$(1)/shaper.gds: $(1)/7_route.def $(1)/gds.digest
	$$(LAYOUT_PYTHON) flow/gds.py --def $(1)/7_route.def --out $$@ --settings flow/settings.tcl > $(1)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(1)/logs/gds.log; exit 1; }
	tail -n 3 $(1)/logs/gds.log

$(1)/shaper-routed.png: $(1)/7_route.def flow/picture.tcl $$(LAYOUT_SCRIPTS)
	rm -f $$@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1)/7_route.def PICTURE_PNG=$$@ PICTURE_WIDTH=1000 \
	    $$(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(1)/logs/picture_routed.log 2>&1 \
	    || { tail -n 20 $(1)/logs/picture_routed.log; exit 1; }
	test -s $$@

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

# floorplan: the database as placement starts from it (outline, macros, pins, scan flops, power grid)
.PHONY: floorplan place picture check-layout check-layout-bad scan cts route gds layout
floorplan: $(LAYOUT_DIR)/3_pdn.odb
place: $(PLACED_DEF)
scan: $(LAYOUT_DIR)/5_scan.odb
cts: $(LAYOUT_DIR)/6_cts.odb
route: $(LAYOUT_DIR)/7_route.odb
gds: $(LAYOUT_DIR)/shaper.gds $(LAYOUT_DIR)/shaper-routed.png
layout: gds
picture: $(LAYOUT_DIR)/shaper_placed.png
check-layout: $(LAYOUT_DIR)/check_layout.txt

# ECO revision: timing repair on the routed database of the base revision, under the ECO's constraints
ECO_SDC := constraints/eco.sdc

$(LAYOUT_DIR)/eco.digest: FORCE
	$(call write_digest,flow/eco.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_CONSTRAINTS),threads=$(THREADS))

$(LAYOUT_DIR)/8_eco.odb $(LAYOUT_DIR)/8_eco.def $(LAYOUT_DIR)/8_eco.v &: $(LAYOUT_DIR)/7_route.odb $(LAYOUT_DIR)/eco.digest
	@mkdir -p $(LAYOUT_DIR)/logs
	LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_SDC=$(ECO_SDC) $(PNR) flow/eco.tcl > $(LAYOUT_DIR)/logs/eco.log 2>&1 \
	    || { grep -h '^ECO ' $(LAYOUT_DIR)/logs/eco.log; tail -n 30 $(LAYOUT_DIR)/logs/eco.log; exit 1; }
	@grep -h -e '^ECO ' -e '^Route ' $(LAYOUT_DIR)/logs/eco.log

$(LAYOUT_DIR)/shaper_eco.gds: $(LAYOUT_DIR)/8_eco.def $(LAYOUT_DIR)/gds.digest
	$(LAYOUT_PYTHON) flow/gds.py --def $(LAYOUT_DIR)/8_eco.def --out $@ --settings flow/settings.tcl \
	    > $(LAYOUT_DIR)/logs/gds_eco.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/gds_eco.log; exit 1; }
	tail -n 3 $(LAYOUT_DIR)/logs/gds_eco.log

.PHONY: eco
eco: $(LAYOUT_DIR)/shaper_eco.gds

# Picture of the spare groups in the base
$(LAYOUT_DIR)/shaper-spares.png: $(LAYOUT_DIR)/shaper.gds $(LAYOUT_DIR)/7_route.def scripts/mark_layout.py
	$(LAYOUT_PYTHON) scripts/mark_layout.py --gds $(LAYOUT_DIR)/shaper.gds --def $(LAYOUT_DIR)/7_route.def \
	    --insts '$(SPARE_PATTERN)' --mark-um 8 --out $@

SPARE_PATTERN := spare_*

.PHONY: spares-picture
spares-picture: $(LAYOUT_DIR)/shaper-spares.png

# Hold margin of the flow: its extraction against sign-off's at the fast corner, and the setup slack and hold
# cells at the heap SRAMs' inputs. It reads the parasitics of the last whole sign-off run, one corner a run.
SIGNOFF_PARASITICS ?= build/signoff/$(SIGNOFF_NAME)/parasitics
HOLD_MARGIN_REPORT = $(LAYOUT_DIR)/reports/7_route_hold_margin.rpt
TIMING_REPORT_SCRIPTS = $(LAYOUT_SCRIPTS) flow/single_corner.tcl

$(HOLD_MARGIN_REPORT): $(LAYOUT_DIR)/7_route.odb flow/hold_margin.tcl $(TIMING_REPORT_SCRIPTS) \
        $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef $(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef
	for corner in fast slow; do \
	    LAYOUT_DIR=$(LAYOUT_DIR) SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS) LAYOUT_SDC=constraints/func.sdc \
	    TIMING_CORNER=$$corner MARGIN_REPORT=$(@:.rpt=_$$corner.rpt) $(PNR) flow/hold_margin.tcl \
	    > $(LAYOUT_DIR)/logs/hold_margin_$$corner.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/logs/hold_margin_$$corner.log; exit 1; }; \
	done
	{ cat $(@:.rpt=_fast.rpt); echo; cat $(@:.rpt=_slow.rpt); } > $@
	cat $@

.PHONY: hold-margin
hold-margin: $(HOLD_MARGIN_REPORT)

# Worst slack at each interface's ports, on sign-off's parasitics of each revision
ECO_SIGNOFF_PARASITICS ?= build/signoff/$(SIGNOFF_NAME)-eco/parasitics
PORT_SLACK_REPORTS = $(addprefix $(LAYOUT_DIR)/reports/,7_route_port_slack.rpt 8_eco_port_slack.rpt \
    7_route_port_slack_125.rpt 8_eco_port_slack_125.rpt)

# $(call port_slack,database,parasitics,constraints), setup at the slow corner and hold at the fast one
define port_slack
for corner in slow fast; do \
    LAYOUT_DIR=$(LAYOUT_DIR) PORT_DATABASE=$(1) SIGNOFF_PARASITICS=$(2) LAYOUT_SDC=$(3) TIMING_CORNER=$$corner \
    PORT_REPORT=$(@:.rpt=_$$corner.rpt) $(PNR) flow/port_slack.tcl > $(@:.rpt=_$$corner.log) 2>&1 \
    || { tail -n 30 $(@:.rpt=_$$corner.log); exit 1; }; \
done
{ cat $(@:.rpt=_slow.rpt); echo; cat $(@:.rpt=_fast.rpt); } > $@
endef

$(LAYOUT_DIR)/reports/7_route_port_slack.rpt: $(LAYOUT_DIR)/7_route.odb flow/port_slack.tcl $(TIMING_REPORT_SCRIPTS) \
        $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef $(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef
	$(call port_slack,$(LAYOUT_DIR)/7_route.odb,$(SIGNOFF_PARASITICS),constraints/func.sdc)

$(LAYOUT_DIR)/reports/8_eco_port_slack.rpt: $(LAYOUT_DIR)/8_eco.odb flow/port_slack.tcl $(TIMING_REPORT_SCRIPTS) \
        $(ECO_SIGNOFF_PARASITICS)/slow_1p08V_125C.spef $(ECO_SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef
	$(call port_slack,$(LAYOUT_DIR)/8_eco.odb,$(ECO_SIGNOFF_PARASITICS),constraints/eco_func.sdc)

# The 125 MHz grade on the same databases and parasitics
$(LAYOUT_DIR)/reports/7_route_port_slack_125.rpt: $(LAYOUT_DIR)/7_route.odb flow/port_slack.tcl $(TIMING_REPORT_SCRIPTS) \
        $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef $(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef
	$(call port_slack,$(LAYOUT_DIR)/7_route.odb,$(SIGNOFF_PARASITICS),constraints/func_125.sdc)

$(LAYOUT_DIR)/reports/8_eco_port_slack_125.rpt: $(LAYOUT_DIR)/8_eco.odb flow/port_slack.tcl $(TIMING_REPORT_SCRIPTS) \
        $(ECO_SIGNOFF_PARASITICS)/slow_1p08V_125C.spef $(ECO_SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef
	$(call port_slack,$(LAYOUT_DIR)/8_eco.odb,$(ECO_SIGNOFF_PARASITICS),constraints/eco_func_125.sdc)

.PHONY: port-slack
port-slack: $(PORT_SLACK_REPORTS)
	@cat $^

# Clock-gate enables (setup at the slow corner, hold at the fast one) and the skew inside each clock, for both
# revisions with their sign-off parasitics
CLOCK_GATE_REPORTS = $(addprefix $(LAYOUT_DIR)/reports/,7_route_clock_gates.rpt 8_eco_clock_gates.rpt \
    7_route_clock_gates_125.rpt 8_eco_clock_gates_125.rpt)

define clock_gates
for corner in slow fast; do \
    LAYOUT_DIR=$(LAYOUT_DIR) GATE_DATABASE=$(1) SIGNOFF_PARASITICS=$(2) LAYOUT_SDC=$(3) TIMING_CORNER=$$corner \
    GATE_REPORT=$(@:.rpt=_$$corner.rpt) $(PNR) flow/clock_gates.tcl > $(@:.rpt=_$$corner.log) 2>&1 \
    || { tail -n 30 $(@:.rpt=_$$corner.log); exit 1; }; \
done
{ cat $(@:.rpt=_slow.rpt); echo; cat $(@:.rpt=_fast.rpt); } > $@
endef

$(LAYOUT_DIR)/reports/7_route_clock_gates.rpt: $(LAYOUT_DIR)/7_route.odb flow/clock_gates.tcl $(TIMING_REPORT_SCRIPTS) \
        $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef $(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef
	$(call clock_gates,$(LAYOUT_DIR)/7_route.odb,$(SIGNOFF_PARASITICS),constraints/func.sdc)

$(LAYOUT_DIR)/reports/8_eco_clock_gates.rpt: $(LAYOUT_DIR)/8_eco.odb flow/clock_gates.tcl $(TIMING_REPORT_SCRIPTS) \
        $(ECO_SIGNOFF_PARASITICS)/slow_1p08V_125C.spef $(ECO_SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef
	$(call clock_gates,$(LAYOUT_DIR)/8_eco.odb,$(ECO_SIGNOFF_PARASITICS),constraints/eco_func.sdc)

$(LAYOUT_DIR)/reports/7_route_clock_gates_125.rpt: $(LAYOUT_DIR)/7_route.odb flow/clock_gates.tcl $(TIMING_REPORT_SCRIPTS) \
        $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef $(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef
	$(call clock_gates,$(LAYOUT_DIR)/7_route.odb,$(SIGNOFF_PARASITICS),constraints/func_125.sdc)

$(LAYOUT_DIR)/reports/8_eco_clock_gates_125.rpt: $(LAYOUT_DIR)/8_eco.odb flow/clock_gates.tcl $(TIMING_REPORT_SCRIPTS) \
        $(ECO_SIGNOFF_PARASITICS)/slow_1p08V_125C.spef $(ECO_SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef
	$(call clock_gates,$(LAYOUT_DIR)/8_eco.odb,$(ECO_SIGNOFF_PARASITICS),constraints/eco_func_125.sdc)

.PHONY: clock-gates
clock-gates: $(CLOCK_GATE_REPORTS)
	@cat $^

# Hand-off views of the routed block, for the base revision and the ECO revision, each from its own database
# and with the wires of sign-off's extraction of that database. Each timing corner is written in a run of its
# own, because with several corners loaded the fast view takes the slow corner's delays.
VIEW_DIR = $(LAYOUT_DIR)/views
VIEW_CORNERS := slow typ fast
# The derivative is signed off at the 115 MHz grade alone
VIEW_MODES := func $(if $(VARIANT),,func_125) shift capture
VIEW_KIT = $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_*.lib $(foreach master,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(master)_*.lib) \
    $(LAYOUT_LEFS) $(FLOW_HOME)/platforms/ihp-sg13g2/lef/*.lef)
VIEW_SOURCES = flow/views.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_CONSTRAINTS) $(VIEW_KIT)
SIGNOFF_SPEF_FILES := slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef

# $(call view_files,name)
view_files = $(addprefix $(VIEW_DIR)/$(1),.lef .gds .v $(foreach corner,$(VIEW_CORNERS),_$(corner).spef _$(corner).lib) \
    $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

# $(call view_stage,name,database,view,corner,mode,constraints,sign-off parasitics). The view is deleted
# first, so that a run that writes nothing or another file can't leave an old one to pass the checks.
view_log = $(@D)/logs/$(1)_$(3)$(if $(4)$(5),_$(4)$(5)).log
define view_stage
@mkdir -p $(@D)/logs
@rm -f $@
VIEW_DIR=$(@D) VIEW=$(3) VIEW_NAME=$(1) VIEW_DATABASE=$(2) VIEW_CORNER=$(4) VIEW_MODE=$(5) LAYOUT_SDC=$(6) \
    VIEW_PARASITICS=$(7) $(PNR) flow/views.tcl > $(view_log) 2>&1 || { tail -n 30 $(view_log); exit 1; }
@grep -h -e '^View ' -e '^LAYOUT-FAIL' $(view_log) || true
endef

# A view must hold something and name the top cell: $(call check_view,file,test of the name)
check_view = test -s $(1) && $(2) || { echo "$(1) is empty or does not name $(TOP)"; exit 1; }
gds_top_cells = $(LAYOUT_PYTHON) -c 'import sys, klayout.db; layout = klayout.db.Layout(); layout.read(sys.argv[1]); \
    print("\n".join(cell.name for cell in layout.top_cells()))'

# $(call view_rules,name,database,prefix of the constraint files,view folder,sign-off parasitics). The views
# of a revision are redone when the digest of its database, the scripts, the constraints or the kit's views
# changes, or when sign-off writes its parasitics anew.
define view_rules
$(4)/$(1).digest: $(2) FORCE
	$$(call write_digest,$(2) $$(VIEW_SOURCES),name=$(1) corners=$$(VIEW_CORNERS) modes=$$(VIEW_MODES))

$(4)/$(1).lef: $(4)/$(1).digest
	$$(call view_stage,$(1),$(2),lef,,,,)
	$$(call check_view,$$@,grep -qx 'MACRO $$(TOP)' $$@)

$(foreach corner,$(VIEW_CORNERS),$(4)/$(1)_$(corner).spef): $(4)/$(1)_%.spef: $(4)/$(1).digest \
        $(addprefix $(5)/,$(SIGNOFF_SPEF_FILES))
	$$(call view_stage,$(1),$(2),spef,$$*,,,$(5))
	$$(call check_view,$$@,head -n 5 $$@ | grep -qx '*DESIGN "$$(TOP)"')

$(foreach corner,$(VIEW_CORNERS),$(4)/$(1)_$(corner).lib): $(4)/$(1)_%.lib: $(4)/$(1)_%.spef $(4)/$(1).digest
	$$(call view_stage,$(1),$(2),liberty,$$*,,constraints/$(3)views.sdc,)
	$$(call check_view,$$@,grep -qx 'library ($(1)_$$*) {' $$@ && grep -q '^ *cell ("$$(TOP)")' $$@)

$(foreach mode,$(VIEW_MODES),$(4)/$(1)_$(mode).sdc): $(4)/$(1)_%.sdc: $(4)/$(1)_slow.spef $(4)/$(1)_fast.spef \
        $(4)/$(1).digest
	$$(call view_stage,$(1),$(2),sdc,,$$*,constraints/$(3)$$*.sdc,)
	$$(call check_view,$$@,grep -qx 'current_design $$(TOP)' $$@)
endef

# $(call view_copies,name,routed stage,layout GDS)
define view_copies
$(VIEW_DIR)/$(1).gds: $(LAYOUT_DIR)/$(3)
	@mkdir -p $$(@D)
	cp $$< $$@
	$$(call check_view,$$@,$$(gds_top_cells) $$@ | grep -qx '$$(TOP)')

$(VIEW_DIR)/$(1).v: $(LAYOUT_DIR)/$(2).v
	@mkdir -p $$(@D)
	cp $$< $$@
	$$(call check_view,$$@,grep -q '^module $$(TOP)\b' $$@)
endef
$(eval $(call view_rules,shaper,$(LAYOUT_DIR)/7_route.odb,,$(VIEW_DIR),$(SIGNOFF_PARASITICS)))
$(eval $(call view_rules,shaper_eco,$(LAYOUT_DIR)/8_eco.odb,eco_,$(VIEW_DIR),$(ECO_SIGNOFF_PARASITICS)))
$(eval $(call view_copies,shaper,7_route,shaper.gds))
$(eval $(call view_copies,shaper_eco,8_eco,shaper_eco.gds))

# Port arcs of the two revisions at the slow corner, and their abstracts. Every arc that moved by more than
# COMPARE_THRESHOLD is listed by name.
COMPARE_INPUTS = $(addprefix $(VIEW_DIR)/,shaper_slow.lib shaper_eco_slow.lib shaper.lef shaper_eco.lef)
COMPARE_THRESHOLD := 0.2

$(VIEW_DIR)/compare.txt: $(COMPARE_INPUTS) scripts/compare_views.py
	python3 scripts/compare_views.py --cell $(TOP) --threshold $(COMPARE_THRESHOLD) --liberty $(wordlist 1,2,$^) \
	    --lef $(wordlist 3,4,$^) > $@.new || { rm -f $@.new; exit 1; }
	mv $@.new $@
	@sed '/^$$/q' $@

# The comparison must stop on a Liberty view without the cell, one cut short, one whose cell has no arcs,
# and a LEF without the macro. Each case is made from the base revision's views.
COMPARE_BAD_DIR = $(VIEW_DIR)/compare_bad
COMPARE_FAULTS := no-cell cut-short no-arcs no-macro
compare_message.no-cell := COMPARE-FAIL: .*holds 0 cells named "$(TOP)"
compare_message.cut-short := COMPARE-FAIL: .*(the file ends where|is not closed)
compare_message.no-arcs := COMPARE-FAIL: .*cell "$(TOP)" has no port arcs
compare_message.no-macro := COMPARE-FAIL: .*no MACRO $(TOP)

.PHONY: views-compare views-compare-bad $(addprefix views-compare-bad-,$(COMPARE_FAULTS))
views-compare: $(VIEW_DIR)/compare.txt
views-compare-bad: $(addprefix views-compare-bad-,$(COMPARE_FAULTS))

$(addprefix views-compare-bad-,$(COMPARE_FAULTS)): views-compare-bad-%: $(VIEW_DIR)/shaper_slow.lib $(VIEW_DIR)/shaper.lef \
        scripts/compare_views.py
	rm -rf $(COMPARE_BAD_DIR)/$* && mkdir -p $(COMPARE_BAD_DIR)/$*
	cp $(VIEW_DIR)/shaper_slow.lib $(COMPARE_BAD_DIR)/$*/shaper.lib
	cp $(VIEW_DIR)/shaper.lef $(COMPARE_BAD_DIR)/$*/shaper.lef
	case $* in \
	no-cell) { sed -n '/^ *cell *(/q;p' $(VIEW_DIR)/shaper_slow.lib; echo '}'; } > $(COMPARE_BAD_DIR)/$*/shaper.lib ;; \
	cut-short) head -n $$(($$(wc -l < $(VIEW_DIR)/shaper_slow.lib) / 2)) $(VIEW_DIR)/shaper_slow.lib \
	    > $(COMPARE_BAD_DIR)/$*/shaper.lib ;; \
	no-arcs) { sed -n '/^ *cell *(/q;p' $(VIEW_DIR)/shaper_slow.lib; \
	    printf '  cell ("%s") {\n    pin ("clk") {\n      direction : input;\n    }\n  }\n}\n' $(TOP); } \
	    > $(COMPARE_BAD_DIR)/$*/shaper.lib ;; \
	no-macro) grep -v '^MACRO ' $(VIEW_DIR)/shaper.lef > $(COMPARE_BAD_DIR)/$*/shaper.lef ;; \
	esac
	python3 scripts/compare_views.py --cell $(TOP) --liberty $(VIEW_DIR)/shaper_slow.lib $(COMPARE_BAD_DIR)/$*/shaper.lib \
	    --lef $(VIEW_DIR)/shaper.lef $(COMPARE_BAD_DIR)/$*/shaper.lef > $(COMPARE_BAD_DIR)/$*/compare.log 2>&1 \
	    && { echo "views-compare-bad-$*: the comparison passed a bad input"; exit 1; } || true
	grep -E '$(compare_message.$*)' $(COMPARE_BAD_DIR)/$*/compare.log \
	    || { echo "views-compare-bad-$*: the comparison stopped without the expected message"; \
	    tail -n 5 $(COMPARE_BAD_DIR)/$*/compare.log; exit 1; }

# The views must stop on sign-off parasitics that name a net otherwise, leave a loaded net out, or belong to
# another corner. Each case is made from the base's slow file, with the first synthesized net as its victim.
PARASITICS_BAD_DIR = $(VIEW_DIR)/parasitics_bad
PARASITICS_FAULTS := renamed dropped corner
parasitics_message.renamed := LAYOUT-FAIL: reading .*STA-3499
parasitics_message.dropped := LAYOUT-FAIL: 1 drivers with loads have no wires
parasitics_message.corner := LAYOUT-FAIL: .*has no line \*C_UNIT 1.12 PF

.PHONY: views-parasitics-bad $(addprefix views-parasitics-bad-,$(PARASITICS_FAULTS))
views-parasitics-bad: $(addprefix views-parasitics-bad-,$(PARASITICS_FAULTS))

$(addprefix views-parasitics-bad-,$(PARASITICS_FAULTS)): views-parasitics-bad-%: $(LAYOUT_DIR)/7_route.odb \
        $(addprefix $(SIGNOFF_PARASITICS)/,$(SIGNOFF_SPEF_FILES)) flow/views.tcl
	rm -rf $(PARASITICS_BAD_DIR)/$* && mkdir -p $(PARASITICS_BAD_DIR)/$*/parasitics
	case $* in \
	renamed) awk '!done && /^\*[0-9]+ _[0-9]+_$$/ {$$2 = $$2 "_renamed"; done = 1} 1' \
	    $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef > $(PARASITICS_BAD_DIR)/$*/parasitics/slow_1p08V_125C.spef ;; \
	dropped) awk 'victim == "" && /^\*[0-9]+ _[0-9]+_$$/ {victim = $$1} $$1 == "*D_NET" && $$2 == victim {skip = 1} \
	    !skip {print} skip && $$1 == "*END" {skip = 0}' \
	    $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef > $(PARASITICS_BAD_DIR)/$*/parasitics/slow_1p08V_125C.spef ;; \
	corner) cp $(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef $(PARASITICS_BAD_DIR)/$*/parasitics/slow_1p08V_125C.spef ;; \
	esac
	VIEW_DIR=$(PARASITICS_BAD_DIR)/$*/views VIEW=spef VIEW_NAME=shaper VIEW_DATABASE=$(LAYOUT_DIR)/7_route.odb \
	    VIEW_CORNER=slow VIEW_PARASITICS=$(PARASITICS_BAD_DIR)/$*/parasitics $(PNR) flow/views.tcl \
	    > $(PARASITICS_BAD_DIR)/$*/views.log 2>&1 \
	    && { echo "views-parasitics-bad-$*: the view passed bad parasitics"; exit 1; } || true
	grep -E '$(parasitics_message.$*)' $(PARASITICS_BAD_DIR)/$*/views.log \
	    || { echo "views-parasitics-bad-$*: the view stopped without the expected message"; \
	    tail -n 5 $(PARASITICS_BAD_DIR)/$*/views.log; exit 1; }
	test ! -e $(PARASITICS_BAD_DIR)/$*/views/shaper_slow.spef \
	    || { echo "views-parasitics-bad-$*: the view was written all the same"; exit 1; }
	rm -f $(PARASITICS_BAD_DIR)/$*/parasitics/slow_1p08V_125C.spef

# The base revision's boundary against release 1.4's, the six-level block's last release. RELEASE_VIEW_DIR holds
# that release's shaper.lef and shaper_slow.lib, plain or gzipped. views/release-1.4 keeps them as the flow
# wrote them in its release build (commit f86714e, release run 20), from sign-off's parasitics of that build.
RELEASE_VIEW_DIR ?= views/release-1.4
release_view = $(firstword $(wildcard $(RELEASE_VIEW_DIR)/$(1) $(RELEASE_VIEW_DIR)/$(1).gz))

.PHONY: views-compare-release
views-compare-release: $(VIEW_DIR)/shaper_slow.lib $(VIEW_DIR)/shaper.lef scripts/compare_views.py
	@for file in shaper_slow.lib shaper.lef; do test -s $(RELEASE_VIEW_DIR)/$$file -o -s $(RELEASE_VIEW_DIR)/$$file.gz \
	    || { echo "views-compare-release: $(RELEASE_VIEW_DIR) holds no $$file or $$file.gz"; exit 1; }; done
	python3 scripts/compare_views.py --cell $(TOP) --labels release current --threshold $(COMPARE_THRESHOLD) \
	    --liberty $(call release_view,shaper_slow.lib) $(VIEW_DIR)/shaper_slow.lib \
	    --lef $(call release_view,shaper.lef) $(VIEW_DIR)/shaper.lef > $(VIEW_DIR)/compare_release.txt.new \
	    || { rm -f $(VIEW_DIR)/compare_release.txt.new; exit 1; }
	mv $(VIEW_DIR)/compare_release.txt.new $(VIEW_DIR)/compare_release.txt
	@sed '/^$$/q' $(VIEW_DIR)/compare_release.txt

# Sign-off writes these files and nothing here makes them, so a missing one stops make with its name
# rather than letting a view fall back on other wires.
$(sort $(foreach folder,$(SIGNOFF_PARASITICS) $(ECO_SIGNOFF_PARASITICS),\
    $(addprefix $(folder)/,$(SIGNOFF_SPEF_FILES)))):
	@echo "$@ is missing: sign-off writes it, so run sign-off on this revision first or point"; \
	echo "SIGNOFF_PARASITICS or ECO_SIGNOFF_PARASITICS at a folder that holds it"; exit 1

.PHONY: views
views: $(call view_files,shaper) $(call view_files,shaper_eco) $(VIEW_DIR)/compare.txt
	@ls -l $^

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
	@grep -q "^FAIL port-buffers: dep_valid's buffer buffer_far lies .* um from its pin" $(LAYOUT_DIR)/check_layout_bad.txt \
	    || { cat $(LAYOUT_DIR)/check_layout_bad.txt; echo "check-layout-bad: the buffer moved off dep_valid's pin passed"; exit 1; }
	@echo "check-layout-bad: the buffer moved off its pin was found, as it should be"
	@sed 's/^set frozen_core_width .*/set frozen_core_width 3400.00/' flow/settings.tcl > $(LAYOUT_DIR)/check_layout_frozen.tcl
	@python3 scripts/check_layout.py --settings $(LAYOUT_DIR)/check_layout_frozen.tcl --floorplan $(LAYOUT_DIR)/1_floorplan.def \
	    --placed $(PLACED_DEF) $(addprefix --lef ,$(LAYOUT_LEFS)) > $(LAYOUT_DIR)/check_layout_frozen.txt \
	    && { echo "check-layout-bad: a layout off the fixed outline passed"; exit 1; } || true
	@grep -q '^FAIL utilization: core .* fixed outline 3400.00 x 869.40 um' $(LAYOUT_DIR)/check_layout_frozen.txt \
	    || { cat $(LAYOUT_DIR)/check_layout_frozen.txt; echo "check-layout-bad: the fixed outline was not checked"; exit 1; }
	@echo "check-layout-bad: a layout off the fixed outline was refused, as it should be"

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
	macro-overlap|unconnected-supply|grid-gap) FAULT=$* FAULT_SOURCE=$(LAYOUT_DIR)/3_pdn.odb \
	    FAULT_OUTPUT=$(LAYOUT_FAULT_DIR)/$*/3_pdn.odb LAYOUT_DIR=$(LAYOUT_FAULT_DIR)/$* \
	    $(PNR) flow/fault.tcl > $(LAYOUT_FAULT_DIR)/$*/fault.log 2>&1 || { tail -n 20 $(LAYOUT_FAULT_DIR)/$*/fault.log; exit 1; } ;; \
	*) cp $(LAYOUT_DIR)/3_pdn.odb $(LAYOUT_FAULT_DIR)/$*/3_pdn.odb ;; \
	esac
	LAYOUT_DIR=$(LAYOUT_FAULT_DIR)/$* LAYOUT_NETLIST=$(SYNTH_NETLIST) LAYOUT_SDC=$(LAYOUT_FAULT_DIR)/$*/shaper.sdc \
	    $(PNR) flow/place.tcl > $(LAYOUT_FAULT_DIR)/$*/place.log 2>&1 \
	    && { echo "layout-fault-$*: placement passed a bad input"; exit 1; } || true
	grep -E '$(fault_message.$*)' $(LAYOUT_FAULT_DIR)/$*/place.log \
	    || { echo "layout-fault-$*: placement stopped without the expected message"; tail -n 20 $(LAYOUT_FAULT_DIR)/$*/place.log; exit 1; }

# The stages after placement must stop on each of these faults, with its own message. Each fault is put into
# a copy of the database that a stage, or the checks of a stage on their own, then read.
STAGE_FAULTS := scan-crossing loop-buffered route-blocked route-short hold-share
fault_source.scan-crossing := 5_scan.odb
fault_source.loop-buffered := 5_scan.odb
fault_source.route-blocked := 6_cts.odb
fault_source.route-short := 7_route.odb
fault_source.hold-share := 6_cts.odb
fault_script.scan-crossing := cts
fault_script.loop-buffered := cts
fault_script.route-blocked := route
fault_script.route-short := check_stage
fault_script.hold-share := check_stage
fault_check.route-short := routed
fault_check.hold-share := hold
fault_message.scan-crossing := LAYOUT-FAIL: scan chains: .* (mixes the clocks|ends on port)
fault_message.loop-buffered := LAYOUT-FAIL: heap loop: .* driven by
fault_message.route-blocked := LAYOUT-FAIL: global route
fault_message.route-short := LAYOUT-FAIL: routing left [1-9]
fault_message.hold-share := LAYOUT-FAIL: hold cells take

.PHONY: finish-faults layout-fault-gds-missing $(addprefix layout-fault-,$(STAGE_FAULTS))
finish-faults: $(addprefix layout-fault-,$(STAGE_FAULTS)) layout-fault-gds-missing

$(addprefix layout-fault-,$(STAGE_FAULTS)): layout-fault-%: $(LAYOUT_DIR)/7_route.odb
	rm -rf $(LAYOUT_FAULT_DIR)/$* && mkdir -p $(LAYOUT_FAULT_DIR)/$*
	FAULT=$* FAULT_SOURCE=$(LAYOUT_DIR)/$(fault_source.$*) FAULT_OUTPUT=$(LAYOUT_FAULT_DIR)/$*/$(fault_source.$*) \
	    LAYOUT_DIR=$(LAYOUT_FAULT_DIR)/$* $(PNR) flow/fault.tcl > $(LAYOUT_FAULT_DIR)/$*/fault.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_FAULT_DIR)/$*/fault.log; exit 1; }
	CHECK=$(fault_check.$*) CHECK_SOURCE=$(LAYOUT_FAULT_DIR)/$*/$(fault_source.$*) LAYOUT_DIR=$(LAYOUT_FAULT_DIR)/$* \
	    LAYOUT_NETLIST=$(SYNTH_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) $(PNR) flow/$(fault_script.$*).tcl \
	    > $(LAYOUT_FAULT_DIR)/$*/check.log 2>&1 && { echo "layout-fault-$*: a bad input passed"; exit 1; } || true
	grep -E '$(fault_message.$*)' $(LAYOUT_FAULT_DIR)/$*/check.log \
	    || { echo "layout-fault-$*: the check stopped without the expected message"; tail -n 20 $(LAYOUT_FAULT_DIR)/$*/check.log; exit 1; }

# The GDS merge must stop when the standard cells' layouts are missing.
layout-fault-gds-missing: $(LAYOUT_DIR)/7_route.def
	rm -rf $(LAYOUT_FAULT_DIR)/gds-missing && mkdir -p $(LAYOUT_FAULT_DIR)/gds-missing
	sed 's|^set cell_gds .*|set cell_gds libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds|' flow/settings.tcl \
	    > $(LAYOUT_FAULT_DIR)/gds-missing/settings.tcl
	$(LAYOUT_PYTHON) flow/gds.py --def $(LAYOUT_DIR)/7_route.def --out $(LAYOUT_FAULT_DIR)/gds-missing/shaper.gds \
	    --settings $(LAYOUT_FAULT_DIR)/gds-missing/settings.tcl > $(LAYOUT_FAULT_DIR)/gds-missing/check.log 2>&1 \
	    && { echo "layout-fault-gds-missing: a bad input passed"; exit 1; } || true
	grep -E 'GDS-FAIL: .* placed cells have no layout' $(LAYOUT_FAULT_DIR)/gds-missing/check.log \
	    || { echo "layout-fault-gds-missing: the merge stopped without the expected message"; \
	    tail -n 20 $(LAYOUT_FAULT_DIR)/gds-missing/check.log; exit 1; }

.PHONY: clean
clean::
	rm -rf $(LAYOUT_DIR)

include flow/liberty.mk
