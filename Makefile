SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: FORCE
.SECONDARY:

BUILD := build

# THREADS
# Pinned, so that runs repeat.
PART_SYNTH_THREADS ?= 6
PART_PNR_THREADS ?= 6
EQUIVALENCE_THREADS ?= 6

# KIT
# A Python with KLayout's module, for pictures
PYTHON_EXE ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
corner_libs = $(foreach vt,LVT RVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(strip $(call corner_libs,SS))
TYPICAL_LIBS := $(strip $(call corner_libs,TT))
FAST_LIBS := $(strip $(call corner_libs,FF))

WINDOW_MACRO := fakeregfile_128x64
BANK_MACRO := fakeram_256x64
MACRO_LEFS := $(LEF_DIR)/$(WINDOW_MACRO).lef $(LEF_DIR)/$(BANK_MACRO).lef
MACRO_LIBS := $(LIB_DIR)/$(WINDOW_MACRO).lib $(LIB_DIR)/$(BANK_MACRO).lib

# Cells kept out of synthesis and repair: the smallest drives, which crowd
# the pins; flops without a scan twin (DFFHQx4), falling-edge flops,
# asynchronous resets and latches. Scan flops come in by the swap only.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
PLACE_DONT_USE := $(filter-out SDF*,$(DONT_USE))

# RTL
# The package first; the macro models in models/ are for simulation only.
COMMON_RTL := rtl/common/dfu_pkg.sv $(filter-out rtl/common/dfu_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
PART_RTL ?= $(sort $(wildcard rtl/part/*.sv))

# STAMPS
# A stamp holds the checksums of a step's inputs and its settings. It is
# rewritten only when they change, so that a step is redone when the content
# of its inputs changes, not their dates.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

include tools/tools.mk

# PARTITION
PART := $(BUILD)/part
PART_SYNTH := $(PART)/synth
PART_FLOORPLAN := $(PART)/floorplan
PART_PLACE := $(PART)/place
PART_NETLIST := $(PART_SYNTH)/dfu_part.v
# A constraint set is named by its prefix: the set's _func, _shift, _flow
# and _budgets files. A speed grade has a set of its own.
PART_SDC_SET ?= constraints/dfu_part
PART_FUNC_SDC := $(PART_SDC_SET)_func.sdc
PART_SHIFT_SDC := $(PART_SDC_SET)_shift.sdc
PART_BUDGETS_SDC := $(PART_SDC_SET)_budgets.sdc
PART_SDC_FILES := constraints/common.sdc $(PART_BUDGETS_SDC) $(PART_FUNC_SDC) $(PART_SHIFT_SDC)
# From the clock tree on, the layout reads its own SDC with scan_en free.
PART_FLOW_SDC := $(PART_SDC_SET)_flow.sdc
PART_LAYOUT_SDC_FILES := $(PART_SDC_FILES) $(PART_FLOW_SDC)
# An outline trial from flow/part/trials, by name
PART_TRIAL ?=
PART_FLOORPLAN_TCL := $(addprefix flow/part/,settings.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl scan_swap.tcl) \
  $(if $(PART_TRIAL),flow/part/trials/$(PART_TRIAL).tcl)
# The clock tree script; a grade may have its own.
PART_CTS_TCL ?= flow/part/cts.tcl
# The detailed route script and any file that it sources beside settings.tcl
PART_ROUTE_TCL ?= flow/part/route.tcl
PART_DEF := $(PART_PLACE)/place.def
PART_PLACED_NETLIST := $(PART_PLACE)/place.v
PART_LEF := $(PART)/dfu_part.lef

PART_PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' PNR_THREADS=$(PART_PNR_THREADS) \
  CTS_ARGS='$(CTS_ARGS)' PART_TRIAL='$(PART_TRIAL)' $(PART_PNR_HOOKS)
LEF_ARGS := $(addprefix --lef ,$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS))

.PHONY: part-synth part-floorplan part-place part-cts part-groute part-route part-gds part-early part-equiv part-views part-picture \
  part-route-picture part-signoff part-place-abstract outline-trials \
  check-floorplan check-floorplan-fails

# SYNTHESIS
part-synth: $(PART_NETLIST) $(PART_SYNTH)/cell_counts.txt

$(PART_SYNTH)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(COMMON_RTL) $(PART_RTL)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PART_SYNTH)/inputs.sha: $(PART_SYNTH)/files.f FORCE
	$(call write_stamp,$(PART_SYNTH)/files.f $(COMMON_RTL) $(PART_RTL) $(PART_SDC_FILES) tools/synth.tcl \
	  tools/tools.mk $(SLOW_LIBS) $(MACRO_LIBS),'$(DONT_USE)' $(SYNTH_EFFORT))

$(PART_NETLIST): $(PART_SYNTH)/inputs.sha
	@test -n "$(PART_RTL)" || { echo "rtl/part holds no RTL"; exit 1; }
	@echo "synthesis of dfu_part"
	$(call synthesize,dfu_part,$(PART_SYNTH),$(PART_SYNTH)/files.f,$(PART_FUNC_SDC),$(MACRO_LIBS),$(PART_SYNTH_THREADS))

$(PART_SYNTH)/counts.sha: $(PART_NETLIST) FORCE
	$(call write_stamp,$(PART_NETLIST) scripts/count_cells.py)

# SLVT stays under a quarter of the cells.
$(PART_SYNTH)/cell_counts.txt: $(PART_SYNTH)/counts.sha
	@python3 scripts/count_cells.py $(PART_NETLIST) --top dfu_part $(LEF_ARGS) \
	  --macro $(WINDOW_MACRO) --max-slvt 25 > $@.new
	@mv $@.new $@
	@cat $@

# FLOORPLAN
part-floorplan: $(PART_FLOORPLAN)/floorplan.odb

$(PART_FLOORPLAN)/inputs.sha: $(PART_NETLIST) FORCE
	$(call write_stamp,$(PART_NETLIST) $(PART_FLOORPLAN_TCL) $(PART_SDC_FILES) tools/tools.mk)

$(PART_FLOORPLAN)/floorplan.odb: $(PART_FLOORPLAN)/inputs.sha
	@echo "floorplan of dfu_part"
	@$(PART_PNR_ENV) PART_OUT=$(@D) PART_NETLIST=$(PART_NETLIST) PART_SDC=$(PART_FUNC_SDC) \
	  $(PNR_RUN) flow/part/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -30 $(@D)/floorplan.log; exit 1; }

# PLACEMENT
# Ends with the checks that must hold in both modes: every endpoint
# constrained, every constraint matching, legal macros and every supply pin
# connected; then the floorplan check.
part-place: $(PART_SYNTH)/cell_counts.txt $(PART_DEF) $(PART_PLACE)/cell_counts.txt \
  $(PART_PLACE)/check_func.rpt $(PART_PLACE)/check_shift.rpt $(PART_PLACE)/floorplan_check.txt

$(PART_PLACE)/inputs.sha: $(PART_FLOORPLAN)/floorplan.odb FORCE
	$(call write_stamp,$(PART_FLOORPLAN)/inputs.sha flow/part/settings.tcl flow/part/place.tcl flow/part/scan_stitch.tcl flow/part/macro_ties.tcl tools/tools.mk,'$(PLACE_DONT_USE)')

$(PART_DEF): $(PART_PLACE)/inputs.sha
	@echo "placement of dfu_part"
	@$(PART_PNR_ENV) PART_OUT=$(@D) PART_FLOORPLAN=$(PART_FLOORPLAN)/floorplan.odb PART_SDC=$(PART_FUNC_SDC) \
	  PLACE_DONT_USE='$(PLACE_DONT_USE)' REPAIR_DESIGN_ARGS='$(REPAIR_DESIGN_ARGS)' \
	  $(PNR_RUN) flow/part/place.tcl > $(@D)/place.log 2>&1 || { tail -30 $(@D)/place.log; exit 1; }
	@grep -aE '^(tns|wns|worst slack)' $(@D)/place.log

$(PART_PLACED_NETLIST): $(PART_DEF)

$(PART_PLACE)/counts.sha: $(PART_DEF) FORCE
	$(call write_stamp,$(PART_PLACED_NETLIST) scripts/count_cells.py)

$(PART_PLACE)/cell_counts.txt: $(PART_PLACE)/counts.sha
	@python3 scripts/count_cells.py $(PART_PLACED_NETLIST) --top dfu_part $(LEF_ARGS) \
	  --macro $(WINDOW_MACRO) --max-slvt 25 > $@.new
	@mv $@.new $@
	@grep -E '^(cells|vt_slvt)' $@

$(PART_PLACE)/check_%.sha: $(PART_DEF) FORCE
	$(call write_stamp,$(PART_DEF) $(PART_SDC_FILES) flow/part/check.tcl flow/part/settings.tcl)

$(PART_PLACE)/check_%.rpt: $(PART_PLACE)/check_%.sha
	@echo "placed checks of dfu_part, $* mode"
	@$(PART_PNR_ENV) PART_DB=$(PART_PLACE)/place.odb PART_SDC=$(PART_SDC_SET)_$*.sdc PART_REPORT=$@.new \
	  $(PNR_RUN) flow/part/check.tcl > $(@D)/check_$*.log 2>&1 || { tail -30 $(@D)/check_$*.log; exit 1; }
	@mv $@.new $@
	@grep -c PASS $@ | xargs echo "passed:"

# SPARES
# A base with spare cells has them put on the placed design by a stage of
# its own, which the clock tree then starts from.
PART_SPARES_TCL ?=
PART_SPARES := $(PART)/spares
PART_CTS_PLACED := $(if $(PART_SPARES_TCL),$(PART_SPARES)/spares.odb,$(PART_PLACE)/place.odb)
PART_CTS_DEF := $(if $(PART_SPARES_TCL),$(PART_SPARES)/spares.def,$(PART_DEF))

.PHONY: part-spares
part-spares: $(PART_SPARES)/spares.def

$(PART_SPARES)/inputs.sha: $(PART_DEF) FORCE
	$(call write_stamp,$(PART_PLACE)/inputs.sha $(PART_DEF) $(PART_SPARES_TCL) flow/spares.tcl flow/part/settings.tcl \
	  $(wildcard flow/part/trials/*.tcl))

$(PART_SPARES)/spares.def: $(PART_SPARES)/inputs.sha
	@echo "spare cells of dfu_part"
	@$(PART_PNR_ENV) PART_OUT=$(@D) PART_PLACED=$(PART_PLACE)/place.odb PART_SDC=$(PART_FUNC_SDC) \
	  $(PNR_RUN) $(PART_SPARES_TCL) > $(@D)/spares.log 2>&1 || { tail -30 $(@D)/spares.log; exit 1; }
	@grep -aE '^spare clusters' $(@D)/spares.log

# CLOCK TREE
# Built on the placed design, then timing is repaired at both corners.
PART_CTS := $(PART)/cts

part-cts: $(PART_CTS)/cts.def

$(PART_CTS)/inputs.sha: $(PART_CTS_DEF) FORCE
	$(call write_stamp,$(PART_PLACE)/inputs.sha $(PART_CTS_DEF) $(PART_LAYOUT_SDC_FILES) flow/part/settings.tcl flow/part/corners.tcl \
	  $(PART_CTS_TCL) tools/tools.mk $(PART_PNR_HOOK_FILES) $(FAST_LIBS),'$(PLACE_DONT_USE)')

$(PART_CTS)/cts.def: $(PART_CTS)/inputs.sha
	@echo "clock tree of dfu_part"
	@$(PART_PNR_ENV) PART_OUT=$(@D) PART_PLACED=$(PART_CTS_PLACED) PART_SDC=$(PART_FLOW_SDC) \
	  PLACE_DONT_USE='$(PLACE_DONT_USE)' \
	  $(PNR_RUN) $(PART_CTS_TCL) > $(@D)/cts.log 2>&1 || { tail -30 $(@D)/cts.log; exit 1; }
	@grep -aE '^(corner|tns|wns|worst slack)' $(@D)/cts.log

# GLOBAL ROUTE
PART_GROUTE := $(PART)/groute

part-groute: $(PART_GROUTE)/groute.def

$(PART_GROUTE)/inputs.sha: $(PART_CTS)/cts.def FORCE
	$(call write_stamp,$(PART_CTS)/inputs.sha $(PART_CTS)/cts.def flow/part/groute.tcl flow/part/settings.tcl)

$(PART_GROUTE)/groute.def: $(PART_GROUTE)/inputs.sha
	@echo "global route of dfu_part"
	@$(PART_PNR_ENV) PART_OUT=$(@D) PART_CTS_DB=$(PART_CTS)/cts.odb PART_SDC=$(PART_FLOW_SDC) \
	  PLACE_DONT_USE='$(PLACE_DONT_USE)' \
	  $(PNR_RUN) flow/part/groute.tcl > $(@D)/groute.log 2>&1 || { tail -30 $(@D)/groute.log; exit 1; }
	@grep -aE '^(tns|wns|worst slack)' $(@D)/groute.log

# DETAILED ROUTE
# Routed, repaired on extracted wires and filled. The database and DEF are
# written before extraction.
PART_ROUTE := $(PART)/route

part-route: $(PART_ROUTE)/route.def

$(PART_ROUTE)/inputs.sha: $(PART_GROUTE)/groute.def FORCE
	$(call write_stamp,$(PART_GROUTE)/inputs.sha $(PART_GROUTE)/groute.def $(PART_ROUTE_TCL) flow/part/settings.tcl)

$(PART_ROUTE)/route.def: $(PART_ROUTE)/inputs.sha
	@echo "detailed route of dfu_part"
	@$(PART_PNR_ENV) PART_OUT=$(@D) PART_GROUTE_DB=$(PART_GROUTE)/groute.odb PART_SDC=$(PART_FLOW_SDC) \
	  PLACE_DONT_USE='$(PLACE_DONT_USE)' \
	  $(PNR_RUN) $(firstword $(PART_ROUTE_TCL)) > $(@D)/route.log 2>&1 || { tail -30 $(@D)/route.log; exit 1; }
	@test -f $(@D)/final_drc.rpt && { grep -c 'violation type' $(@D)/final_drc.rpt || true; } | xargs echo "router markers:"
	@grep -aE '^(tns|wns|worst slack)' $(@D)/route.log

# GDS
# KLayout merges the cells' layouts into the routed DEF. Its technology file
# names the LEFs relative to the DEF's folder, or the vias are lost. The
# window macro has no layout and stays an empty cell.
PART_GDS := $(PART)/dfu_part.gds
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

part-gds: $(PART_GDS)

$(PART)/gds.sha: $(PART_ROUTE)/route.def FORCE
	$(call write_stamp,$(PART_ROUTE)/route.def $(KLAYOUT_TECH) $(CELL_GDS))

$(PART_GDS): $(PART)/gds.sha
	@echo "GDS of dfu_part"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(PART_ROUTE)/klayout.lyt --reference-dir $(PART_ROUTE) \
	  --lef-files $(TECH_LEF) $(SC_LEFS) $(LEF_DIR)/$(WINDOW_MACRO).lef
	@GDS_ALLOW_EMPTY='$(WINDOW_MACRO)' klayout -zz -rd design_name=dfu_part \
	  -rd in_def=$(PART_ROUTE)/route.def -rd in_files='$(CELL_GDS)' -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(PART_ROUTE)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PART)/gds.log 2>&1 || { tail -30 $(PART)/gds.log; exit 1; }
	@grep -E 'ERROR|WARNING' $(PART)/gds.log || true

# FLOORPLAN CHECK
check-floorplan: $(PART_PLACE)/floorplan_check.txt check-floorplan-fails

$(PART_PLACE)/floorplan_check.sha: $(PART_DEF) FORCE
	$(call write_stamp,$(PART_DEF) scripts/check_floorplan.py scripts/defparse.py)

$(PART_PLACE)/floorplan_check.txt: $(PART_PLACE)/floorplan_check.sha
	@echo "floorplan check of dfu_part"
	@python3 scripts/check_floorplan.py $(PART_DEF) $(LEF_ARGS) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@grep -v PASS $@

# The check is fed a layout with a macro turned and moved into the notch, a
# pin on an outer edge and a cell beside a macro, and must refuse it.
check-floorplan-fails: $(PART_DEF)
	@mkdir -p $(PART)/broken
	@python3 scripts/break_floorplan.py $(PART_DEF) -o $(PART)/broken/broken.def
	@if python3 scripts/check_floorplan.py $(PART)/broken/broken.def $(LEF_ARGS) > $(PART)/broken/check.txt; then \
	  cat $(PART)/broken/check.txt; echo "the floorplan check passed a broken layout"; exit 1; fi
	@grep FAIL $(PART)/broken/check.txt
	@echo "the floorplan check refused the broken layout, as it must"

# EARLY SIGN-OFF
# A release names its own sign-off configuration.
PART_EARLY_CONFIG ?= signoff/dfu_part.toml

part-early: $(PART_DEF)
	signoff run $(PART_EARLY_CONFIG) --early $(PART_DEF) --out $(PART)/early

# TRIAL METAL CHANGE
# A spare buffer put in front of the merge loop's worst endpoint on a copy of
# the routed database, routed again in metal only; the base layers must stay
# as they are, and only the change's nets may change their pins.
.PHONY: part-trial-spare
part-trial-spare: $(PART_ROUTE)/route.def
	@mkdir -p $(PART)/trial
	@$(PART_PNR_ENV) PART_ROUTE_DB=$(PART_ROUTE)/route.odb PART_SDC=$(PART_FUNC_SDC) TRIAL_OUT=$(PART)/trial \
	  $(PNR_RUN) flow/part/trial_spare.tcl > $(PART)/trial/trial.log 2>&1 || { tail -30 $(PART)/trial/trial.log; exit 1; }
	@grep -a '^trial:' $(PART)/trial/trial.log
	@test -f $(PART)/trial/drc.rpt && ! grep -q 'violation type' $(PART)/trial/drc.rpt || { echo "the router left markers"; exit 1; }
	@python3 scripts/compare_base_layers.py $(PART_ROUTE)/route.def $(PART)/trial/trial.def \
	  --nets $$(sed -n 's/^trial: .* nets \(.*\)$$/\1/p' $(PART)/trial/trial.log)

# EQUIVALENCE
part-equiv: $(PART_PLACED_NETLIST)
	$(call equivalence,dfu_part,$(PART)/equivalence,$(PART_SYNTH)/files.f,$(PART_PLACED_NETLIST),$(PART_SYNTH)/stages,$(EQUIVALENCE_THREADS))

# VIEWS FOR THE TOP
# From the routed design. The abstract leaves the notch free and nothing
# above M5. Each timing view is written in a session of its own, from the
# SDC without port drivers.
part-views: $(PART_LEF) $(PART)/dfu_part_slow.lib $(PART)/dfu_part_typical.lib $(PART)/dfu_part_fast.lib

$(PART)/abstract.sha: $(PART_ROUTE)/route.def FORCE
	$(call write_stamp,$(PART_ROUTE)/route.def flow/part/abstract.tcl scripts/trim_abstract.py scripts/defparse.py)

$(PART_LEF): $(PART)/abstract.sha
	@echo "abstract of dfu_part"
	@PLATFORM_DIR=$(PLATFORM_DIR) PART_DB=$(PART_ROUTE)/route.odb PART_ABSTRACT=$(PART)/abstract.lef \
	  $(PNR_RUN) flow/part/abstract.tcl > $(PART)/abstract.log 2>&1 || { tail -30 $(PART)/abstract.log; exit 1; }
	@python3 scripts/trim_abstract.py $(PART)/abstract.lef --def $(PART_ROUTE)/route.def \
	  $(addprefix --drop-layer ,M6 M7 M8 M9 Pad) -o $@

# The same from the placed design, for a trial of the top's floorplan before
# the partition is routed
part-place-abstract: $(PART_PLACE)/dfu_part.lef

$(PART_PLACE)/abstract.sha: $(PART_DEF) FORCE
	$(call write_stamp,$(PART_DEF) flow/part/abstract.tcl scripts/trim_abstract.py scripts/defparse.py)

$(PART_PLACE)/dfu_part.lef: $(PART_PLACE)/abstract.sha
	@PLATFORM_DIR=$(PLATFORM_DIR) PART_DB=$(PART_PLACE)/place.odb PART_ABSTRACT=$(PART_PLACE)/abstract.lef \
	  $(PNR_RUN) flow/part/abstract.tcl > $(PART_PLACE)/abstract.log 2>&1 || { tail -30 $(PART_PLACE)/abstract.log; exit 1; }
	@python3 scripts/trim_abstract.py $(PART_PLACE)/abstract.lef --def $(PART_DEF) \
	  $(addprefix --drop-layer ,M6 M7 M8 M9 Pad) -o $@

# OUTLINE TRIALS
# Each trial takes both levels through placement and global routing, in a
# build folder of its own, with the routed partition's timing views. A trial
# that stops (one does not place) leaves its log, and the others go on.
OUTLINE_TRIALS := notch43 banded

outline-trials: $(PART)/dfu_part_slow.lib $(PART)/dfu_part_fast.lib
	@for trial in $(OUTLINE_TRIALS); do \
	  mkdir -p $(BUILD)/trials/$$trial; \
	  $(MAKE) --no-print-directory BUILD=$(BUILD)/trials/$$trial PART_TRIAL=$$trial TOP_TRIAL=$$trial \
	    TOP_PART_VIEWS=$(PART) TOP_PART_LEF=$(BUILD)/trials/$$trial/part/place/dfu_part.lef \
	    part-groute part-place-abstract top-place top-place-groute > $(BUILD)/trials/$$trial.log 2>&1 \
	    && echo "trial $$trial: done" || echo "trial $$trial: stopped, see $(BUILD)/trials/$$trial.log"; \
	done

VIEW_LIBS_slow := $(SLOW_LIBS)
VIEW_LIBS_typical := $(TYPICAL_LIBS)
VIEW_LIBS_fast := $(FAST_LIBS)

$(PART)/views_%.sha: $(PART_ROUTE)/route.def FORCE
	$(call write_stamp,$(PART_ROUTE)/route.def $(PART_LAYOUT_SDC_FILES) flow/part/views.tcl $(VIEW_LIBS_$*))

$(PART)/dfu_part_%.lib: $(PART)/views_%.sha
	@echo "timing view of dfu_part, $* corner"
	@PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(PART_PNR_THREADS) PART_DB=$(PART_ROUTE)/route.odb \
	  PART_SDC=$(PART_FLOW_SDC) CORNER_LIBS='$(VIEW_LIBS_$*)' PART_VIEW=$@ \
	  $(PNR_RUN) flow/part/views.tcl > $(PART)/views_$*.log 2>&1 || { tail -30 $(PART)/views_$*.log; exit 1; }

# PICTURES
# OpenROAD draws headless, from a copy of the DEF without the supply wires.
part-picture: $(PART_PLACE)/place.png
part-route-picture: runs/part_route.png

$(PART_PLACE)/picture.sha: $(PART_DEF) FORCE
	$(call write_stamp,$(PART_DEF) flow/part/picture.tcl)

$(PART_PLACE)/place.png: $(PART_PLACE)/picture.sha
	$(call part_picture,$(PART_DEF),$(PART_PLACE),0.2)

$(PART_ROUTE)/picture.sha: $(PART_ROUTE)/route.def FORCE
	$(call write_stamp,$(PART_ROUTE)/route.def flow/part/picture.tcl)

runs/part_route.png: $(PART_ROUTE)/picture.sha
	$(call part_picture,$(PART_ROUTE)/route.def,$(PART_ROUTE),0.25)

# $(call part_picture,DEF,FOLDER,UM_PER_PIXEL)
define part_picture
	@sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(1) > $(2)/picture.def
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PART_DEF=$(2)/picture.def PART_PICTURE=$@ \
	  PICTURE_RESOLUTION=$(3) openroad -exit -no_init flow/part/picture.tcl > $(2)/picture.log 2>&1 \
	  || { tail -30 $(2)/picture.log; exit 1; }
	@test -s $@ || { echo "no picture written"; exit 1; }
endef

# SIGN-OFF
# The whole run on the routed design.
SIGNOFF_JOBS ?= 4
part-signoff: $(PART_GDS) $(PART_ROUTE)/route.def
	signoff run signoff/dfu_part.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/dfu_part_full

-include flow/top/top.mk
include tools/sim.mk
-include flow/checks.mk
-include flow/handoff.mk
-include flow/eco.mk
ifndef G1200_STAGE
-include flow/g1200.mk
-include flow/b13.mk
-include flow/b14.mk
-include flow/b15.mk
-include flow/b16.mk
-include flow/b17.mk
-include tools/sim_b16.mk
-include tools/sim_b16_assert.mk
-include tools/sim_modes.mk
include tools/equivalence_fails.mk
endif
-include flow/b14_stages.mk
-include flow/b16_stages.mk
-include flow/ci.mk

# CASES
# The testbench's cases are generated from the reference model and committed.
.PHONY: cases check-cases model-test
cases:
	python3 tests/gen_cases.py

# The committed cases must equal a fresh generation.
check-cases:
	@rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	python3 tests/gen_cases.py --out $(BUILD)/cases
	diff -r -q tests/cases $(BUILD)/cases

model-test:
	python3 tests/test_model.py
