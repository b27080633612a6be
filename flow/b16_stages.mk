# RELEASE 1.6: STAGES ON RELEASE 1.5'S TOP
# Run within release 1.5's own variables (make b16-top-layout calls them),
# so that $(TOP) is release 1.5's top; the changed partition's abstract,
# views and GDS come in by name. Release 1.5's top is read, never a target
# here, so that nothing in its folder is made again.
ifeq ($(B16_STAGES),1)
B16_TOP := $(B16_DIR)/top_eco
B16_TOP_CHANGES ?= eco/revision_3.eco
B16_TOP_ECO_LAYERS ?= M2-M3
B16_TOP_CUT_LAYERS ?= M1,M2,M3
B16_TOP_DESIGN_LAYERS ?= M2-M7
B16_TOP_ECO_THREADS := 4
B16_TOP_PNR_ENV = $(TOP_PNR_ENV) PART_LEF=$(B16_PART_VIEWS)/dfu_part.lef \
  TOP_LIBS='$(SLOW_LIBS) $(LIB_DIR)/$(BANK_MACRO).lib $(B16_PART_VIEWS)/dfu_part_slow.lib' \
  TOP_FAST_LIBS='$(FAST_LIBS) $(LIB_DIR)/$(BANK_MACRO).lib $(B16_PART_VIEWS)/dfu_part_fast.lib' \
  TOP_SDC=$(TOP_FUNC_SDC) ECO_OUT=$(B16_TOP) ECO_NETS=$(B16_TOP)/nets.txt

.PHONY: b16-inner-top-layout b16-inner-top-gds
b16-inner-top-layout: $(B16_TOP)/final.log
b16-inner-top-gds: $(B16_TOP)/6_final.gds

$(B16_TOP)/prepare.sha: FORCE
	$(call write_stamp,$(TOP)/6_final.def $(B16_TOP_CHANGES) scripts/eco_def.py $(TECH_LEF) $(SC_LEFS),$(B16_TOP_CUT_LAYERS))

$(B16_TOP)/nets.txt: $(B16_TOP)/prepare.sha
	python3 scripts/eco_def.py prepare $(TOP)/6_final.def --changes $(B16_TOP_CHANGES) --lef $(TECH_LEF) \
	  $(addprefix --cell-lef ,$(SC_LEFS)) --cut-layers $(B16_TOP_CUT_LAYERS) --hold-above \
	  -o $(B16_TOP)/patched.def --scratch $(B16_TOP)/scratch.def --nets $@.new
	@mv $@.new $@

$(B16_TOP)/route.sha: $(B16_TOP)/nets.txt FORCE
	$(call write_stamp,$(B16_TOP)/nets.txt $(B16_TOP)/scratch.def flow/top/eco_route.tcl $(ECO_ROUTE_HOOK) \
	  $(B16_PART_VIEWS)/dfu_part.lef,$(B16_TOP_ECO_LAYERS) $(B16_TOP_DESIGN_LAYERS) $(B16_TOP_ECO_THREADS))

$(B16_TOP)/routed.def: $(B16_TOP)/route.sha
	cd $(B16_TOP) && PLATFORM_DIR=$(PLATFORM_DIR) ECO_THREADS=$(B16_TOP_ECO_THREADS) PART_LEF=$(abspath $(B16_PART_VIEWS)/dfu_part.lef) \
	  ECO_SCRATCH=scratch.def ECO_NETS=nets.txt ECO_OUT=. ECO_LAYERS=$(B16_TOP_ECO_LAYERS) ECO_DESIGN_LAYERS=$(B16_TOP_DESIGN_LAYERS) \
	  ECO_ROUTE_HOOK=$(if $(ECO_ROUTE_HOOK),$(abspath $(ECO_ROUTE_HOOK))) \
	  $(PNR_RUN) $(abspath flow/top/eco_route.tcl) > route.log 2>&1 || { tail -30 route.log; exit 1; }
	@grep -a '^eco:' $(B16_TOP)/route.log
	@test ! -s $(B16_TOP)/route_drc.rpt || { echo "the router left markers: $(B16_TOP)/route_drc.rpt"; exit 1; }

$(B16_TOP)/6_final.def: $(B16_TOP)/routed.def scripts/eco_def.py
	python3 scripts/eco_def.py splice $(B16_TOP)/patched.def $(B16_TOP)/routed.def --nets $(B16_TOP)/nets.txt \
	  --route-layers $(B16_TOP_CUT_LAYERS) -o $@.new
	@mv $@.new $@

$(B16_TOP)/6_final.odb: $(B16_TOP)/6_final.def flow/top/eco_db.tcl $(ECO_CHECK_HOOK)
	$(B16_TOP_PNR_ENV) ECO_DEF=$(B16_TOP)/6_final.def ECO_CHECK_HOOK=$(ECO_CHECK_HOOK) $(PNR_RUN) flow/top/eco_db.tcl \
	  > $(B16_TOP)/db.log 2>&1 || { tail -30 $(B16_TOP)/db.log; exit 1; }
	@grep -a '^eco:' $(B16_TOP)/db.log

$(B16_TOP)/6_final.v: $(B16_TOP)/6_final.odb

$(B16_TOP)/final.log: $(B16_TOP)/6_final.odb flow/top/eco_final.tcl $(B16_PART_VIEWS)/dfu_part_slow.lib $(B16_PART_VIEWS)/dfu_part_fast.lib
	$(B16_TOP_PNR_ENV) $(PNR_RUN) flow/top/eco_final.tcl > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	@mv $@.new $@
	@grep -aE '^(worst slack|tns|corner|cells|main domain|eco path)' $@

$(B16_TOP)/6_final.gds: $(B16_TOP)/6_final.def $(B16_PART_VIEWS)/dfu_part.gds flow/top/gds.py
	klayout -zz -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(B16_TOP)/6_final.def -rd out=$(B16_TOP)/6_final.new.gds \
	  -rd lefs='$(TECH_LEF) $(SC_LEFS) $(LEF_DIR)/$(BANK_MACRO).lef $(abspath $(B16_PART_VIEWS)/dfu_part.lef)' \
	  -rd gds='$(TOP_CELL_GDS) $(B16_PART_VIEWS)/dfu_part.gds' -rd allow_empty='$(BANK_MACRO)' \
	  -r flow/top/gds.py > $(B16_TOP)/gds.log 2>&1 || { tail -20 $(B16_TOP)/gds.log; exit 1; }
	@if grep -q 'Macro not found' $(B16_TOP)/gds.log; then grep 'Macro not found' $(B16_TOP)/gds.log; exit 1; fi
	@mv $(B16_TOP)/6_final.new.gds $@
	@tail -1 $(B16_TOP)/gds.log
endif
