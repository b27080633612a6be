ECO := $(BUILD)/eco
# Release 1.1's RTL: the shift-mode checks, the clock gates and the zero
# frame size mend. Release 1.2 takes the first two alone (flow/g1200.mk).
ECO_UNMENDED_PATCHES := eco/shift_checks.patch eco/window_clock_gates.patch
ECO_PATCHES ?= $(ECO_UNMENDED_PATCHES) eco/zero_size.patch
ECO_RTL := $(ECO)/rtl
ECO_PART := $(ECO)/part
ECO_LAYOUT := $(ECO_PART)/layout
# The final partition: the zero frame size mend on the clock gate ECO
ECO_FINAL := $(ECO_PART)/zero
ECO_FINAL_DEF := $(ECO_FINAL)/zero.def
ECO_FINAL_ODB := $(ECO_FINAL)/zero.odb
ECO_FINAL_V := $(ECO_FINAL)/zero.v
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
	$(call write_stamp,$(sort $(shell find rtl models -type f)) $(ECO_PATCHES))

# The macro models go along, for the checks that take the copy as their root.
$(ECO_RTL)/patched: $(ECO)/rtl.sha
	@rm -rf $(ECO_RTL) $(ECO)/tb $(ECO)/models && mkdir -p $(ECO)
	@cp -r rtl $(ECO_RTL)
	@cp -r models $(ECO)/models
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
	@test -f $(@D)/final_drc.rpt && { grep -c 'violation type' $(@D)/final_drc.rpt || true; } | xargs echo "router markers:"

$(ECO_LAYOUT)/eco.v $(ECO_LAYOUT)/eco.odb: $(ECO_LAYOUT)/eco.def

# The zero frame size mend goes into the clock gate ECO's routed database in
# the same way: a few gates between the settings registers and the record
# order, every other cell held (flow/part/eco_zero_settings.tcl).
.PHONY: eco-part-zero
eco-part-zero: $(ECO_FINAL_DEF)

$(ECO_FINAL)/inputs.sha: $(ECO_LAYOUT)/eco.def FORCE
	$(call write_stamp,$(ECO_LAYOUT)/eco.def $(ECO_LAYOUT)/eco.odb $(PART_FLOW_SDC) flow/part/settings.tcl \
	  flow/part/corners.tcl flow/part/eco_zero_settings.tcl flow/part/eco_zero.tcl tools/tools.mk $(PART_PNR_HOOK_FILES),'$(PLACE_DONT_USE)')

$(ECO_FINAL_DEF): $(ECO_FINAL)/inputs.sha
	@echo "zero frame size ECO of dfu_part"
	@$(PART_PNR_ENV) PART_OUT=$(@D) PART_ROUTED_DB=$(ECO_LAYOUT)/eco.odb PART_SDC=$(PART_FLOW_SDC) \
	  PLACE_DONT_USE='$(PLACE_DONT_USE)' \
	  $(PNR_RUN) flow/part/eco_zero.tcl > $(@D)/zero.log 2>&1 || { tail -30 $(@D)/zero.log; exit 1; }
	@grep -aE '^(added|corner|worst|tns|wns)' $(@D)/zero.log
	@test -f $(@D)/final_drc.rpt && { grep -c 'violation type' $(@D)/final_drc.rpt || true; } | xargs echo "router markers:"

$(ECO_FINAL_V) $(ECO_FINAL_ODB): $(ECO_FINAL_DEF)

# GDS
eco-part-gds: $(ECO_PART_GDS)

$(ECO_PART)/gds.sha: $(ECO_FINAL_DEF) FORCE
	$(call write_stamp,$(ECO_FINAL_DEF) $(KLAYOUT_TECH) $(CELL_GDS))

$(ECO_PART_GDS): $(ECO_PART)/gds.sha
	@echo "GDS of the ECO's dfu_part"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(ECO_FINAL)/klayout.lyt --reference-dir $(ECO_FINAL) \
	  --lef-files $(TECH_LEF) $(SC_LEFS) $(LEF_DIR)/$(WINDOW_MACRO).lef
	@GDS_ALLOW_EMPTY='$(WINDOW_MACRO)' klayout -zz -rd design_name=dfu_part \
	  -rd in_def=$(ECO_FINAL_DEF) -rd in_files='$(CELL_GDS)' -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(ECO_FINAL)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_PART)/gds.log 2>&1 || { tail -30 $(ECO_PART)/gds.log; exit 1; }
	@grep -E 'ERROR|WARNING' $(ECO_PART)/gds.log || true

# VIEWS
# As for the release: the abstract from the final database, each timing view
# in a session of its own, one extraction for every corner.
eco-part-views: $(ECO_PART_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(ECO_PART)/dfu_part_$(corner).lib) $(ECO_PART_SPEF)

$(ECO_PART)/abstract.sha: $(ECO_FINAL_DEF) FORCE
	$(call write_stamp,$(ECO_FINAL_DEF) flow/part/abstract.tcl scripts/trim_abstract.py scripts/defparse.py)

$(ECO_PART_LEF): $(ECO_PART)/abstract.sha
	@echo "abstract of the ECO's dfu_part"
	@PLATFORM_DIR=$(PLATFORM_DIR) PART_DB=$(ECO_FINAL_ODB) PART_ABSTRACT=$(ECO_PART)/abstract.lef \
	  $(PNR_RUN) flow/part/abstract.tcl > $(ECO_PART)/abstract.log 2>&1 || { tail -30 $(ECO_PART)/abstract.log; exit 1; }
	@python3 scripts/trim_abstract.py $(ECO_PART)/abstract.lef --def $(ECO_FINAL_DEF) \
	  $(addprefix --drop-layer ,M6 M7 M8 M9 Pad) -o $@
	@if cmp -s $@ $(PART_LEF); then echo "abstract equal to release 1.0's"; else echo "abstract differs from release 1.0's"; fi

$(ECO_PART)/views_%.sha: $(ECO_FINAL_DEF) FORCE
	$(call write_stamp,$(ECO_FINAL_DEF) $(PART_LAYOUT_SDC_FILES) flow/part/views.tcl $(VIEW_LIBS_$*))

$(ECO_PART)/dfu_part_%.lib: $(ECO_PART)/views_%.sha
	@echo "timing view of the ECO's dfu_part, $* corner"
	@PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(PART_PNR_THREADS) PART_DB=$(ECO_FINAL_ODB) \
	  PART_SDC=$(PART_FLOW_SDC) CORNER_LIBS='$(VIEW_LIBS_$*)' PART_VIEW=$@ \
	  $(PNR_RUN) flow/part/views.tcl > $(ECO_PART)/views_$*.log 2>&1 || { tail -30 $(ECO_PART)/views_$*.log; exit 1; }

$(ECO_PART)/spef.sha: $(ECO_FINAL_DEF) FORCE
	$(call write_stamp,$(ECO_FINAL_DEF) scripts/flat_parasitics.tcl)

$(ECO_PART_SPEF): $(ECO_PART)/spef.sha
	@echo "parasitics of the ECO's dfu_part"
	@FLAT_THREADS=$(HANDOFF_THREADS) FLAT_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' FLAT_DB=$(ECO_FINAL_ODB) FLAT_SPEF=$@ \
	  FLAT_KIND=$(ECO_PART)/spef.kind PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) scripts/flat_parasitics.tcl > $(ECO_PART)/spef.log 2>&1 || { tail -30 $(ECO_PART)/spef.log; exit 1; }
	@grep -qx 'routed, extracted' $(ECO_PART)/spef.kind || { echo "ECO dfu_part: $$(cat $(ECO_PART)/spef.kind)"; exit 1; }

# EQUIVALENCE
# The patched RTL against the ECO's routed netlist, with the stages of the
# release's synthesis, whose registers the ECO keeps.
eco-part-equiv: $(ECO_FINAL_V) $(ECO_PART_SYNTH)/files.f $(PART_NETLIST)
	$(call equivalence,dfu_part,$(ECO_PART)/equivalence,$(ECO_PART_SYNTH)/files.f,$(ECO_FINAL_V),$(PART_SYNTH)/stages,$(EQUIVALENCE_THREADS))

# PARTITION SIGN-OFF
eco-part-signoff: $(ECO_RTL)/patched $(ECO_PART_NETLIST) $(ECO_PART_GDS) $(ECO_FINAL_DEF)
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
  SIM_BUILD=$(ECO)/sim SCAN_PART_LAYOUT=$(ECO_FINAL_DEF) SCAN_PART_NETLIST=$(ECO_FINAL_V) \
  MARKER_REPORT=$(ECO_FINAL)/final_drc.rpt MARKER_GDS=$(ECO_PART_GDS)

eco_check = $(MAKE) --no-print-directory $(ECO_CHECK_VARS) $(1)

# PICTURE
# The partition after the ECO, its new cells marked
eco-picture: runs/eco_part.png

runs/eco_part.png: $(ECO_LAYOUT)/eco.def $(PART_ROUTE)/route.def scripts/eco_picture.py scripts/defparse.py
	$(PYTHON_EXE) scripts/eco_picture.py $< --start $(PART_ROUTE)/route.def \
	  --lef $(LEF_DIR)/$(WINDOW_MACRO).lef $(addprefix --lef ,$(SC_LEFS)) -o $@

# The partition after the zero frame size mend: its gates (yellow) and the
# repair's buffers (cyan) against the clock gate ECO
.PHONY: eco-zero-picture
eco-zero-picture: runs/eco_zero_part.png

runs/eco_zero_part.png: $(ECO_FINAL_DEF) $(ECO_LAYOUT)/eco.def scripts/eco_picture.py scripts/defparse.py
	$(PYTHON_EXE) scripts/eco_picture.py $< --start $(ECO_LAYOUT)/eco.def --gates eco_zero_ \
	  --lef $(LEF_DIR)/$(WINDOW_MACRO).lef $(addprefix --lef ,$(SC_LEFS)) -o $@

# HAND-OFF
# Release 1.1: the ECO partition and the top with it, as for release 1.0, in
# build/handoff.
.PHONY: handoff signoff
ECO_HANDOFF := $(BUILD)/handoff
ECO_PART_HANDOFF_LIBS := $(SLOW_LIBS) $(LIB_DIR)/$(WINDOW_MACRO).lib
ECO_TOP_HANDOFF_LIBS := $(SLOW_LIBS) $(LIB_DIR)/$(BANK_MACRO).lib $(ECO_PART)/dfu_part_slow.lib
ECO_PART_HANDOFF_SDC := $(ECO_PART)/sdc/dfu_part_func.sdc $(ECO_PART)/sdc/dfu_part_shift.sdc
ECO_TOP_HANDOFF_SDC := $(ECO_TOP)/sdc/dfu_top_func.sdc $(ECO_TOP)/sdc/dfu_top_shift.sdc

$(ECO_PART)/sdc/dfu_part_%.sha: $(ECO_FINAL_DEF) $(ECO_PART_SPEF) FORCE
	$(call write_stamp,$(ECO_FINAL_ODB) $(ECO_FINAL_V) $(ECO_PART_SPEF) $(PART_SDC_FILES) \
	  $(ECO_PART_HANDOFF_LIBS) flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl)

$(ECO_PART)/sdc/dfu_part_%.sdc: $(ECO_PART)/sdc/dfu_part_%.sha
	@echo "stand-alone SDC of the ECO's dfu_part, $* mode"
	@HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_LIBS='$(ECO_PART_HANDOFF_LIBS)' HANDOFF_DB=$(ECO_FINAL_ODB) \
	  HANDOFF_SPEF=$(ECO_PART_SPEF) HANDOFF_SDC=constraints/dfu_part_$*.sdc HANDOFF_OUT=$@ \
	  $(PNR_RUN) flow/handoff_sdc.tcl > $(@D)/dfu_part_$*.log 2>&1 || { tail -30 $(@D)/dfu_part_$*.log; exit 1; }
	@HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_LIBS='$(ECO_PART_HANDOFF_LIBS)' HANDOFF_NETLIST=$(ECO_FINAL_V) \
	  HANDOFF_TOP=dfu_part HANDOFF_SPEF=$(ECO_PART_SPEF) HANDOFF_SDC=$@ HANDOFF_PROJECT_SDC=constraints/dfu_part_$*.sdc \
	  HANDOFF_REPORT=$(@D)/dfu_part_$*.check \
	  $(PNR_RUN) flow/handoff_sdc_check.tcl > $(@D)/dfu_part_$*_check.log 2>&1 || { tail -5 $(@D)/dfu_part_$*_check.log; exit 1; }
	@cat $(@D)/dfu_part_$*.check

$(ECO_TOP)/sdc/dfu_top_%.sha: $(TOP)/6_final.def $(ECO_TOP)/dfu_top_slow.spef FORCE
	$(call write_stamp,$(TOP)/6_final.odb $(TOP)/6_final.v $(ECO_TOP)/dfu_top_slow.spef $(TOP_SDC_FILES) \
	  $(ECO_TOP_HANDOFF_LIBS) flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl)

$(ECO_TOP)/sdc/dfu_top_%.sdc: $(ECO_TOP)/sdc/dfu_top_%.sha
	@echo "stand-alone SDC of dfu_top with the ECO's partition, $* mode"
	@HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_LIBS='$(ECO_TOP_HANDOFF_LIBS)' HANDOFF_DB=$(TOP)/6_final.odb \
	  HANDOFF_SPEF=$(ECO_TOP)/dfu_top_slow.spef HANDOFF_SDC=constraints/dfu_top_$*.sdc HANDOFF_OUT=$@ \
	  $(PNR_RUN) flow/handoff_sdc.tcl > $(@D)/dfu_top_$*.log 2>&1 || { tail -30 $(@D)/dfu_top_$*.log; exit 1; }
	@HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_LIBS='$(ECO_TOP_HANDOFF_LIBS)' HANDOFF_NETLIST=$(TOP)/6_final.v \
	  HANDOFF_TOP=dfu_top HANDOFF_SPEF=$(ECO_TOP)/dfu_top_slow.spef HANDOFF_SDC=$@ HANDOFF_PROJECT_SDC=constraints/dfu_top_$*.sdc \
	  HANDOFF_REPORT=$(@D)/dfu_top_$*.check \
	  $(PNR_RUN) flow/handoff_sdc_check.tcl > $(@D)/dfu_top_$*_check.log 2>&1 || { tail -5 $(@D)/dfu_top_$*_check.log; exit 1; }
	@cat $(@D)/dfu_top_$*.check

ECO_PART_HANDOFF_INPUTS := $(ECO_PART_GDS) $(ECO_PART_LEF) $(ECO_FINAL_V) $(ECO_PART_SPEF) \
  $(foreach corner,$(HANDOFF_CORNERS),$(ECO_PART)/dfu_part_$(corner).lib) $(ECO_PART_HANDOFF_SDC)
ECO_TOP_HANDOFF_INPUTS := $(ECO_TOP_GDS) $(TOP_LEF) $(TOP)/6_final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(ECO_TOP)/dfu_top_$(corner).lib $(ECO_TOP)/dfu_top_$(corner).spef) $(ECO_TOP_HANDOFF_SDC)

handoff: $(ECO_HANDOFF)/dfu_part/SHA256SUMS $(ECO_HANDOFF)/dfu_top/SHA256SUMS

$(ECO_HANDOFF)/dfu_part.sha: $(ECO_PART_HANDOFF_INPUTS) FORCE
	$(call write_stamp,$(ECO_PART_HANDOFF_INPUTS))

$(ECO_HANDOFF)/dfu_part/SHA256SUMS: $(ECO_HANDOFF)/dfu_part.sha
	@echo "hand-off of the ECO's dfu_part"
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp $(ECO_PART_GDS) $(ECO_PART_LEF) $(@D)/
	@cp $(ECO_FINAL_V) $(@D)/dfu_part.v
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(ECO_PART)/dfu_part_$$corner.lib $(@D)/; cp $(ECO_PART_SPEF) $(@D)/dfu_part_$$corner.spef; done
	@cp $(ECO_PART_HANDOFF_SDC) $(@D)/
	@cd $(@D) && sha256sum $$(ls | grep -vx SHA256SUMS) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@ls $(@D) | tr '\n' ' ' | fold -s -w 100; echo

$(ECO_HANDOFF)/dfu_top.sha: $(ECO_TOP_HANDOFF_INPUTS) FORCE
	$(call write_stamp,$(ECO_TOP_HANDOFF_INPUTS))

$(ECO_HANDOFF)/dfu_top/SHA256SUMS: $(ECO_HANDOFF)/dfu_top.sha
	@echo "hand-off of dfu_top with the ECO's partition"
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp $(ECO_TOP_GDS) $(@D)/dfu_top.gds
	@cp $(TOP)/6_final.v $(@D)/dfu_top.v
	@cp $(TOP_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(ECO_TOP)/dfu_top_$(corner).lib $(ECO_TOP)/dfu_top_$(corner).spef) $(@D)/
	@cp $(ECO_TOP_HANDOFF_SDC) $(@D)/
	@cd $(@D) && sha256sum $$(ls | grep -vx SHA256SUMS) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@ls $(@D) | tr '\n' ' ' | fold -s -w 100; echo

# SIGN-OFF
# Release 1.0's databases from the checkout (its own sign-off runs are
# make signoff-1.0), the ECO on them, the whole sign-off runs of both ECO
# configurations, and the project's own checks on
# the ECO layouts, each run even when an earlier one failed.
signoff:
	+@scripts/run_checks.sh \
	  $(call signoff_step,part-build-1.0,part-gds part-views) \
	  $(call signoff_step,top-build-1.0,top-gds $(TOP)/final_overlap.txt) \
	  $(call signoff_step,eco-gate-assertion-fails,eco-gate-assertion-fails) \
	  $(call signoff_step,eco-modes,eco-modes) \
	  $(call signoff_step,eco-modes-fails,eco-modes-fails) \
	  $(call signoff_step,eco-part-equiv,eco-part-equiv) \
	  $(call signoff_step,eco-zero-equiv-fails,eco-zero-equiv-fails) \
	  $(call signoff_step,eco-part-signoff,eco-part-signoff) \
	  $(call signoff_step,eco-top-signoff,eco-top-signoff) \
	  $(call signoff_step,flat-timing,$(ECO_CHECK_VARS) flat-timing) \
	  $(call signoff_step,check-port-budgets,$(ECO_CHECK_VARS) check-port-budgets) \
	  $(call signoff_step,check-port-budgets-fails,$(ECO_CHECK_VARS) check-port-budgets-fails) \
	  $(call signoff_step,check-skew,$(ECO_CHECK_VARS) check-skew) \
	  $(call signoff_step,check-skew-fails,$(ECO_CHECK_VARS) check-skew-fails) \
	  $(call signoff_step,check-slvt,$(ECO_CHECK_VARS) check-slvt) \
	  $(call signoff_step,check-slvt-fails,$(ECO_CHECK_VARS) check-slvt-fails) \
	  $(call signoff_step,check-utilization,$(ECO_CHECK_VARS) check-utilization) \
	  $(call signoff_step,check-utilization-fails,$(ECO_CHECK_VARS) check-utilization-fails) \
	  $(call signoff_step,check-marker-shapes,$(ECO_CHECK_VARS) check-marker-shapes) \
	  $(call signoff_step,check-marker-shapes-fails,$(ECO_CHECK_VARS) check-marker-shapes-fails) \
	  $(call signoff_step,check-floorplan,check-floorplan) \
	  $(call signoff_step,check-top,check-top) \
	  $(call signoff_step,check-sources,check-sources) \
	  $(call signoff_step,check-sources-fails,check-sources-fails) \
	  $(call signoff_step,reset-check,$(ECO_CHECK_VARS) RESET_RTL_ROOT=$(abspath $(ECO)) reset-check) \
	  $(call signoff_step,reset-check-fails,reset-check-fails) \
	  $(call signoff_step,reset-check-netlist,$(ECO_CHECK_VARS) reset-check-netlist) \
	  $(call signoff_step,scan-shift-part,$(ECO_CHECK_VARS) scan-shift-part) \
	  $(call signoff_step,scan-shift-part-fails,$(ECO_CHECK_VARS) scan-shift-part-fails) \
	  $(call signoff_step,scan-shift-top,$(ECO_CHECK_VARS) scan-shift-top) \
	  $(call signoff_step,scan-shift-top-fails,$(ECO_CHECK_VARS) scan-shift-top-fails) \
	  $(call signoff_step,handoff,handoff)
