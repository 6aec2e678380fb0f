# Tool commands of the flow, with their fixed options

# Thread count of every run, so results repeat exactly
THREADS := 8

SYNTH := gatesyn
PNR := laypnr -threads $(THREADS) -no_init -no_splash -exit
SIM := poppy
EQUIV := eqcheck
EQUIV_JOB := tools/eqcheck.yaml

# Versions, part of every stage's input digest
TOOL_VERSIONS = $(SYNTH) --version && $(EQUIV) --version && laypnr --version

# Kit views. The cells' Liberty is the flow platform's revision, which sign-off times with (the kit's own folder
# holds a later, slower revision).
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LEFS = $(foreach master,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(master).lef)
SRAM_LIBS_SLOW = $(foreach master,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)

# Synthesis: $(call synthesize,run record,words for tools/synth.tcl)
synthesize = $(SYNTH) --run-record $(1) tools/synth.tcl threads=$(THREADS) $(2)

# Equivalence of a netlist with the RTL: $(call prove_equivalence,folder,netlist,stages,flop levels)
# eqcheck refuses symbolic links and inputs in its working folder, so it runs in the real folder with
# its inputs in in/. The scan outputs are compared after stitching, so both sides drop them here.
define prove_equivalence
rm -rf $(1)/in $(1)/report.json $(1)/eqcheck.log
mkdir -p $(1)/in
$(SYNTH) ref --top $(TOP) --lib $(CELL_LIB_SLOW) $(addprefix --lib ,$(SRAM_LIBS_SLOW)) \
    -G FLOP_LEVELS=$(4) $(addprefix -I ,$(RTL_INCLUDE)) $(addprefix -D ,$(RTL_DEFINES)) \
    $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $(1)/in/ref.findings -o $(1)/in/ref.v \
    $(RTL_FILES) > $(1)/reference.log 2>&1 || { cat $(1)/reference.log; exit 1; }
python3 tools/drop_ports.py $(2) $(1)/in/net.v $(TOP) $(SCAN_OUTPUTS)
cp -R $(3) $(1)/in/stages
sed -e "s|@TOP@|$(TOP)|g" \
    -e "s|@LIBERTY@|$(foreach lib,$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW),'$(lib)',)|; s|,]|]|" \
    -e "s|@CLOCKS@|$(foreach clock,$(CLOCKS),'$(clock)',)|; s|,]|]|" \
    -e "s|@RESETS@|$(foreach port,$(RESETS),$(port): 0,)|; s|,}|}|" \
    -e "s|@HELD@|$(foreach port,$(SCAN_ENABLES),$(port): 0,)|; s|,}|}|" \
    -e "s|@THREADS@|$(THREADS)|" $(EQUIV_JOB) > $(1)/job.yaml
folder="$$(realpath $(1))"; status=0; \
    (cd "$$folder" && $(EQUIV) --config job.yaml > run.log 2>&1) || status=$$?; \
    tail -n 3 "$$folder/run.log"; \
    if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, see $(1)/run.log"; exit 1; fi
endef

# Simulation of the project's own netlist checks: $(call simulate_netlist,top,file list,plusarg file,log,defines).
# The kit's cell models run without their specify blocks, and the SRAM models in their functional form.
simulate_netlist = $(SIM) sim -f $(2) -f $(3) --top $(1) -nospecify -DFUNCTIONAL $(addprefix -D,$(5)) > $(4) 2>&1
