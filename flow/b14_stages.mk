# RELEASE 1.4: STAGES ON THE BASE'S TOP
# Run within the base's own variables (make b14-<stage> calls them), so that
# $(TOP) is the base's top and $(B14_DIR) the release's folder.
# Only when make b14-<stage> asks, within the base's variables, so that no
# other build takes them up.
ifeq ($(B14_STAGES),1)
B14_DIR ?= $(BUILD)/b14
B14_CHANGES ?= eco/backpressure_flag.eco

.PHONY: b14-inner-estimate
# EXPECTED SLACK
# The change applied in memory to the base's final top, timed on placement
# estimates: the figures that the plan gives before routing.
b14-inner-estimate: $(B14_CHANGES) flow/eco_changes.tcl flow/top/eco_estimate.tcl
	@mkdir -p $(B14_DIR)/top/estimate
	$(TOP_PNR_ENV) TOP_SDC=$(TOP_FUNC_SDC) ECO_BASE_DB=$(TOP)/6_final.odb ECO_CHANGES=$(B14_CHANGES) \
	  ECO_OUT=$(B14_DIR)/top/estimate \
	  $(PNR_RUN) flow/top/eco_estimate.tcl > $(B14_DIR)/top/estimate/estimate.log 2>&1 \
	  || { tail -30 $(B14_DIR)/top/estimate/estimate.log; exit 1; }
	@grep -a '^eco:' $(B14_DIR)/top/estimate/estimate.log

# THE METAL CHANGE
# On the base's final top ($(TOP) here): the change list applied to the
# base's DEF, the changed nets routed in a scratch session where every other
# net is special wire, their wiring spliced into the patched DEF, and the
# result read into the release's own database, extracted and timed. Nothing
# is written into the base's folder.
B14_LAYOUT := $(B14_DIR)/layout
B14_ECO_LAYERS ?= M2-M3
B14_CUT_LAYERS ?= M1,M2,M3
B14_DESIGN_LAYERS ?= M2-M7
B14_ECO_THREADS ?= 4
B14_PNR_ENV = $(TOP_PNR_ENV) TOP_SDC=$(TOP_FUNC_SDC) ECO_OUT=$(B14_LAYOUT) ECO_NETS=$(B14_LAYOUT)/nets.txt

.PHONY: b14-inner-layout b14-inner-gds
b14-inner-layout: $(B14_LAYOUT)/final.log
b14-inner-gds: $(B14_LAYOUT)/6_final.gds

$(B14_LAYOUT)/prepare.sha: $(TOP)/6_final.def FORCE
	$(call write_stamp,$(TOP)/6_final.def $(B14_CHANGES) scripts/eco_def.py $(TECH_LEF) $(SC_LEFS),$(B14_CUT_LAYERS))

$(B14_LAYOUT)/nets.txt: $(B14_LAYOUT)/prepare.sha
	python3 scripts/eco_def.py prepare $(TOP)/6_final.def --changes $(B14_CHANGES) --lef $(TECH_LEF) \
	  $(addprefix --cell-lef ,$(SC_LEFS)) --cut-layers $(B14_CUT_LAYERS) -o $(B14_LAYOUT)/patched.def --scratch $(B14_LAYOUT)/scratch.def --nets $@.new
	@mv $@.new $@

$(B14_LAYOUT)/route.sha: $(B14_LAYOUT)/nets.txt FORCE
	$(call write_stamp,$(B14_LAYOUT)/nets.txt $(B14_LAYOUT)/scratch.def flow/top/eco_route.tcl $(ECO_ROUTE_HOOK) $(TOP_PART_LEF),$(B14_ECO_LAYERS) $(B14_DESIGN_LAYERS) $(B14_ECO_THREADS))

$(B14_LAYOUT)/routed.def: $(B14_LAYOUT)/route.sha
	cd $(B14_LAYOUT) && PLATFORM_DIR=$(PLATFORM_DIR) ECO_THREADS=$(B14_ECO_THREADS) PART_LEF=$(abspath $(TOP_PART_LEF)) \
	  ECO_SCRATCH=scratch.def ECO_NETS=nets.txt ECO_OUT=. ECO_LAYERS=$(B14_ECO_LAYERS) ECO_DESIGN_LAYERS=$(B14_DESIGN_LAYERS) \
	  ECO_ROUTE_HOOK=$(if $(ECO_ROUTE_HOOK),$(abspath $(ECO_ROUTE_HOOK))) \
	  $(PNR_RUN) $(abspath flow/top/eco_route.tcl) > route.log 2>&1 || { tail -30 route.log; exit 1; }
	@grep -a '^eco:' $(B14_LAYOUT)/route.log
	@test ! -s $(B14_LAYOUT)/route_drc.rpt || { echo "the router left markers: $(B14_LAYOUT)/route_drc.rpt"; exit 1; }

$(B14_LAYOUT)/6_final.def: $(B14_LAYOUT)/routed.def scripts/eco_def.py
	python3 scripts/eco_def.py splice $(B14_LAYOUT)/patched.def $(B14_LAYOUT)/routed.def --nets $(B14_LAYOUT)/nets.txt -o $@.new
	@mv $@.new $@

$(B14_LAYOUT)/6_final.odb: $(B14_LAYOUT)/6_final.def flow/top/eco_db.tcl $(ECO_CHECK_HOOK)
	$(B14_PNR_ENV) ECO_DEF=$(B14_LAYOUT)/6_final.def ECO_CHECK_HOOK=$(ECO_CHECK_HOOK) $(PNR_RUN) flow/top/eco_db.tcl > $(B14_LAYOUT)/db.log 2>&1 \
	  || { tail -30 $(B14_LAYOUT)/db.log; exit 1; }
	@grep -a '^eco:' $(B14_LAYOUT)/db.log

$(B14_LAYOUT)/6_final.v: $(B14_LAYOUT)/6_final.odb

$(B14_LAYOUT)/final.log: $(B14_LAYOUT)/6_final.odb flow/top/eco_final.tcl
	$(B14_PNR_ENV) $(PNR_RUN) flow/top/eco_final.tcl > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	@mv $@.new $@
	@grep -aE '^(worst slack|tns|corner|cells|main domain|eco path)' $@

$(B14_LAYOUT)/6_final.gds: $(B14_LAYOUT)/6_final.def $(TOP_PART_GDS) flow/top/gds.py
	klayout -zz -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(B14_LAYOUT)/6_final.def -rd out=$(B14_LAYOUT)/6_final.new.gds \
	  -rd lefs='$(TOP_GDS_LEFS)' \
	  -rd gds='$(TOP_CELL_GDS) $(TOP_PART_GDS)' -rd allow_empty='$(TOP_GDS_EMPTY)' \
	  -r flow/top/gds.py > $(B14_LAYOUT)/gds.log 2>&1 || { tail -20 $(B14_LAYOUT)/gds.log; exit 1; }
	@if grep -q 'Macro not found' $(B14_LAYOUT)/gds.log; then grep 'Macro not found' $(B14_LAYOUT)/gds.log; exit 1; fi
	@mv $(B14_LAYOUT)/6_final.new.gds $@
	@tail -1 $(B14_LAYOUT)/gds.log
endif
