# RELEASE 1.5: THE 1333 MHZ GRADE
# Release 1.4's function at 750 ps in release 1.1's footprint, built from
# synthesis at both levels by release 1.3's method (spares, revision field,
# window gates on the tree, notch pockets, release 1.1's top pins), with the
# grade's constraint sets, its settings overlays (flow/part/trials/b15.tcl
# and flow/top/trials/b15.tcl) and release 1.4's RTL with the grade's speed
# patches (specification, Release 1.5: 1333 MHz grade).
B15 := $(BUILD)/b15
B15_PERIOD_PS := 750
# Each patch closes one path class of the plan and says which in its header.
B15_SPEED_PATCHES := eco/stream_slices.patch eco/record_arrival.patch eco/merge_split.patch
B15_PATCHES := $(B14_PATCHES) $(B15_SPEED_PATCHES)
B15_TB_PATCH := $(B14_TB_PATCH)
b15_vars = BUILD=$(1) PART_SDC_SET=constraints/dfu_part_1333 TOP_SDC_SET=constraints/dfu_top_1333 \
  ECO_PATCHES='$(2)' \
  COMMON_RTL='$(patsubst rtl/%,$(1)/eco/rtl/%,$(COMMON_RTL))' \
  PART_RTL='$(patsubst rtl/%,$(1)/eco/rtl/%,$(PART_RTL))' \
  TOP_RTL='$(patsubst rtl/%,$(1)/eco/rtl/%,$(TOP_RTL)) $(1)/eco/rtl/top/dfu_revision.sv $(3)' \
  RESET_MODELS='$(1)/eco/models/asap7_tie_cells.sv' RESET_PLUSARGS=+id=44465502 \
  PART_TRIAL=b15 TOP_TRIAL=b15 PART_CTS_TCL=flow/part/cts_gated.tcl \
  PART_ROUTE_TCL="flow/part/route_pockets.tcl flow/part/notch_pockets.tcl" \
  PART_SPARES_TCL=flow/part/spares.tcl TOP_SPARES_TCL=flow/top/spares.tcl \
  TOP_FLOW_SDC=constraints/dfu_top_1333_flow.sdc TOP_VT_TCL=flow/top/vt_recover.tcl \
  TOP_PLACE_DONT_USE='$(G1200_TOP_DONT_USE)' \
  TOP_FLOORPLAN_TCL=flow/top/floorplan_fixed_pins.tcl \
  TOP_FLOORPLAN_FILES="flow/top/floorplan_fixed_pins.tcl flow/top/pin_places.tcl flow/top/trials/g1200.tcl flow/top/trials/b13.tcl" \
  MAIN_PERIOD_PS=$(B15_PERIOD_PS) G1200_STAGE=1 $(B15_EXTRA_VARS)
B15_VARS = $(call b15_vars,$(B15),$(B15_PATCHES),$(B15)/eco/rtl/top/dfu_stream_slice.sv)
b15_make = $(MAKE) --no-print-directory $(B15_VARS) $(1)

# The RTL copy first: its rule clears the folder's old testbench copy. The
# testbench is release 1.4's, locked: tb/ with eco/backpressure_tb.patch.
.PHONY: b15-rtl
b15-rtl:
	+@$(call b15_make,eco-rtl)
	+@$(MAKE) --no-print-directory $(B15)/eco/tb/patched

$(B15)/eco/tb.sha: FORCE
	$(call write_stamp,$(sort $(shell find tb -type f)) $(B15_TB_PATCH))

$(B15)/eco/tb/patched: $(B15)/eco/tb.sha $(B15)/eco/rtl/patched
	@rm -rf $(B15)/eco/tb && mkdir -p $(B15)/eco
	@cp -r tb $(B15)/eco/tb
	@patch -s -p1 -d $(B15)/eco < $(B15_TB_PATCH) || { echo "$(B15_TB_PATCH) does not apply"; exit 1; }
	@echo $(B15_TB_PATCH) > $@
	@echo "testbench patched in $(B15)/eco/tb: $(B15_TB_PATCH)"

# Any target of the flow, for the grade: make b15-part-synth, and so on.
b15-%: b15-rtl
	+@$(call b15_make,$*)

# WHERE 750 PS FAILS TODAY
# Release 1.4's signed-off layouts (release 1.3's partition, release 1.4's
# changed top) timed at 750 ps at SS in functional mode, each level alone and
# both flat, on sign-off's parasitics; every endpoint below +50 ps is put into
# its class (the plan's first table).
B15_BEFORE := $(B15)/before
B15_BEFORE_PART_RUN := $(BUILD)/signoff/dfu_part_1200_base
B15_BEFORE_TOP_RUN := $(BUILD)/signoff/dfu_top_1200_rev2
B15_PATHS_THREADS ?= 4
B15_PATHS_BOUND := 50

.PHONY: b15-paths-before
b15-paths-before: $(B15_BEFORE)/part.txt $(B15_BEFORE)/top.txt $(B15_BEFORE)/flat.txt
	@for level in part top flat; do cat $(B15_BEFORE)/$$level.txt; done

$(B15_BEFORE)/part.rpt: scripts/path_classes.tcl constraints/dfu_part_1333_func.sdc constraints/dfu_part_1333_budgets.sdc
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) PATHS_THREADS=$(B15_PATHS_THREADS) PATHS_LEVEL=part \
	  PATHS_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' PATHS_DB=$(B13)/part/route/route.odb \
	  PATHS_SDC=constraints/dfu_part_1333_func.sdc PATHS_SLACK=$(B15_PATHS_BOUND) PATHS_OUT=$@.new \
	  $(PNR_RUN) scripts/path_classes.tcl > $(@D)/part.log 2>&1 || { tail -20 $(@D)/part.log; exit 1; }
	@mv $@.new $@

$(B15_BEFORE)/top.rpt: scripts/path_classes.tcl constraints/dfu_top_1333_func.sdc
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) PATHS_THREADS=$(B15_PATHS_THREADS) PATHS_LEVEL=top \
	  PATHS_LIBS='$(SLOW_LIBS) $(MACRO_LIBS) $(B13)/part/dfu_part_slow.lib' PATHS_DB=$(B14)/layout/6_final.odb \
	  PATHS_SDC=constraints/dfu_top_1333_func.sdc PATHS_SLACK=$(B15_PATHS_BOUND) PATHS_OUT=$@.new \
	  $(PNR_RUN) scripts/path_classes.tcl > $(@D)/top.log 2>&1 || { tail -20 $(@D)/top.log; exit 1; }
	@mv $@.new $@

$(B15_BEFORE)/flat.rpt: scripts/path_classes.tcl constraints/dfu_top_1333_func.sdc
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) PATHS_THREADS=$(B15_PATHS_THREADS) PATHS_LEVEL=flat \
	  PATHS_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' \
	  PATHS_TOP_NETLIST=$(B15_BEFORE_TOP_RUN)/layout/final.v PATHS_PART_NETLIST=$(B15_BEFORE_PART_RUN)/layout/final.v \
	  PATHS_TOP_SPEF=$(B15_BEFORE_TOP_RUN)/parasitics/SS.spef PATHS_PART_SPEF=$(B15_BEFORE_PART_RUN)/parasitics/SS.spef \
	  PATHS_SDC=constraints/dfu_top_1333_func.sdc PATHS_SLACK=$(B15_PATHS_BOUND) PATHS_OUT=$@.new \
	  $(PNR_RUN) scripts/path_classes.tcl > $(@D)/flat.log 2>&1 || { tail -20 $(@D)/flat.log; exit 1; }
	@mv $@.new $@

$(B15_BEFORE)/%.txt: $(B15_BEFORE)/%.rpt scripts/path_classes.py
	@python3 scripts/path_classes.py $< --title "release 1.4 at 750 ps, $*, SS, func" > $@.new
	@mv $@.new $@

# SYNTHESIS ESTIMATE OF RELEASE 1.4'S RTL AT 750 PS
# Release 1.4's RTL, unchanged, synthesized at 750 ps at both levels in a
# folder of its own: the estimate of what synthesis and Vt alone can close.
B15_ESTIMATE := $(BUILD)/b15_rtl14
B15_ESTIMATE_VARS = $(call b15_vars,$(B15_ESTIMATE),$(B14_PATCHES)) TOP_PART_VIEWS=$(B13)/part

.PHONY: b15-estimate
b15-estimate:
	+@$(MAKE) --no-print-directory $(B15_ESTIMATE_VARS) eco-rtl
	+@$(MAKE) --no-print-directory $(B15_ESTIMATE_VARS) part-synth top-synth
	@for level in part top; do echo "$$level:"; cat $(B15_ESTIMATE)/$$level/synth/estimate.txt; done

# Release 1.4's ports at 750 ps: flat timing of its signed-off layouts in
# functional mode at SS and FF against the grade's constraints, and every
# partition port of every copy against the budget set (the plan's budget
# table starts from these top sides).
B15_BEFORE_FLAT_VARS = FLAT=$(B15_BEFORE)/flat FLAT_TOP_RUN=$(B15_BEFORE_TOP_RUN) FLAT_PART_RUN=$(B15_BEFORE_PART_RUN) \
  TOP_SDC_SET=constraints/dfu_top_1333 PART_SDC_SET=constraints/dfu_part_1333 MAIN_PERIOD_PS=$(B15_PERIOD_PS) \
  FLAT_MODES=func FLAT_CORNERS='SS FF' FLAT_THREADS=$(B15_PATHS_THREADS)

.PHONY: b15-ports-before
b15-ports-before:
	+-@$(MAKE) --no-print-directory $(B15_BEFORE_FLAT_VARS) flat-timing
	+-@$(MAKE) --no-print-directory $(B15_BEFORE_FLAT_VARS) check-port-budgets

# Any target of the flow on release 1.4's RTL at 750 ps: make
# b15-estimate-part-place, and so on (judged at placement, for the plan).
b15-estimate-%:
	+@$(MAKE) --no-print-directory $(B15_ESTIMATE_VARS) eco-rtl
	+@$(MAKE) --no-print-directory $(B15_ESTIMATE_VARS) $*

# Release 1.4's RTL synthesized and placed at 750 ps, ideal clocks and wires
# estimated from placement: the endpoints below +50 ps by class.
B15_ESTIMATE_PATHS := $(B15_ESTIMATE)/paths

.PHONY: b15-paths-estimate
b15-paths-estimate: $(B15_ESTIMATE_PATHS)/part.txt $(B15_ESTIMATE_PATHS)/top.txt
	@for level in part top; do cat $(B15_ESTIMATE_PATHS)/$$level.txt; done

$(B15_ESTIMATE_PATHS)/part.rpt: $(B15_ESTIMATE)/part/place/place.odb scripts/path_classes.tcl
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) PATHS_THREADS=$(B15_PATHS_THREADS) PATHS_LEVEL=part PATHS_PLACED=1 \
	  PATHS_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' PATHS_DB=$< \
	  PATHS_SDC=constraints/dfu_part_1333_func.sdc PATHS_SLACK=$(B15_PATHS_BOUND) PATHS_OUT=$@.new \
	  $(PNR_RUN) scripts/path_classes.tcl > $(@D)/part.log 2>&1 || { tail -20 $(@D)/part.log; exit 1; }
	@mv $@.new $@

$(B15_ESTIMATE_PATHS)/top.rpt: $(B15_ESTIMATE)/top/3_place.odb scripts/path_classes.tcl
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) PATHS_THREADS=$(B15_PATHS_THREADS) PATHS_LEVEL=top PATHS_PLACED=1 \
	  PATHS_LIBS='$(SLOW_LIBS) $(MACRO_LIBS) $(B13)/part/dfu_part_slow.lib' PATHS_DB=$< \
	  PATHS_SDC=constraints/dfu_top_1333_func.sdc PATHS_SLACK=$(B15_PATHS_BOUND) PATHS_OUT=$@.new \
	  $(PNR_RUN) scripts/path_classes.tcl > $(@D)/top.log 2>&1 || { tail -20 $(@D)/top.log; exit 1; }
	@mv $@.new $@

$(B15_ESTIMATE_PATHS)/%.txt: $(B15_ESTIMATE_PATHS)/%.rpt scripts/path_classes.py
	@python3 scripts/path_classes.py $< --bound $(B15_PATHS_BOUND) \
	  --title "release 1.4's RTL synthesized and placed at 750 ps, $*, SS, func, ideal clocks" > $@.new
	@mv $@.new $@
