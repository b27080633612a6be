SYNTH := gatesyn
PNR := laypnr
EQCHECK := eqcheck
SIM := poppy

SYNTH_EFFORT ?= high
EQCHECK_WALL_S ?= 3600

# LAYOUT
# An OpenROAD Tcl script, run to its end.
PNR_RUN := $(PNR) -exit

# scan_en is held by case analysis in the functional SDC, and the router's
# repair leaves such ports unbuffered unless told.
REPAIR_DESIGN_ARGS := -case_ports

# The tree builder spends skew on timing unless bounded.
CTS_ARGS := -max_skew 30

# Steps that only the router has, sourced by the partition's layout scripts:
# evening out the tree after the macros join it, repair on extracted wires,
# and a count of the router's markers after fill.
PART_PNR_HOOK_FILES := tools/part_cts.tcl tools/part_layers.tcl tools/part_route.tcl tools/part_check.tcl
PART_PNR_HOOKS := PART_CTS_HOOK=tools/part_cts.tcl PART_LAYERS_HOOK=tools/part_layers.tcl \
  PART_ROUTE_HOOK=tools/part_route.tcl PART_CHECK_HOOK=tools/part_check.tcl

# SYNTHESIS
# $(call synthesize,TOP,OUT,FILE_LIST,SDC,MACRO_LIBS,THREADS,MACRO_LEFS,BLACKBOXES)
# Macro libraries are read after the cells, whose library sets the units.
define synthesize
	@mkdir -p $(2)
	@SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILE_LIST=$(3) SYNTH_SDC=$(4) \
	SYNTH_MACRO_LIBS='$(5)' SYNTH_THREADS=$(6) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_DONT_USE='$(DONT_USE)' SYNTH_BLACKBOXES='$(8)' \
	TECH_LEF=$(TECH_LEF) SC_LEFS='$(SC_LEFS)' MACRO_LEFS='$(or $(7),$(MACRO_LEFS))' \
	SET_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	$(SYNTH) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(2)/synth.log
endef

# EQUIVALENCE
# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real build folder with its inputs in in/.
# $(call equivalence,TOP,OUT,FILE_LIST,NETLIST,STAGES,THREADS)
define equivalence
	@rm -rf $(2) && mkdir -p $(2)/in
	@echo "equivalence of $(1): reference"
	@$(SYNTH) ref --top $(1) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(2)/in/ref.found \
	  -o $(2)/in/ref.v $$(grep -v '^#' $(3)) > $(2)/ref.log 2>&1 || { tail -30 $(2)/ref.log; exit 1; }
	@python3 scripts/drop_ports.py $(4) --top $(1) --port scan_out -o $(2)/in/net.v
	@cp -r $(5) $(2)/in/stages
	@python3 tools/eqcheck_job.py --top $(1) --reference in/ref.v --netlist in/net.v \
	  --stages in/stages --findings $(2)/in/ref.found --threads $(6) --wall $(EQCHECK_WALL_S) \
	  $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) > $(2)/job.yaml
	@echo "equivalence of $(1): check"
	@cd $$(realpath $(2)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -20 eqcheck.log; exit $$status
endef
