include tools/top_tools.mk

TOP_SYNTH_THREADS ?= 6
TOP_PNR_THREADS ?= 6

TOP := $(BUILD)/top
TOP_SYNTH := $(TOP)/synth
TOP_NETLIST := $(TOP_SYNTH)/dfu_top.v
# The constraint set by its prefix, as for the partition. The stream and
# register port budgets are absolute and shared by every speed grade.
TOP_SDC_SET ?= constraints/dfu_top
TOP_FUNC_SDC := $(TOP_SDC_SET)_func.sdc
TOP_SHIFT_SDC := $(TOP_SDC_SET)_shift.sdc
TOP_SDC_FILES := constraints/common.sdc constraints/dfu_top_budgets.sdc $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC)
TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv))
# A floorplan trial from flow/top/trials, by name
TOP_TRIAL ?=
# The floorplan script; a grade may have its own, with the files it reads
TOP_FLOORPLAN_TCL ?= flow/top/floorplan.tcl
TOP_FLOORPLAN_FILES ?=
TOP_FLOW := $(addprefix flow/top/,settings.tcl read.tcl floorplan.tcl pdn.tcl scan_swap.tcl place.tcl) \
  $(if $(TOP_TRIAL),flow/top/trials/$(TOP_TRIAL).tcl) $(TOP_FLOORPLAN_FILES)

# PARTITION VIEWS
# The partition's abstract and slow timing view come from its own flow.
# Synthesis reads that view; with TOP_PART_LIB empty it keeps dfu_part as a
# black box instead, which needs only the partition's RTL ports.
TOP_PART_VIEWS ?= $(PART)
TOP_PART_LEF ?= $(TOP_PART_VIEWS)/dfu_part.lef
TOP_PART_SLOW_LIB := $(TOP_PART_VIEWS)/dfu_part_slow.lib
TOP_PART_FAST_LIB := $(TOP_PART_VIEWS)/dfu_part_fast.lib
TOP_PART_LIB ?= $(TOP_PART_SLOW_LIB)
TOP_PART_BOX := $(if $(TOP_PART_LIB),,dfu_part)
TOP_PART_RTL := $(if $(TOP_PART_LIB),,rtl/part/dfu_part.sv)

.PHONY: top-synth top-floorplan top-place top-place-groute top-scan top-cts top-route top-eco top-final top-gds top-signoff \
  top-early top-picture top-route-picture top-layout-picture check-top check-top-fails

# SYNTHESIS
top-synth: $(TOP_NETLIST)

$(TOP_SYNTH)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(COMMON_RTL) $(TOP_RTL) $(TOP_PART_RTL)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A release may give the top's synthesis estimate figures of its own.
TOP_SYNTH_FIGURES ?=

$(TOP_SYNTH)/inputs.sha: $(TOP_SYNTH)/files.f $(TOP_PART_LIB) FORCE
	$(call write_stamp,$(COMMON_RTL) $(TOP_RTL) $(TOP_PART_RTL) $(TOP_SDC_FILES) $(TOP_PART_LIB) \
	  tools/synth.tcl tools/top_tools.mk $(SLOW_LIBS) $(MACRO_LIBS),'$(DONT_USE)' $(SYNTH_EFFORT) '$(TOP_PART_BOX)' '$(TOP_SYNTH_FIGURES)')

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.sha
	@test -n "$(TOP_RTL)" || { echo "rtl/top holds no RTL"; exit 1; }
	$(call synthesize_top,$(TOP_SYNTH),$(TOP_SYNTH)/files.f,$(TOP_FUNC_SDC),$(MACRO_LIBS) $(TOP_PART_LIB),$(TOP_PART_BOX),$(TOP_SYNTH_THREADS))

# LAYOUT
TOP_LIBS = $(SLOW_LIBS) $(LIB_DIR)/$(BANK_MACRO).lib $(TOP_PART_SLOW_LIB)
TOP_FAST_LIBS = $(FAST_LIBS) $(LIB_DIR)/$(BANK_MACRO).lib $(TOP_PART_FAST_LIB)
# Cells kept out of the top's repair; a grade may bar more.
TOP_PLACE_DONT_USE ?= $(PLACE_DONT_USE)
TOP_PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TOP_TRIAL='$(TOP_TRIAL)' TOP_VTS='L R SL' TOP_LIBS='$(TOP_LIBS)' TOP_FAST_LIBS='$(TOP_FAST_LIBS)' \
  PART_LEF=$(TOP_PART_LEF) TOP_BUILD=$(TOP) TOP_THREADS=$(TOP_PNR_THREADS) \
  TOP_DONT_USE='$(TOP_PLACE_DONT_USE)' TOP_REPAIR_DESIGN_ARGS='$(TOP_REPAIR_DESIGN_ARGS)' \
  TOP_CTS_ARGS='$(TOP_CTS_ARGS)' TOP_CTS_HOOK='$(TOP_CTS_HOOK)' TOP_EXTRACT_ARGS='$(TOP_EXTRACT_ARGS)'

top-floorplan: $(TOP)/2_floorplan.odb

$(TOP)/floorplan.sha: $(TOP_NETLIST) $(TOP_PART_LEF) $(TOP_PART_SLOW_LIB) FORCE
	$(call write_stamp,$(TOP_NETLIST) $(TOP_PART_LEF) $(TOP_PART_SLOW_LIB) $(TOP_FLOW) $(TOP_SDC_FILES))

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.sha
	$(TOP_PNR_ENV) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_FUNC_SDC) \
	  $(PNR_RUN) $(TOP_FLOORPLAN_TCL) > $(TOP)/floorplan.log 2>&1 || { tail -30 $(TOP)/floorplan.log; exit 1; }

top-place: $(TOP)/3_place.def $(TOP)/unconstrained.txt $(TOP)/overlap.txt $(TOP)/channels.txt $(TOP)/pins.txt

$(TOP)/place.sha: $(TOP)/floorplan.sha FORCE
	$(call write_stamp,$(TOP)/floorplan.sha flow/top/place.tcl flow/top/paths.tcl flow/top/scan_stitch.tcl \
	  flow/top/scan_trace.tcl tools/top_tools.mk,'$(TOP_PLACE_DONT_USE)')

$(TOP)/3_place.def: $(TOP)/2_floorplan.odb $(TOP)/place.sha
	$(TOP_PNR_ENV) TOP_SDC=$(TOP_FUNC_SDC) \
	  $(PNR_RUN) flow/top/place.tcl > $(TOP)/place.log 2>&1 || { tail -30 $(TOP)/place.log; exit 1; }
	@grep -E '^(worst slack|tns)' $(TOP)/place.log

# FLOORPLAN TRIALS
# A trial is judged on global routes of its placement, before the tree.
top-place-groute: $(TOP)/3_place_groute.log

$(TOP)/place_groute.sha: $(TOP)/place.sha FORCE
	$(call write_stamp,$(TOP)/place.sha flow/top/place_groute.tcl)

$(TOP)/3_place_groute.log: $(TOP)/3_place.def $(TOP)/place_groute.sha
	$(TOP_PNR_ENV) TOP_SDC=$(TOP_FUNC_SDC) \
	  $(PNR_RUN) flow/top/place_groute.tcl > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	@mv $@.new $@
	@grep -E '^(worst slack|tns|pocket)|Total|overflow' $@ | tail -n 8

# SCAN
# The chains are stitched inside placement; this is the order they took.
top-scan: $(TOP)/3_place_scan_chains.txt

$(TOP)/3_place_scan_chains.txt: $(TOP)/3_place.def

# SPARES
# A base with spare cells has them put on the placed design by a stage of
# its own, which the clock tree then starts from.
TOP_SPARES_TCL ?=
TOP_CTS_IN := $(if $(TOP_SPARES_TCL),3_1_spares,3_place)
# Constraints of the layout stages that repair timing; a base may ask them
# for more than sign-off does.
TOP_FLOW_SDC ?= $(TOP_FUNC_SDC)

.PHONY: top-spares
top-spares: $(TOP)/3_1_spares.def

$(TOP)/spares.sha: $(TOP)/place.sha FORCE
	$(call write_stamp,$(TOP)/place.sha $(TOP_SPARES_TCL) flow/spares.tcl)

$(TOP)/3_1_spares.def: $(TOP)/3_place.def $(TOP)/spares.sha
	$(TOP_PNR_ENV) TOP_SDC=$(TOP_FUNC_SDC) \
	  $(PNR_RUN) $(TOP_SPARES_TCL) > $(TOP)/spares.log 2>&1 || { tail -30 $(TOP)/spares.log; exit 1; }
	@grep -E '^(spare clusters|revision bits)' $(TOP)/spares.log

# CLOCK TREE
# The tree and repair in functional mode, then hold repair in shift mode.
top-cts: $(TOP)/4_cts.def

$(TOP)/cts.sha: $(TOP)/place.sha $(if $(TOP_SPARES_TCL),$(TOP)/spares.sha) FORCE
	$(call write_stamp,$(TOP)/place.sha $(if $(TOP_SPARES_TCL),$(TOP)/spares.sha) \
	  $(filter-out $(TOP_FUNC_SDC),$(TOP_FLOW_SDC)) flow/top/cts.tcl flow/top/clock_hang.tcl flow/top/corners.tcl \
	  flow/top/hold_shift.tcl $(TOP_CTS_HOOK) $(TOP_PART_FAST_LIB) $(FAST_LIBS),'$(TOP_CTS_ARGS)')

$(TOP)/4_cts.def: $(TOP)/$(TOP_CTS_IN).def $(TOP)/cts.sha
	$(TOP_PNR_ENV) TOP_SDC=$(TOP_FLOW_SDC) TOP_CTS_IN=$(TOP_CTS_IN) \
	  $(PNR_RUN) flow/top/cts.tcl > $(TOP)/cts.log 2>&1 || { tail -30 $(TOP)/cts.log; exit 1; }
	$(TOP_PNR_ENV) TOP_SDC=$(TOP_SHIFT_SDC) TOP_STAGE_IN=4_1_cts TOP_STAGE_OUT=4_cts \
	  TOP_ESTIMATE='estimate_parasitics -placement' \
	  $(PNR_RUN) flow/top/hold_shift.tcl > $(TOP)/cts_shift.log 2>&1 || { tail -30 $(TOP)/cts_shift.log; exit 1; }
	@grep -E '^(worst slack|tns|macro clock)' $(TOP)/cts.log
	@grep -E '^worst slack' $(TOP)/cts_shift.log

# ROUTING
top-route: $(TOP)/5_route.def

$(TOP)/route.sha: $(TOP)/cts.sha FORCE
	$(call write_stamp,$(TOP)/cts.sha flow/top/route.tcl)

$(TOP)/5_route.def: $(TOP)/4_cts.def $(TOP)/route.sha
	$(TOP_PNR_ENV) TOP_SDC=$(TOP_FLOW_SDC) \
	  $(PNR_RUN) flow/top/route.tcl > $(TOP)/route.log 2>&1 || { tail -30 $(TOP)/route.log; exit 1; }
	@grep -E '^(worst slack|tns)|GRT-0119|DRT-9999|violations' $(TOP)/route.log | tail -12

# Every endpoint constrained, every constraint matching and every supply pin
# connected, in both modes.
$(TOP)/check_%.rpt: $(TOP)/3_place.def flow/top/check.tcl $(TOP_SDC_SET)_%.sdc
	$(TOP_PNR_ENV) TOP_SDC=$(TOP_SDC_SET)_$*.sdc TOP_REPORT=$@.new \
	  $(PNR_RUN) flow/top/check.tcl > $(TOP)/check_$*.log 2>&1 || { tail -30 $(TOP)/check_$*.log; exit 1; }
	@mv $@.new.endpoints $@.endpoints
	@mv $@.new $@

# A scan input behind a partition waits for a view that times the
# partition's scan output; every other endpoint timed in neither mode fails.
$(TOP)/unconstrained.txt: $(TOP)/check_func.rpt $(TOP)/check_shift.rpt scripts/top_untimed.py
	LC_ALL=C comm -12 $(TOP)/check_func.rpt.endpoints $(TOP)/check_shift.rpt.endpoints > $(TOP)/untimed_both.txt
	python3 scripts/top_untimed.py $(TOP)/untimed_both.txt --chains $(TOP)/3_place_scan_chains.txt \
	  --part-lib $(TOP_PART_SLOW_LIB) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

# ECO
# Drivers left with slow edges on their routed wires are upsized or split on
# the routed database, and only what changed is routed again.
top-eco: $(TOP)/5_2_eco.def

$(TOP)/eco.sha: $(TOP)/route.sha FORCE
	$(call write_stamp,$(TOP)/route.sha flow/top/eco.tcl,'$(TOP_EXTRACT_ARGS)')

$(TOP)/5_2_eco.def: $(TOP)/5_route.def $(TOP)/eco.sha
	$(TOP_PNR_ENV) TOP_SDC=$(TOP_FUNC_SDC) \
	  $(PNR_RUN) flow/top/eco.tcl > $(TOP)/eco.log 2>&1 || { tail -30 $(TOP)/eco.log; exit 1; }
	@grep -E '^(eco:|worst slack)|violations are left' $(TOP)/eco.log

# VT RECOVERY
# A base brings its SLVT share under a cap on the routed database, by Vt
# swaps of the same footprint, which no wire has to follow.
TOP_VT_TCL ?=
TOP_FINAL_IN := $(if $(TOP_VT_TCL),5_3_vt,5_2_eco)

$(TOP)/vt.sha: $(TOP)/eco.sha FORCE
	$(call write_stamp,$(TOP)/eco.sha $(TOP_VT_TCL))

$(TOP)/5_3_vt.def: $(TOP)/5_2_eco.def $(TOP)/vt.sha
	$(TOP_PNR_ENV) TOP_SDC=$(TOP_FUNC_SDC) \
	  $(PNR_RUN) $(TOP_VT_TCL) > $(TOP)/vt.log 2>&1 || { tail -30 $(TOP)/vt.log; exit 1; }
	@grep -E '^(vt:|worst slack)' $(TOP)/vt.log

# FINAL
# Fill, the final database, DEF and netlist, the chain order and the
# extracted timing at both corners.
top-final: $(TOP)/6_final.def

$(TOP)/final.sha: $(TOP)/eco.sha $(if $(TOP_VT_TCL),$(TOP)/vt.sha) FORCE
	$(call write_stamp,$(TOP)/eco.sha $(if $(TOP_VT_TCL),$(TOP)/vt.sha) flow/top/final.tcl flow/top/scan_trace.tcl flow/top/clock_hang.tcl,'$(TOP_EXTRACT_ARGS)')

$(TOP)/6_final.def: $(TOP)/$(TOP_FINAL_IN).def $(TOP)/final.sha
	$(TOP_PNR_ENV) TOP_SDC=$(TOP_FUNC_SDC) TOP_FINAL_IN=$(TOP_FINAL_IN) \
	  $(PNR_RUN) flow/top/final.tcl > $(TOP)/final.log 2>&1 || { tail -30 $(TOP)/final.log; exit 1; }
	@grep -E '^(worst slack|tns|corner|cells|main domain)' $(TOP)/final.log

$(TOP)/scan_chains.txt $(TOP)/6_final.v: $(TOP)/6_final.def

# GDS
# The cells' and the partition's layouts merged into the final DEF. The
# banks have no layout in the kit and stay as their abstracts. Only with
# TOP_PART_GDS set empty on the command line does the partition stay as its
# abstract too, for a trial before the partition has a layout. The reader
# takes a relative LEF path from the DEF's folder and then places a dummy of
# zero size, which puts the mirrored partitions off their places, so the
# partition's abstract goes by its full path and a dummy stops the merge.
TOP_PART_GDS ?= $(PART)/dfu_part.gds
TOP_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_GDS_EMPTY := $(BANK_MACRO)$(if $(TOP_PART_GDS),,|dfu_part)

top-gds: $(TOP)/6_final.gds

TOP_GDS_LEFS = $(TECH_LEF) $(SC_LEFS) $(LEF_DIR)/$(BANK_MACRO).lef $(abspath $(TOP_PART_LEF))

$(TOP)/gds.sha: $(TOP)/6_final.def $(TOP_PART_GDS) FORCE
	$(call write_stamp,$(TOP)/6_final.def $(TOP_PART_GDS) $(TOP_PART_LEF) flow/top/gds.py,'$(TOP_GDS_LEFS)' '$(TOP_GDS_EMPTY)')

$(TOP)/6_final.gds: $(TOP)/gds.sha
	$(if $(TOP_PART_GDS),,@echo "the partition stays as its abstract in $@")
	klayout -zz -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(TOP)/6_final.def -rd out=$(TOP)/6_final.new.gds \
	  -rd lefs='$(TOP_GDS_LEFS)' \
	  -rd gds='$(TOP_CELL_GDS) $(TOP_PART_GDS)' -rd allow_empty='$(TOP_GDS_EMPTY)' \
	  -r flow/top/gds.py > $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }
	@if grep -q 'Macro not found' $(TOP)/gds.log; then grep 'Macro not found' $(TOP)/gds.log; exit 1; fi
	@mv $(TOP)/6_final.new.gds $@
	@tail -1 $(TOP)/gds.log

# The routed layout, fill included, against the partitions' polygons, which
# sign-off's placement and macro checks compare as boxes.
$(TOP)/final_overlap.txt: $(TOP)/6_final.def scripts/check_overlap.py
	python3 scripts/check_overlap.py $< $(TOP_CHECK_LEFS) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

# SIGN-OFF
top-signoff: $(TOP)/6_final.def $(TOP)/6_final.gds $(TOP)/final_overlap.txt
	signoff run signoff/dfu_top.toml -j 6 --out $(BUILD)/signoff/dfu_top_full

# FLOORPLAN CHECKS
# The placer and the sign-off placement check compare outlines, so the
# partitions' polygons are checked here.
TOP_CHECK_LEFS = --lef $(TOP_PART_LEF) --lef $(LEF_DIR)/$(BANK_MACRO).lef $(addprefix --lef ,$(SC_LEFS))

check-top: $(TOP)/overlap.txt $(TOP)/channels.txt $(TOP)/pins.txt check-top-fails

$(TOP)/overlap.txt: $(TOP)/3_place.def scripts/check_overlap.py
	python3 scripts/check_overlap.py $< $(TOP_CHECK_LEFS) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

$(TOP)/channels.txt: $(TOP)/3_place.def scripts/check_channels.py
	python3 scripts/check_channels.py $< --lef $(TOP_PART_LEF) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

$(TOP)/pins.txt: $(TOP)/3_place.def scripts/check_top_pins.py
	python3 scripts/check_top_pins.py $< --lef $(TOP_PART_LEF) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# Each check is fed a layout with a bank moved into a partition, a partition
# moved out by a channel too wide or a pin moved off the spine, and must
# refuse it.
check-top-fails: $(TOP)/3_place.def scripts/check_overlap.py scripts/check_channels.py scripts/check_top_pins.py \
    scripts/check_top_break.py
	@mkdir -p $(TOP)/broken
	python3 scripts/check_top_break.py $< --bank-into u_part_ne --lef $(TOP_PART_LEF) -o $(TOP)/broken/bank_in_partition.def
	@if python3 scripts/check_overlap.py $(TOP)/broken/bank_in_partition.def $(TOP_CHECK_LEFS) \
	    > $(TOP)/broken/overlap.txt; then \
	  cat $(TOP)/broken/overlap.txt; echo "the overlap check passed a bank inside a partition"; exit 1; fi
	@grep FAIL $(TOP)/broken/overlap.txt | head -3
	python3 scripts/check_top_break.py $< --widen-channel 2.0 -o $(TOP)/broken/wide_channel.def
	@if python3 scripts/check_channels.py $(TOP)/broken/wide_channel.def --lef $(TOP_PART_LEF) \
	    > $(TOP)/broken/channels.txt; then \
	  cat $(TOP)/broken/channels.txt; echo "the channel check passed a channel over its limit"; exit 1; fi
	@grep FAIL $(TOP)/broken/channels.txt | head -3
	python3 scripts/check_top_break.py $< --pin-east m_rgb_tvalid -o $(TOP)/broken/pin_off_spine.def
	@if python3 scripts/check_top_pins.py $(TOP)/broken/pin_off_spine.def --lef $(TOP_PART_LEF) \
	    > $(TOP)/broken/pins.txt; then \
	  cat $(TOP)/broken/pins.txt; echo "the pin check passed a pin off the spine"; exit 1; fi
	@grep FAIL $(TOP)/broken/pins.txt | head -3

# EARLY SIGN-OFF
TOP_EARLY_CONFIG ?= signoff/dfu_top.toml

top-early: $(TOP)/3_place.def part-views
	signoff run $(TOP_EARLY_CONFIG) --early $(TOP)/3_place.def --out $(TOP)/early

# PICTURES
top-picture: $(TOP)/3_place.png
top-route-picture: runs/top_route.png
top-layout-picture: runs/top_layout.png

# Partitions by their notched outlines, banks and the top's cells by group
PICTURE_LEFS = $(TOP_PART_LEF) $(LEF_DIR)/$(BANK_MACRO).lef $(SC_LEFS)

runs/top_layout.png: $(TOP)/6_final.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $(addprefix --lef ,$(PICTURE_LEFS)) -o $@

$(TOP)/3_place_layout.png: $(TOP)/3_place.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $(addprefix --lef ,$(PICTURE_LEFS)) -o $@

runs/top_route.png: $(TOP)/6_final.def flow/top/route_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) TOP_VTS='L R SL' PART_LEF=$(TOP_PART_LEF) \
	  IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_RESOLUTION=0.5 \
	  openroad -exit -no_init flow/top/route_image.tcl > $(TOP)/route_image.log 2>&1 || { tail -30 $(TOP)/route_image.log; exit 1; }


$(TOP)/3_place.png: $(TOP)/3_place.def flow/top/image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) TOP_VTS='L R SL' PART_LEF=$(TOP_PART_LEF) \
	  IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_RESOLUTION=0.5 \
	  openroad -exit -no_init flow/top/image.tcl > $(TOP)/image.log 2>&1 || { tail -30 $(TOP)/image.log; exit 1; }

# POWER FEED
# Sign-off's IR check feeds each supply net at the package bumps' landing pads
# on the M7 straps. The die side follows from the partition and the channels.
BUMP_ARGS := --pdn flow/top/pdn.tcl --die 239.76 --bump-pitch 48 --origin 12 --pad 16 --rows -8 -6 -4 -2 0 2 4 6 8

.PHONY: power-sources check-sources check-sources-fails
power-sources:
	python3 scripts/bump_sources.py $(BUMP_ARGS) --output signoff/dfu_top_sources.toml

check-sources: $(TOP)/6_final.def
	python3 scripts/bump_sources.py $(BUMP_ARGS) --check $(TOP)/6_final.def

# Straps moved by a quarter pitch must leave every point off its net.
check-sources-fails: $(TOP)/6_final.def
	@sed 's/-layer M7 -width 0.544 -spacing 0.072 -pitch 2.16 -offset 2.0/-layer M7 -width 0.544 -spacing 0.072 -pitch 2.16 -offset 2.54/' \
	  flow/top/pdn.tcl > $(TOP)/pdn_shifted.tcl
	@if python3 scripts/bump_sources.py $(subst flow/top/pdn.tcl,$(TOP)/pdn_shifted.tcl,$(BUMP_ARGS)) \
	  --check $(TOP)/6_final.def; then echo "shifted straps passed"; exit 1; fi
	@echo "the shifted straps were caught"

# TRIAL METAL CHANGE
# Revision bit 0 flipped on a copy of the final database, routed again in
# metal only; the base layers must stay as they are, and only the bit's net
# may change its pins.
.PHONY: top-trial-revision
top-trial-revision: $(TOP)/6_final.def
	@mkdir -p $(TOP)/trial
	@$(TOP_PNR_ENV) TOP_SDC=$(TOP_FUNC_SDC) TRIAL_OUT=$(TOP)/trial \
	  $(PNR_RUN) flow/top/trial_revision.tcl > $(TOP)/trial/trial.log 2>&1 || { tail -30 $(TOP)/trial/trial.log; exit 1; }
	@grep -a '^trial:' $(TOP)/trial/trial.log
	@test -f $(TOP)/trial/drc.rpt && ! grep -q 'violation type' $(TOP)/trial/drc.rpt || { echo "the router left markers"; exit 1; }
	@net=$$(sed -n 's/^trial: bit 0 net \([^ ]*\) .*/\1/p' $(TOP)/trial/trial.log); \
	  python3 scripts/compare_base_layers.py $(TOP)/6_final.def $(TOP)/trial/trial.def --nets $$net; \
	  if python3 scripts/compare_base_layers.py $(TOP)/6_final.def $(TOP)/trial/trial.def > $(TOP)/trial/unnamed.txt; then \
	    echo "the base layer compare passed an unnamed net"; exit 1; fi
	@echo "the base layer compare refused the change with its net unnamed, as it must"
