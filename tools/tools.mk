# Tool commands and recipes, included by the top Makefile

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr -exit -no_splash -threads $(THREADS)
SIM = poppy sim
EQUIV = eqcheck

# synthesis
# gatesyn takes its settings from the environment that the Makefile exports.
define synthesize
	rm -rf $(SYNTH_DIR)/stages
	$(if $(SYNTH_REGISTERS_LIKE),SYNTH_REGISTERS_LIKE=$(SYNTH_REGISTERS_LIKE)) \
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_FILES=$(SYNTH_DIR)/files.f SYNTH_SDC=$(FUNC_SDC) \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/counts.txt
endef

# place and route, one stage script a call: $(call pnr_stage,NAME)
# The script is flow/NAME.tcl and its log goes to $(PNR_DIR)/NAME.log.
define pnr_stage
	$(PNR) -log $(PNR_DIR)/$(1).log flow/$(1).tcl
endef

# a layout script of another folder: $(call pnr_script,PATH), logged to $(PNR_DIR)/NAME.log
define pnr_script
	$(PNR) -log $(PNR_DIR)/$(basename $(notdir $(1))).log $(1)
endef

# simulation: $(call simulate,FILE_LIST,TOP,WORDS)
define simulate
	$(SIM) -f $(1) --top $(2) $(3)
endef

# gate-level simulation with the kit's cell models, from X and without timing:
# $(call gate_simulate,TOP,SOURCES,DEFINES,INCLUDE_DIRS,PLUSARGS,LOG)
# A run over GATE_TIMEOUT seconds is stopped and fails.
define gate_simulate
	timeout $(GATE_TIMEOUT) $(SIM) --top $(1) --timescale 1ns/1ps -nospecify --threads $(GATE_THREADS) \
	  $(addprefix -v ,$(GATE_CELLS)) $(GATE_MACROS) $(addprefix +define+,$(3)) $(addprefix -I,$(4)) $(2) $(5) \
	  > $(6) 2>&1
endef

# equivalence of $(EQUIV_NETLIST) with the RTL
# EQUIV_NAMES lists cells of the netlist, each with the register name that synthesis gave the
# register it holds (spare flops that an ECO put to use). The copy for the check carries those
# names; the check pairs registers by function either way.
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level down. The scan outputs are taken off both sides and scan_en
# is held at 0, so the comparison is in functional mode. The findings that leave values open
# (x from unique cases, for one) are printed, since the job lets the netlist take any value there.
EQUIV_LIBERTY = $(subst $(space),$(comma),$(foreach lib,$(LIB_SLOW),'$(lib)'))
define equivalence
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(LIB_SLOW)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/reference.findings -o $(EQUIV_DIR)/in/reference.v -f $(SYNTH_DIR)/files.f \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { cat $(EQUIV_DIR)/reference.log; exit 1; }
	grep -E "^(x|z|undriven|full_case|parallel_case) " $(EQUIV_DIR)/in/reference.findings || true
	python3 tools/strip_port.py $(if $(EQUIV_NAMES),--rename $(EQUIV_NAMES)) $(TOP) scan_out \
	  < $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e "s#@LIBERTY@#$(EQUIV_LIBERTY)#" -e "s#@THREADS@#$(THREADS)#" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -3 equiv.log; exit $$status
endef

TOOL_VERSIONS = $(SYNTH) --version; laypnr -version; $(EQUIV) --version; poppy --version
