# RELEASE 1.5: THE 1333 MHZ GRADE
# Release 1.4's function at 750 ps in release 1.1's footprint, built from
# synthesis at both levels by release 1.3's method (spares, revision field,
# window gates on the tree, notch pockets, release 1.1's top pins), with the
# grade's constraint sets, its settings overlays (flow/part/trials/b15.tcl
# and flow/top/trials/b15.tcl) and release 1.4's RTL with the grade's speed
# patches (specification, Release 1.5: 1333 MHz grade).
B15 := $(BUILD)/b15
B15_PERIOD_PS := 750
# The top's layout threads, pinned: the grade's kept top was built with 7.
B15_TOP_THREADS := 7
# Each patch closes one path class of the plan and says which in its header.
B15_SPEED_PATCHES := eco/stream_registers.patch eco/shift_checks_streams.patch eco/record_arrival.patch eco/merge_split.patch
B15_PATCHES := $(B14_PATCHES) $(B15_SPEED_PATCHES)
B15_TB_PATCH := $(B14_TB_PATCH)
# The top's repair at placement took its SLVT share to 25.6% with the 1200 MHz
# grade's bar on SLVT buffers alone, mostly by SLVT scan flops and inverters;
# with those barred as well it stays under the limit before Vt recovery.
B15_TOP_DONT_USE := $(G1200_TOP_DONT_USE) SDFH*_ASAP7_75t_SL INVx*_ASAP7_75t_SL
b15_vars = BUILD=$(1) PART_SDC_SET=constraints/dfu_part_1333 TOP_SDC_SET=constraints/dfu_top_1333 \
  ECO_PATCHES='$(2)' \
  COMMON_RTL='$(patsubst rtl/%,$(1)/eco/rtl/%,$(COMMON_RTL))' \
  PART_RTL='$(patsubst rtl/%,$(1)/eco/rtl/%,$(PART_RTL))' \
  TOP_RTL='$(patsubst rtl/%,$(1)/eco/rtl/%,$(TOP_RTL)) $(1)/eco/rtl/top/dfu_revision.sv' \
  RESET_MODELS='$(1)/eco/models/asap7_tie_cells.sv' RESET_PLUSARGS=+id=44465502 \
  PART_TRIAL=b15 TOP_TRIAL=b15 PART_CTS_TCL=flow/part/cts_gated.tcl \
  PART_ROUTE_TCL="flow/part/route_pockets.tcl flow/part/notch_pockets.tcl" \
  PART_SPARES_TCL=flow/part/spares.tcl TOP_SPARES_TCL=flow/top/spares.tcl \
  TOP_FLOW_SDC=constraints/dfu_top_1333_flow.sdc TOP_VT_TCL=flow/top/vt_balance.tcl \
  TOP_PLACE_DONT_USE='$(B15_TOP_DONT_USE)' \
  TOP_FLOORPLAN_TCL=flow/top/floorplan_strips.tcl \
  TOP_FLOORPLAN_FILES="flow/top/floorplan_strips.tcl flow/top/floorplan_fixed_pins.tcl flow/top/pin_places.tcl flow/top/trials/g1200.tcl flow/top/trials/b13.tcl" \
  MAIN_PERIOD_PS=$(B15_PERIOD_PS) G1200_STAGE=1 TOP_PNR_THREADS=$(B15_TOP_THREADS) $(B15_EXTRA_VARS)
B15_VARS = $(call b15_vars,$(B15),$(B15_PATCHES))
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

# THE TOP AHEAD OF ITS PARTITION
# The grade's top synthesized and placed against release 1.3's partition
# views, in a folder of its own, to judge its classes before the grade's
# partition is routed. The grade's top itself reads the grade's views.
B15_PREVIEW := $(BUILD)/b15_preview
B15_PREVIEW_VARS = $(call b15_vars,$(B15_PREVIEW),$(B15_PATCHES)) \
  TOP_PART_VIEWS=$(B13)/part

b15-preview-%:
	+@$(MAKE) --no-print-directory $(B15_PREVIEW_VARS) eco-rtl
	+@$(MAKE) --no-print-directory $(B15_PREVIEW_VARS) $*

# The grade's placed levels by class, as for release 1.4's RTL above: the
# partition and the top placed ahead of it.
B15_PLACED_PATHS := $(B15)/paths_placed

.PHONY: b15-paths-placed
b15-paths-placed: $(B15_PLACED_PATHS)/part.txt $(B15_PLACED_PATHS)/top.txt
	@for level in part top; do cat $(B15_PLACED_PATHS)/$$level.txt; done

$(B15_PLACED_PATHS)/part.rpt: $(B15)/part/place/place.odb scripts/path_classes.tcl
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) PATHS_THREADS=$(B15_PATHS_THREADS) PATHS_LEVEL=part PATHS_PLACED=1 \
	  PATHS_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' PATHS_DB=$< \
	  PATHS_SDC=constraints/dfu_part_1333_func.sdc PATHS_SLACK=$(B15_PATHS_BOUND) PATHS_OUT=$@.new \
	  $(PNR_RUN) scripts/path_classes.tcl > $(@D)/part.log 2>&1 || { tail -20 $(@D)/part.log; exit 1; }
	@mv $@.new $@

$(B15_PLACED_PATHS)/top.rpt: $(B15_PREVIEW)/top/3_place.odb scripts/path_classes.tcl
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) PATHS_THREADS=$(B15_PATHS_THREADS) PATHS_LEVEL=top PATHS_PLACED=1 \
	  PATHS_LIBS='$(SLOW_LIBS) $(MACRO_LIBS) $(B13)/part/dfu_part_slow.lib' PATHS_DB=$< \
	  PATHS_SDC=constraints/dfu_top_1333_func.sdc PATHS_SLACK=$(B15_PATHS_BOUND) PATHS_OUT=$@.new \
	  $(PNR_RUN) scripts/path_classes.tcl > $(@D)/top.log 2>&1 || { tail -20 $(@D)/top.log; exit 1; }
	@mv $@.new $@

$(B15_PLACED_PATHS)/%.txt: $(B15_PLACED_PATHS)/%.rpt scripts/path_classes.py
	@python3 scripts/path_classes.py $< --bound $(B15_PATHS_BOUND) \
	  --title "the grade's RTL placed at 750 ps, $*, SS, func, ideal clocks" > $@.new
	@mv $@.new $@

# SIGN-OFF RUNS
# The grade's own configurations. The top's run reads the partition's report
# for its levels and power.
.PHONY: b15-part-signoff b15-top-signoff signoff-1.5 handoff-1.5
B15_SIGNOFF_JOBS ?= 6
# --record writes the runs' figures into runs/signoff.csv
B15_SIGNOFF_ARGS ?=

b15-part-signoff: b15-rtl
	+@$(call b15_make,part-gds part-views)
	signoff run signoff/dfu_part_1333.toml -j $(B15_SIGNOFF_JOBS) $(B15_SIGNOFF_ARGS) --out $(BUILD)/signoff/dfu_part_1333

b15-top-signoff: b15-rtl
	+@$(call b15_make,part-views top-gds $(B15)/top/final_overlap.txt)
	@test -f $(BUILD)/signoff/dfu_part_1333/report.json || { echo "the grade's partition sign-off run is missing"; exit 1; }
	signoff run signoff/dfu_top_1333.toml -j $(B15_SIGNOFF_JOBS) $(B15_SIGNOFF_ARGS) --out $(BUILD)/signoff/dfu_top_1333

# SPARE MAPS
# Written from each level's final database, and checked against the final
# DEF, which the check reads on its own; as for release 1.3.
.PHONY: b15-spare-maps b15-check-spares b15-check-spares-fails
B15_PART_FINAL := $(B15)/part/route
B15_TOP_FINAL := $(B15)/top

$(B15)/part/spare_map.tsv: $(B15_PART_FINAL)/route.def flow/spare_map.tcl flow/spares.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) SPARE_DB=$(B15_PART_FINAL)/route.odb SPARE_MAP=$@ \
	  $(PNR_RUN) flow/spare_map.tcl > $(B15)/part/spare_map.log 2>&1 || { tail -20 $(B15)/part/spare_map.log; exit 1; }

$(B15)/top/spare_map.tsv: $(B15_TOP_FINAL)/6_final.def flow/spare_map.tcl flow/spares.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) SPARE_DB=$(B15_TOP_FINAL)/6_final.odb SPARE_MAP=$@ SPARE_PART_LEF=$(B15)/part/dfu_part.lef \
	  $(PNR_RUN) flow/spare_map.tcl > $(B15)/top/spare_map.log 2>&1 || { tail -20 $(B15)/top/spare_map.log; exit 1; }

b15-spare-maps: b15-rtl
	+@$(call b15_make,$(B15_PART_FINAL)/route.def $(B15_TOP_FINAL)/6_final.def)
	+@$(MAKE) --no-print-directory $(B15)/part/spare_map.tsv $(B15)/top/spare_map.tsv
	@cp $(B15)/part/spare_map.tsv runs/spare_map_part_1333.tsv
	@cp $(B15)/top/spare_map.tsv runs/spare_map_top_1333.tsv

b15-check-spares: b15-spare-maps
	@python3 scripts/check_spares.py $(B15_PART_FINAL)/route.def $(B15)/part/spare_map.tsv $(B13_SPARE_LEFS) \
	  --clusters 10 --reach $(B13_PART_REACH) > $(B15)/part/spares_check.txt || { cat $(B15)/part/spares_check.txt; exit 1; }
	@tail -1 $(B15)/part/spares_check.txt
	@python3 scripts/check_spares.py $(B15_TOP_FINAL)/6_final.def $(B15)/top/spare_map.tsv $(B13_SPARE_LEFS) \
	  --clusters 29 --reach $(B13_TOP_REACH) --revision --revision-value 0x02 > $(B15)/top/spares_check.txt \
	  || { cat $(B15)/top/spares_check.txt; exit 1; }
	@tail -1 $(B15)/top/spares_check.txt

# The check must refuse a spare with a driven output, a missing spare and an
# untied input, at each level.
b15-check-spares-fails: b15-spare-maps
	@mkdir -p $(B15)/part/broken $(B15)/top/broken
	@for case in driven-output missing untied; do \
	  python3 scripts/break_spares.py $(B15_PART_FINAL)/route.def --break $$case -o $(B15)/part/broken/$$case.def > /dev/null; \
	  if python3 scripts/check_spares.py $(B15)/part/broken/$$case.def $(B15)/part/spare_map.tsv $(B13_SPARE_LEFS) \
	      --clusters 10 --reach $(B13_PART_REACH) > $(B15)/part/broken/$$case.txt; then \
	    cat $(B15)/part/broken/$$case.txt; echo "the spare check passed a partition with a $$case spare"; exit 1; fi; \
	  echo "partition, $$case: $$(grep FAIL $(B15)/part/broken/$$case.txt | head -1)"; \
	  python3 scripts/break_spares.py $(B15_TOP_FINAL)/6_final.def --break $$case -o $(B15)/top/broken/$$case.def > /dev/null; \
	  if python3 scripts/check_spares.py $(B15)/top/broken/$$case.def $(B15)/top/spare_map.tsv $(B13_SPARE_LEFS) \
	      --clusters 29 --reach $(B13_TOP_REACH) --revision --revision-value 0x02 > $(B15)/top/broken/$$case.txt; then \
	    cat $(B15)/top/broken/$$case.txt; echo "the spare check passed a top with a $$case spare"; exit 1; fi; \
	  echo "top, $$case: $$(grep FAIL $(B15)/top/broken/$$case.txt | head -1)"; done
	@echo "the spare check refused every broken layout, as it must"

# EQUIVALENCE
# The partition's routed netlist, spares and all, against the grade's RTL.
.PHONY: b15-part-equiv
b15-part-equiv: b15-rtl
	+@$(call b15_make,$(B15)/part/route/route.def part-synth)
	$(call equivalence,dfu_part,$(B15)/part/equivalence,$(B15)/part/synth/files.f,$(B15)/part/route/route.v,$(B15)/part/synth/stages,$(EQUIVALENCE_THREADS))

# PROJECT CHECKS
# Flat timing, port budgets, skew, SLVT, utilization and the rest on the
# grade's sign-off runs and netlists.
B15_CHECK_VARS = FLAT_TOP_RUN=$(BUILD)/signoff/dfu_top_1333 FLAT_PART_RUN=$(BUILD)/signoff/dfu_part_1333

# HAND-OFF
# As for release 1.3, with the grade's constraint set and its budget notes
# beside the partition's views, and the spare maps.
B15_HANDOFF := $(BUILD)/handoff_1.5
B15_PART_CONSTRAINTS := constraints/common.sdc $(wildcard constraints/dfu_part_1333_*.sdc)

handoff-1.5: b15-spare-maps
	+@$(call b15_make,HANDOFF=$(B15_HANDOFF) handoff-1.0)
	@cp $(B15)/part/route/route.def $(B15_HANDOFF)/dfu_part/dfu_part.def
	@cp $(B15)/top/6_final.def $(B15_HANDOFF)/dfu_top/dfu_top.def
	@cp $(B15)/part/spare_map.tsv $(B15_HANDOFF)/dfu_part/spare_map.tsv
	@cp $(B15)/top/spare_map.tsv $(B15_HANDOFF)/dfu_top/spare_map.tsv
	@mkdir -p $(B15_HANDOFF)/dfu_part/constraints
	@cp $(B15_PART_CONSTRAINTS) doc/budgets.rst $(B15_HANDOFF)/dfu_part/constraints/
	@for level in dfu_part dfu_top; do \
	  (cd $(B15_HANDOFF)/$$level && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS.new \
	  && mv SHA256SUMS.new SHA256SUMS); done
	@ls -R $(B15_HANDOFF) | tr '\n' ' ' | fold -s -w 100; echo

# The grade from a clean checkout: both levels, both whole sign-off runs, the
# project's own checks on its layouts and the hand-off, each run even when an
# earlier one failed.
signoff-1.5:
	+@scripts/run_checks.sh \
	  $(call signoff_step,b15-part-signoff,b15-part-signoff) \
	  $(call signoff_step,b15-top-signoff,b15-top-signoff) \
	  $(call signoff_step,b15-part-equiv,b15-part-equiv) \
	  $(call signoff_step,check-spares,b15-check-spares) \
	  $(call signoff_step,check-spares-fails,b15-check-spares-fails) \
	  $(call signoff_step,flat-timing,b15-flat-timing $(B15_CHECK_VARS)) \
	  $(call signoff_step,check-port-budgets,b15-check-port-budgets $(B15_CHECK_VARS)) \
	  $(call signoff_step,check-port-budgets-fails,b15-check-port-budgets-fails $(B15_CHECK_VARS)) \
	  $(call signoff_step,check-skew,b15-check-skew $(B15_CHECK_VARS)) \
	  $(call signoff_step,check-skew-fails,b15-check-skew-fails $(B15_CHECK_VARS)) \
	  $(call signoff_step,check-slvt,b15-check-slvt $(B15_CHECK_VARS)) \
	  $(call signoff_step,check-slvt-fails,b15-check-slvt-fails $(B15_CHECK_VARS)) \
	  $(call signoff_step,check-utilization,b15-check-utilization $(B15_CHECK_VARS)) \
	  $(call signoff_step,check-utilization-fails,b15-check-utilization-fails $(B15_CHECK_VARS)) \
	  $(call signoff_step,check-marker-shapes,b15-check-marker-shapes $(B15_CHECK_VARS)) \
	  $(call signoff_step,check-marker-shapes-fails,b15-check-marker-shapes-fails $(B15_CHECK_VARS)) \
	  $(call signoff_step,check-floorplan,b15-check-floorplan) \
	  $(call signoff_step,check-top,b15-check-top) \
	  $(call signoff_step,check-pin-places,b15-check-pin-places) \
	  $(call signoff_step,check-sources,b15-check-sources) \
	  $(call signoff_step,reset-check,b15-reset-check $(B15_CHECK_VARS)) \
	  $(call signoff_step,reset-check-netlist,b15-reset-check-netlist $(B15_CHECK_VARS)) \
	  $(call signoff_step,scan-shift-part,b15-scan-shift-part) \
	  $(call signoff_step,scan-shift-part-fails,b15-scan-shift-part-fails) \
	  $(call signoff_step,scan-shift-top,b15-scan-shift-top) \
	  $(call signoff_step,scan-shift-top-fails,b15-scan-shift-top-fails) \
	  $(call signoff_step,handoff-1.5,handoff-1.5)

# PICTURES
# Each level's placed cells, with the spare cells drawn over them.
.PHONY: b15-pictures
b15-pictures: runs/b15_part.png runs/b15_top.png

runs/b15_part.png: $(B15)/part/spare_map.tsv scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py --def $(B15)/part/route/route.def --map $(B15)/part/spare_map.tsv \
	  --lef $(SC_LEFS) $(MACRO_LEFS) -o $@ --resolution 0.15

runs/b15_top.png: $(B15)/top/spare_map.tsv scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py --def $(B15)/top/6_final.def --map $(B15)/top/spare_map.tsv \
	  --lef $(SC_LEFS) $(LEF_DIR)/$(BANK_MACRO).lef $(B15)/part/dfu_part.lef -o $@ --resolution 0.3

# PINS OF RELEASE 1.1
.PHONY: b15-check-pin-places
b15-check-pin-places: b15-rtl
	+@$(call b15_make,$(B15)/top/6_final.def)
	@python3 scripts/top_pin_places.py $(B15)/top/6_final.def --check flow/top/pin_places.tcl \
	  > $(B15)/top/pin_places.txt || { cat $(B15)/top/pin_places.txt; exit 1; }
	@tail -1 $(B15)/top/pin_places.txt

# THE STRIPS BESIDE THE BANKS
# Release 1.4's and the grade's top sign-off runs compared: the drop and the
# power in the four strips between the bank rows and the notches, which the
# grade keeps free of clock tree buffers.
.PHONY: b15-ir-strips
b15-ir-strips:
	python3 scripts/ir_compare.py --before $(BUILD)/signoff/dfu_top_1200_rev2 $(B14)/layout/6_final.def \
	  --after $(BUILD)/signoff/dfu_top_1333 $(B15)/top/6_final.def \
	  --strip 71.4 109.9 69.8 72.4 --strip 129.9 168.4 69.8 72.4 \
	  --strip 71.4 109.9 167.3 169.9 --strip 129.9 168.4 167.3 169.9

# The grade's signed-off layouts at 750 ps by class, flat, as release 1.4's
# above: the record's table of classes against the plan.
B15_AFTER := $(B15)/after

.PHONY: b15-paths-after
b15-paths-after: $(B15_AFTER)/flat.txt
	@cat $<

$(B15_AFTER)/flat.rpt: scripts/path_classes.tcl constraints/dfu_top_1333_func.sdc $(BUILD)/signoff/dfu_top_1333/report.json
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) PATHS_THREADS=$(B15_PATHS_THREADS) PATHS_LEVEL=flat \
	  PATHS_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' \
	  PATHS_TOP_NETLIST=$(BUILD)/signoff/dfu_top_1333/layout/final.v PATHS_PART_NETLIST=$(BUILD)/signoff/dfu_part_1333/layout/final.v \
	  PATHS_TOP_SPEF=$(BUILD)/signoff/dfu_top_1333/parasitics/SS.spef PATHS_PART_SPEF=$(BUILD)/signoff/dfu_part_1333/parasitics/SS.spef \
	  PATHS_SDC=constraints/dfu_top_1333_func.sdc PATHS_SLACK=$(B15_PATHS_BOUND) PATHS_OUT=$@.new \
	  $(PNR_RUN) scripts/path_classes.tcl > $(@D)/flat.log 2>&1 || { tail -20 $(@D)/flat.log; exit 1; }
	@mv $@.new $@

$(B15_AFTER)/flat.txt: $(B15_AFTER)/flat.rpt scripts/path_classes.py
	@python3 scripts/path_classes.py $< --bound $(B15_PATHS_BOUND) --title "the grade at 750 ps, flat, SS, func" > $@.new
	@mv $@.new $@
