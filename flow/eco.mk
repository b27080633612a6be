ECO := $(BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(ECO)/rtl
ECO_PART := $(ECO)/part
ECO_LAYOUT := $(ECO_PART)/layout
ECO_TOP := $(ECO)/top
ECO_PART_GDS := $(ECO_PART)/dfu_part.gds
ECO_PART_LEF := $(ECO_PART)/dfu_part.lef
ECO_PART_SPEF := $(ECO_PART)/dfu_part.spef
ECO_TOP_GDS := $(ECO_TOP)/dfu_top.gds

.PHONY: eco-rtl eco-part-synth eco-part eco-part-gds eco-part-views eco-part-equiv eco-part-signoff \
  eco-top-gds eco-top-views eco-top-signoff eco-checks eco-picture eco-assertion-fails

# PATCHED RTL
# The released RTL stays as it is; the ECO's change is applied to a copy.
eco-rtl: $(ECO_RTL)/patched

$(ECO)/rtl.sha: FORCE
	$(call write_stamp,$(sort $(shell find rtl -type f)) $(ECO_PATCHES))

$(ECO_RTL)/patched: $(ECO)/rtl.sha
	@rm -rf $(ECO_RTL) && mkdir -p $(ECO)
	@cp -r rtl $(ECO_RTL)
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO) < $$patch || { echo "$$patch does not apply"; exit 1; }; done
	@printf '%s\n' $(ECO_PATCHES) > $@
	@echo "RTL patched in $(ECO_RTL): $(ECO_PATCHES)"

ECO_COMMON_RTL := $(patsubst rtl/%,$(ECO_RTL)/%,$(COMMON_RTL))
ECO_PART_RTL := $(patsubst rtl/%,$(ECO_RTL)/%,$(PART_RTL))

# SYNTHESIS
# The patched RTL synthesized alone, which sign-off compares with the ECO's
# netlist.
ECO_PART_SYNTH := $(ECO_PART)/synth
ECO_PART_NETLIST := $(ECO_PART_SYNTH)/dfu_part.v

eco-part-synth: $(ECO_PART_NETLIST)

$(ECO_PART_SYNTH)/files.f: $(ECO_RTL)/patched
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(ECO_COMMON_RTL) $(ECO_PART_RTL)) > $@

$(ECO_PART_SYNTH)/inputs.sha: $(ECO_PART_SYNTH)/files.f FORCE
	$(call write_stamp,$(ECO_PART_SYNTH)/files.f $(ECO_COMMON_RTL) $(ECO_PART_RTL) $(PART_SDC_FILES) tools/synth.tcl \
	  tools/tools.mk $(SLOW_LIBS) $(MACRO_LIBS),'$(DONT_USE)' $(SYNTH_EFFORT))

$(ECO_PART_NETLIST): $(ECO_PART_SYNTH)/inputs.sha
	@echo "synthesis of the patched dfu_part"
	$(call synthesize,dfu_part,$(ECO_PART_SYNTH),$(ECO_PART_SYNTH)/files.f,$(PART_FUNC_SDC),$(MACRO_LIBS),$(PART_SYNTH_THREADS))

# LAYOUT
# The clock gates go into the routed release database with every other cell
# held; only the nets that they touch are routed again.
eco-part: $(ECO_LAYOUT)/eco.def

$(ECO_LAYOUT)/inputs.sha: $(PART_ROUTE)/route.def FORCE
	$(call write_stamp,$(PART_ROUTE)/route.def $(PART_ROUTE)/route.odb $(PART_FLOW_SDC) flow/part/settings.tcl \
	  flow/part/corners.tcl flow/part/eco_settings.tcl flow/part/eco_gates.tcl tools/tools.mk $(PART_PNR_HOOK_FILES),'$(PLACE_DONT_USE)')

$(ECO_LAYOUT)/eco.def: $(ECO_LAYOUT)/inputs.sha
	@echo "clock gate ECO of dfu_part"
	@$(PART_PNR_ENV) PART_OUT=$(@D) PART_ROUTED_DB=$(PART_ROUTE)/route.odb PART_SDC=$(PART_FLOW_SDC) \
	  PLACE_DONT_USE='$(PLACE_DONT_USE)' \
	  $(PNR_RUN) flow/part/eco_gates.tcl > $(@D)/eco.log 2>&1 || { tail -30 $(@D)/eco.log; exit 1; }
	@grep -aE '^(removed|corner)' $(@D)/eco.log
	@grep -c 'violation type' $(@D)/final_drc.rpt | xargs echo "router markers:"

$(ECO_LAYOUT)/eco.v $(ECO_LAYOUT)/eco.odb: $(ECO_LAYOUT)/eco.def

# GDS
eco-part-gds: $(ECO_PART_GDS)

$(ECO_PART)/gds.sha: $(ECO_LAYOUT)/eco.def FORCE
	$(call write_stamp,$(ECO_LAYOUT)/eco.def $(KLAYOUT_TECH) $(CELL_GDS))

$(ECO_PART_GDS): $(ECO_PART)/gds.sha
	@echo "GDS of the ECO's dfu_part"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(ECO_LAYOUT)/klayout.lyt --reference-dir $(ECO_LAYOUT) \
	  --lef-files $(TECH_LEF) $(SC_LEFS) $(LEF_DIR)/$(WINDOW_MACRO).lef
	@GDS_ALLOW_EMPTY='$(WINDOW_MACRO)' klayout -zz -rd design_name=dfu_part \
	  -rd in_def=$(ECO_LAYOUT)/eco.def -rd in_files='$(CELL_GDS)' -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(ECO_LAYOUT)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_PART)/gds.log 2>&1 || { tail -30 $(ECO_PART)/gds.log; exit 1; }
	@grep -E 'ERROR|WARNING' $(ECO_PART)/gds.log || true

# VIEWS
# As for the release: the abstract from the final database, each timing view
# in a session of its own, one extraction for every corner.
eco-part-views: $(ECO_PART_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(ECO_PART)/dfu_part_$(corner).lib) $(ECO_PART_SPEF)

$(ECO_PART)/abstract.sha: $(ECO_LAYOUT)/eco.def FORCE
	$(call write_stamp,$(ECO_LAYOUT)/eco.def flow/part/abstract.tcl scripts/trim_abstract.py scripts/defparse.py)

$(ECO_PART_LEF): $(ECO_PART)/abstract.sha
	@echo "abstract of the ECO's dfu_part"
	@PLATFORM_DIR=$(PLATFORM_DIR) PART_DB=$(ECO_LAYOUT)/eco.odb PART_ABSTRACT=$(ECO_PART)/abstract.lef \
	  $(PNR_RUN) flow/part/abstract.tcl > $(ECO_PART)/abstract.log 2>&1 || { tail -30 $(ECO_PART)/abstract.log; exit 1; }
	@python3 scripts/trim_abstract.py $(ECO_PART)/abstract.lef --def $(ECO_LAYOUT)/eco.def \
	  $(addprefix --drop-layer ,M6 M7 M8 M9 Pad) -o $@
	@if cmp -s $@ $(PART_LEF); then echo "abstract equal to release 1.0's"; else echo "abstract differs from release 1.0's"; fi

$(ECO_PART)/views_%.sha: $(ECO_LAYOUT)/eco.def FORCE
	$(call write_stamp,$(ECO_LAYOUT)/eco.def $(PART_LAYOUT_SDC_FILES) flow/part/views.tcl $(VIEW_LIBS_$*))

$(ECO_PART)/dfu_part_%.lib: $(ECO_PART)/views_%.sha
	@echo "timing view of the ECO's dfu_part, $* corner"
	@PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(PART_PNR_THREADS) PART_DB=$(ECO_LAYOUT)/eco.odb \
	  PART_SDC=$(PART_FLOW_SDC) CORNER_LIBS='$(VIEW_LIBS_$*)' PART_VIEW=$@ \
	  $(PNR_RUN) flow/part/views.tcl > $(ECO_PART)/views_$*.log 2>&1 || { tail -30 $(ECO_PART)/views_$*.log; exit 1; }

$(ECO_PART)/spef.sha: $(ECO_LAYOUT)/eco.def FORCE
	$(call write_stamp,$(ECO_LAYOUT)/eco.def scripts/flat_parasitics.tcl)

$(ECO_PART_SPEF): $(ECO_PART)/spef.sha
	@echo "parasitics of the ECO's dfu_part"
	@FLAT_THREADS=$(HANDOFF_THREADS) FLAT_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' FLAT_DB=$(ECO_LAYOUT)/eco.odb FLAT_SPEF=$@ \
	  FLAT_KIND=$(ECO_PART)/spef.kind PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) scripts/flat_parasitics.tcl > $(ECO_PART)/spef.log 2>&1 || { tail -30 $(ECO_PART)/spef.log; exit 1; }
	@grep -qx 'routed, extracted' $(ECO_PART)/spef.kind || { echo "ECO dfu_part: $$(cat $(ECO_PART)/spef.kind)"; exit 1; }

# EQUIVALENCE
# The patched RTL against the ECO's routed netlist, with the stages of the
# release's synthesis, whose registers the ECO keeps.
eco-part-equiv: $(ECO_LAYOUT)/eco.v $(ECO_PART_SYNTH)/files.f $(PART_NETLIST)
	$(call equivalence,dfu_part,$(ECO_PART)/equivalence,$(ECO_PART_SYNTH)/files.f,$(ECO_LAYOUT)/eco.v,$(PART_SYNTH)/stages,$(EQUIVALENCE_THREADS))

# PARTITION SIGN-OFF
eco-part-signoff: $(ECO_RTL)/patched $(ECO_PART_NETLIST) $(ECO_PART_GDS) $(ECO_LAYOUT)/eco.def
	signoff run signoff/dfu_part_eco.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/dfu_part_eco

# TOP
# The top's layout is release 1.0's. Its GDS takes in the ECO partition's.
eco-top-gds: $(ECO_TOP_GDS)

ECO_TOP_GDS_LEFS = $(TECH_LEF) $(SC_LEFS) $(LEF_DIR)/$(BANK_MACRO).lef $(abspath $(ECO_PART_LEF))

$(ECO_TOP)/gds.sha: $(TOP)/6_final.def $(ECO_PART_GDS) $(ECO_PART_LEF) FORCE
	$(call write_stamp,$(TOP)/6_final.def $(ECO_PART_GDS) $(ECO_PART_LEF) flow/top/gds.py,'$(ECO_TOP_GDS_LEFS)')

$(ECO_TOP_GDS): $(ECO_TOP)/gds.sha
	@echo "GDS of the top with the ECO's partition"
	@klayout -zz -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(TOP)/6_final.def -rd out=$(ECO_TOP)/dfu_top.new.gds \
	  -rd lefs='$(ECO_TOP_GDS_LEFS)' \
	  -rd gds='$(TOP_CELL_GDS) $(ECO_PART_GDS)' -rd allow_empty='$(BANK_MACRO)' \
	  -r flow/top/gds.py > $(ECO_TOP)/gds.log 2>&1 || { tail -20 $(ECO_TOP)/gds.log; exit 1; }
	@if grep -q 'Macro not found' $(ECO_TOP)/gds.log; then grep 'Macro not found' $(ECO_TOP)/gds.log; exit 1; fi
	@mv $(ECO_TOP)/dfu_top.new.gds $@
	@tail -1 $(ECO_TOP)/gds.log

# The top's views and parasitics with the ECO partition's view of each corner
ECO_TOP_LIB_slow := $(ECO_PART)/dfu_part_slow.lib
ECO_TOP_LIB_typical := $(ECO_PART)/dfu_part_typical.lib
ECO_TOP_LIB_fast := $(ECO_PART)/dfu_part_fast.lib
eco_top_view_libs = $(VIEW_LIBS_$(1)) $(LIB_DIR)/$(BANK_MACRO).lib $(ECO_TOP_LIB_$(1))

eco-top-views: $(foreach corner,$(HANDOFF_CORNERS),$(ECO_TOP)/dfu_top_$(corner).lib $(ECO_TOP)/dfu_top_$(corner).spef)

$(ECO_TOP)/views_%.sha: $(TOP)/6_final.def $(ECO_PART)/dfu_part_%.lib FORCE
	$(call write_stamp,$(TOP)/6_final.odb $(TOP_SDC_FILES) flow/top/views.tcl $(call eco_top_view_libs,$*))

$(ECO_TOP)/dfu_top_%.lib $(ECO_TOP)/dfu_top_%.spef: $(ECO_TOP)/views_%.sha
	@echo "timing view and parasitics of dfu_top with the ECO's partition, $* corner"
	@PLATFORM_DIR=$(PLATFORM_DIR) TOP_THREADS=$(HANDOFF_THREADS) TOP_DB=$(TOP)/6_final.odb TOP_SDC=$(TOP_FUNC_SDC) \
	  TOP_VIEW_LIBS='$(call eco_top_view_libs,$*)' TOP_VIEW=$(ECO_TOP)/dfu_top_$*.lib TOP_SPEF=$(ECO_TOP)/dfu_top_$*.spef \
	  $(PNR_RUN) flow/top/views.tcl > $(ECO_TOP)/views_$*.log 2>&1 || { tail -30 $(ECO_TOP)/views_$*.log; exit 1; }
	@test -s $(ECO_TOP)/dfu_top_$*.lib && test -s $(ECO_TOP)/dfu_top_$*.spef || { echo "no view or SPEF written"; exit 1; }
	@grep -E '^worst slack' $(ECO_TOP)/views_$*.log

# The top's sign-off reads the ECO partition's own run for its power and
# levels, so that run comes first.
eco-top-signoff: $(ECO_RTL)/patched $(ECO_TOP_GDS) $(TOP)/final_overlap.txt \
    $(foreach corner,slow typical fast,$(ECO_PART)/dfu_part_$(corner).lib)
	@test -f $(BUILD)/signoff/dfu_part_eco/report.json || { echo "the ECO partition's sign-off run is missing"; exit 1; }
	signoff run signoff/dfu_top_eco.toml -j 6 --out $(BUILD)/signoff/dfu_top_eco

# PROJECT CHECKS ON THE ECO
# Flat timing, port budgets, skew, SLVT share and utilization on both ECO
# sign-off runs; scan shift and the four-state reset check on the ECO's
# netlists.
ECO_CHECK_VARS = FLAT=$(ECO)/flat FLAT_TOP_RUN=$(BUILD)/signoff/dfu_top_eco FLAT_PART_RUN=$(BUILD)/signoff/dfu_part_eco \
  SIM_BUILD=$(ECO)/sim SCAN_PART_LAYOUT=$(ECO_LAYOUT)/eco.def SCAN_PART_NETLIST=$(ECO_LAYOUT)/eco.v

eco_check = $(MAKE) --no-print-directory $(ECO_CHECK_VARS) $(1)

# PICTURE
# The partition after the ECO, its new cells marked
eco-picture: runs/eco_part.png

runs/eco_part.png: $(ECO_LAYOUT)/eco.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< --lef $(LEF_DIR)/$(WINDOW_MACRO).lef $(addprefix --lef ,$(SC_LEFS)) \
	  --mark '*.u_read_gate.*' --mark '*.u_write_gate.*' --mark '*.u_gate_tie' -o $@
