# RELEASE 1.7: THE GRADE'S FULL-MASK REVISION
# Release 1.6's function from synthesis at 750 ps at both levels, in a build
# folder of its own, by release 1.5's flow with the changes that the
# specification names (Release 1.7: full-mask revision): the floor as
# synthesized logic, the stream port registers on a clock branch of their
# own, the top's spare clusters placed for reach, and room in the top's hold
# and SLVT. Releases 1.5 and 1.6 keep their folders.
B17 := $(BUILD)/b17
B17_PATCHES := $(B16_PATCHES) eco/revision_4.patch eco/zero_size.patch
B17_TB_PATCHES := $(B16_TB_PATCHES) eco/revision_4_tb.patch
B17_MODEL_PATCH := $(B16_MODEL_PATCH)
B17_VARS = $(call b15_vars,$(B17),$(B17_PATCHES)) RESET_PLUSARGS=+id=44465504 \
  TOP_TRIAL=b17 TOP_SPARES_TCL=flow/top/spares_reach.tcl TOP_FLOW_SDC=constraints/dfu_top_1333_rev4_flow.sdc \
  TOP_SYNTH_FIGURES='$(B17_TOP_SYNTH_FIGURES)' TOP_VT_TCL=flow/top/vt_ready.tcl \
  PART_EARLY_CONFIG=signoff/dfu_part_1333_rev4.toml TOP_EARLY_CONFIG=signoff/dfu_top_1333_rev4.toml \
  TOP_PART_VIEWS=$(B17_BASE)/part \
  TOP_FLOORPLAN_FILES="flow/top/floorplan_strips.tcl flow/top/floorplan_fixed_pins.tcl flow/top/pin_places.tcl flow/top/trials/g1200.tcl flow/top/trials/b13.tcl flow/top/trials/b15.tcl"
b17_make = $(MAKE) --no-print-directory $(B17_VARS) $(1)

# THE PARTITION UNDER THE TOP'S LAYOUT
# The zero size mend changes logic inside the partition alone, so the top
# keeps the layout made against the partition without it, built here in a
# folder of its own. Its abstract must equal the release's byte for byte; the
# top's GDS, sign-off run, flat timing and port budgets take the mended
# partition.
B17_BASE := $(B17)/base
B17_BASE_VARS = $(call b15_vars,$(B17_BASE),$(filter-out eco/zero_size.patch,$(B17_PATCHES))) RESET_PLUSARGS=+id=44465504

.PHONY: b17-base-views
b17-base-views:
	+@$(MAKE) --no-print-directory $(B17_BASE_VARS) eco-rtl part-views

# RTL, TESTBENCH AND MODEL
# The RTL copy first: its rule clears the folder's old testbench copy.
.PHONY: b17-rtl
b17-rtl:
	+@$(call b17_make,eco-rtl)
	+@$(MAKE) --no-print-directory $(B17)/eco/tb/patched $(B17)/eco/model/patched

$(B17)/eco/tb.sha: FORCE
	$(call write_stamp,$(sort $(shell find tb -type f)) $(B17_TB_PATCHES))

$(B17)/eco/tb/patched: $(B17)/eco/tb.sha $(B17)/eco/rtl/patched
	@rm -rf $(B17)/eco/tb && mkdir -p $(B17)/eco
	@cp -r tb $(B17)/eco/tb
	@for patch in $(B17_TB_PATCHES); do \
	  patch -s -p1 -d $(B17)/eco < $$patch || { echo "$$patch does not apply"; exit 1; }; done
	@printf '%s\n' $(B17_TB_PATCHES) > $@
	@echo "testbench patched in $(B17)/eco/tb: $(B17_TB_PATCHES)"

$(B17)/eco/model.sha: FORCE
	$(call write_stamp,$(sort $(shell find model -type f -name '*.py')) $(B17_MODEL_PATCH))

$(B17)/eco/model/patched: $(B17)/eco/model.sha
	@rm -rf $(B17)/eco/model && mkdir -p $(B17)/eco
	@cp -r model $(B17)/eco/model
	@patch -s -p1 -d $(B17)/eco < $(B17_MODEL_PATCH) || { echo "$(B17_MODEL_PATCH) does not apply"; exit 1; }
	@echo $(B17_MODEL_PATCH) > $@
	@echo "model patched in $(B17)/eco/model: $(B17_MODEL_PATCH)"

# SIGN-OFF RUNS
# The top's run reads the partition's report for its levels and power.
.PHONY: b17-part-signoff b17-top-signoff signoff-1.7 handoff-1.7
B17_SIGNOFF_JOBS ?= 6
# --record writes the runs' figures into runs/signoff.csv
B17_SIGNOFF_ARGS ?=

b17-part-signoff: b17-rtl
	+@$(call b17_make,part-gds part-views)
	signoff run signoff/dfu_part_1333_rev4.toml -j $(B17_SIGNOFF_JOBS) $(B17_SIGNOFF_ARGS) --out $(BUILD)/signoff/dfu_part_1333_rev4

b17-top-signoff: b17-rtl b17-abstract-compare
	+@$(call b17_make,part-views top-gds $(B17)/top/final_overlap.txt)
	@test -f $(BUILD)/signoff/dfu_part_1333_rev4/report.json || { echo "the release's partition sign-off run is missing"; exit 1; }
	signoff run signoff/dfu_top_1333_rev4.toml -j $(B17_SIGNOFF_JOBS) $(B17_SIGNOFF_ARGS) --out $(BUILD)/signoff/dfu_top_1333_rev4

# Any target of the flow, for the release: make b17-part-synth, and so on.
# The top's stages read the partition's abstract, so it is compared with
# release 1.5's first.
b17-%: b17-rtl
	+@$(call b17_make,$*)

b17-top-%: b17-abstract-compare
	+@$(call b17_make,top-$*)

# THE TOP AHEAD OF ITS PARTITION
# The release's top synthesized, placed and clocked against release 1.5's
# partition views, whose ports this release keeps, in a folder of its own:
# the port branch and the spare reach judged before the release's
# partition is routed. The release's top itself reads its own views.
B17_PREVIEW := $(BUILD)/b17_preview
B17_PREVIEW_VARS = $(subst $(B17),$(B17_PREVIEW),$(B17_VARS)) TOP_PART_VIEWS=$(B15)/part

b17-preview-%:
	+@$(MAKE) --no-print-directory $(B17_PREVIEW_VARS) eco-rtl
	+@$(MAKE) --no-print-directory $(B17_PREVIEW_VARS) $*

# STREAM INPUT MARGINS
# Flat setup at SS and the top's own hold at FF from each stream input group,
# on sign-off's netlists and parasitics, with the reference pin's and the
# capturing register's clock arrivals. Release 1.5's layouts miss both
# margins, so the check must fail on them; that case reads release 1.5's
# sign-off runs, which the release's own run from a clean checkout does not
# build, so it runs beside them (make b15-part-signoff b15-top-signoff).
B17_TOP_RUN := $(BUILD)/signoff/dfu_top_1333_rev4
B17_PART_RUN := $(BUILD)/signoff/dfu_part_1333_rev4
B17_STREAM_SETUP := 15
B17_STREAM_HOLD := 10

# $(call stream_margins,OUT,TOP_RUN,PART_RUN,PART_FAST_LIB)
define stream_margins
	@mkdir -p $(1)
	@MARGIN_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' MARGIN_TOP_NETLIST=$(2)/layout/final.v MARGIN_TOP_SPEF=$(2)/parasitics/SS.spef \
	  MARGIN_PART_NETLIST=$(3)/layout/final.v MARGIN_PART_SPEF=$(3)/parasitics/SS.spef \
	  MARGIN_SDC=constraints/dfu_top_1333_func.sdc MARGIN_DELAY=max MARGIN_TARGET=$(B17_STREAM_SETUP) \
	  MARGIN_OUT=$(1)/flat_SS.txt $(PNR_RUN) scripts/stream_margins.tcl > $(1)/flat_SS.log 2>&1 || { tail -20 $(1)/flat_SS.log; exit 1; }
	@MARGIN_LIBS='$(FAST_LIBS) $(MACRO_LIBS) $(4)' MARGIN_TOP_NETLIST=$(2)/layout/final.v MARGIN_TOP_SPEF=$(2)/parasitics/FF.spef \
	  MARGIN_PART_NETLIST= MARGIN_PART_SPEF= \
	  MARGIN_SDC=constraints/dfu_top_1333_func.sdc MARGIN_DELAY=min MARGIN_TARGET=$(B17_STREAM_HOLD) \
	  MARGIN_OUT=$(1)/top_FF.txt $(PNR_RUN) scripts/stream_margins.tcl > $(1)/top_FF.log 2>&1 || { tail -20 $(1)/top_FF.log; exit 1; }
	@cat $(1)/flat_SS.txt $(1)/top_FF.txt
endef

.PHONY: b17-stream-margins b17-stream-margins-fails
b17-stream-margins:
	$(call stream_margins,$(B17)/stream_margins,$(B17_TOP_RUN),$(B17_PART_RUN),$(B17)/part/dfu_part_fast.lib)
	@grep -q '^stream margins: PASS' $(B17)/stream_margins/flat_SS.txt && grep -q '^stream margins: PASS' $(B17)/stream_margins/top_FF.txt

b17-stream-margins-fails:
	$(call stream_margins,$(B17)/stream_margins_fails,$(BUILD)/signoff/dfu_top_1333,$(BUILD)/signoff/dfu_part_1333,$(B15)/part/dfu_part_fast.lib)
	@if grep -q '^stream margins: PASS' $(B17)/stream_margins_fails/flat_SS.txt && grep -q '^stream margins: PASS' $(B17)/stream_margins_fails/top_FF.txt; then \
	  echo "the margin check passed release 1.5's layouts, which miss both margins"; exit 1; fi
	@echo "the margin check refused release 1.5's layouts, as it must"

# SCAN CHAINS
# Every flop of each level on a chain but the spare flops, which the spare
# rules leave off (specification, Release 1.3: how spares are built); the
# check names every flop that no chain reaches. A copy of each final netlist
# with one flop taken off its chain must fail it, naming that flop.
B17_PART_NETLIST := $(B17)/part/route/route.v
B17_TOP_NETLIST := $(B17)/top/6_final.v
B17_SCAN_ALLOWED := 'spare_c*_flop_*'

.PHONY: b17-scan-check b17-scan-check-fails
b17-scan-check:
	@test -f $(B17_PART_NETLIST) && test -f $(B17_TOP_NETLIST) || { echo "a final netlist of the release is missing"; exit 1; }
	@mkdir -p $(B17)/scan
	@python3 -B tests/scan/trace_chains.py $(B17_PART_NETLIST) --top dfu_part --clocks clk clk clk clk \
	  --off-chain-allowed $(B17_SCAN_ALLOWED) > $(B17)/scan/part.txt || { cat $(B17)/scan/part.txt; exit 1; }
	@python3 -B tests/scan/trace_chains.py $(B17_TOP_NETLIST) $(B17_PART_NETLIST) --top dfu_top --clocks clk clk clk clk reg_clk \
	  --off-chain-allowed $(B17_SCAN_ALLOWED) > $(B17)/scan/top.txt || { cat $(B17)/scan/top.txt; exit 1; }
	@for level in part top; do grep -v '^OFF\|^GATE' $(B17)/scan/$$level.txt; done

b17-scan-check-fails:
	@mkdir -p $(B17)/scan/broken
	@python3 -B tests/scan/break_chain.py $(B17_PART_NETLIST) --top dfu_part -o $(B17)/scan/broken/part.v > $(B17)/scan/broken/part_cut.txt
	@python3 -B tests/scan/break_chain.py $(B17_TOP_NETLIST) $(B17_PART_NETLIST) --top dfu_top -o $(B17)/scan/broken/top.v > $(B17)/scan/broken/top_cut.txt
	@if python3 -B tests/scan/trace_chains.py $(B17)/scan/broken/part.v --top dfu_part \
	    --off-chain-allowed $(B17_SCAN_ALLOWED) > $(B17)/scan/broken/part.txt; then \
	  echo "the scan check passed a partition with a flop off its chain"; exit 1; fi
	@if python3 -B tests/scan/trace_chains.py $(B17)/scan/broken/top.v $(B17_PART_NETLIST) --top dfu_top \
	    --off-chain-allowed $(B17_SCAN_ALLOWED) > $(B17)/scan/broken/top.txt; then \
	  echo "the scan check passed a top with a flop off its chain"; exit 1; fi
	@for level in part top; do \
	  flop=$$(head -1 $(B17)/scan/broken/$${level}_cut.txt); \
	  grep -qF "FAIL off chain: $$flop " $(B17)/scan/broken/$$level.txt || { echo "the $$level check did not name $$flop"; exit 1; }; \
	  echo "$$level: $$(grep -F 'FAIL off chain' $(B17)/scan/broken/$$level.txt)"; done
	@echo "the scan check refused each netlist with a flop taken off its chain, as it must"

# SPARE MAPS
# Written from each level's final database and checked against the final
# DEF, which the check reads on its own; none is in use.
.PHONY: b17-spare-maps b17-check-spares b17-check-spares-fails
B17_PART_FINAL := $(B17)/part/route
B17_TOP_FINAL := $(B17)/top

$(B17)/part/spare_map.tsv: $(B17_PART_FINAL)/route.def flow/spare_map.tcl flow/spares.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) SPARE_DB=$(B17_PART_FINAL)/route.odb SPARE_MAP=$@ \
	  $(PNR_RUN) flow/spare_map.tcl > $(B17)/part/spare_map.log 2>&1 || { tail -20 $(B17)/part/spare_map.log; exit 1; }

$(B17)/top/spare_map.tsv: $(B17_TOP_FINAL)/6_final.def flow/spare_map.tcl flow/spares.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) SPARE_DB=$(B17_TOP_FINAL)/6_final.odb SPARE_MAP=$@ SPARE_PART_LEF=$(B17)/part/dfu_part.lef \
	  $(PNR_RUN) flow/spare_map.tcl > $(B17)/top/spare_map.log 2>&1 || { tail -20 $(B17)/top/spare_map.log; exit 1; }

b17-spare-maps: b17-rtl
	+@$(call b17_make,$(B17_PART_FINAL)/route.def $(B17_TOP_FINAL)/6_final.def)
	+@$(MAKE) --no-print-directory $(B17)/part/spare_map.tsv $(B17)/top/spare_map.tsv
	@cp $(B17)/part/spare_map.tsv runs/spare_map_part_rev4.tsv
	@cp $(B17)/top/spare_map.tsv runs/spare_map_top_rev4.tsv

b17-check-spares: b17-spare-maps
	@python3 scripts/check_spares.py $(B17_PART_FINAL)/route.def $(B17)/part/spare_map.tsv $(B13_SPARE_LEFS) \
	  --clusters 10 --reach $(B13_PART_REACH) > $(B17)/part/spares_check.txt || { cat $(B17)/part/spares_check.txt; exit 1; }
	@tail -1 $(B17)/part/spares_check.txt
	@python3 scripts/check_spares.py $(B17_TOP_FINAL)/6_final.def $(B17)/top/spare_map.tsv $(B13_SPARE_LEFS) \
	  --clusters 29 --reach $(B13_TOP_REACH) --revision --revision-value 0x04 > $(B17)/top/spares_check.txt \
	  || { cat $(B17)/top/spares_check.txt; exit 1; }
	@tail -1 $(B17)/top/spares_check.txt

# The check must refuse a spare with a driven output, a missing spare and an
# untied input, at each level.
b17-check-spares-fails: b17-spare-maps
	@mkdir -p $(B17)/part/broken $(B17)/top/broken
	@for case in driven-output missing untied; do \
	  python3 scripts/break_spares.py $(B17_PART_FINAL)/route.def --break $$case -o $(B17)/part/broken/$$case.def > /dev/null; \
	  if python3 scripts/check_spares.py $(B17)/part/broken/$$case.def $(B17)/part/spare_map.tsv $(B13_SPARE_LEFS) \
	      --clusters 10 --reach $(B13_PART_REACH) > $(B17)/part/broken/$$case.txt; then \
	    cat $(B17)/part/broken/$$case.txt; echo "the spare check passed a partition with a $$case spare"; exit 1; fi; \
	  echo "partition, $$case: $$(grep FAIL $(B17)/part/broken/$$case.txt | head -1)"; \
	  python3 scripts/break_spares.py $(B17_TOP_FINAL)/6_final.def --break $$case -o $(B17)/top/broken/$$case.def > /dev/null; \
	  if python3 scripts/check_spares.py $(B17)/top/broken/$$case.def $(B17)/top/spare_map.tsv $(B13_SPARE_LEFS) \
	      --clusters 29 --reach $(B13_TOP_REACH) --revision --revision-value 0x04 > $(B17)/top/broken/$$case.txt; then \
	    cat $(B17)/top/broken/$$case.txt; echo "the spare check passed a top with a $$case spare"; exit 1; fi; \
	  echo "top, $$case: $$(grep FAIL $(B17)/top/broken/$$case.txt | head -1)"; done
	@echo "the spare check refused every broken layout, as it must"

# FOOTPRINT
# The partition's abstract equal to release 1.5's, pins, obstructions and
# outline; the top's pins release 1.1's. The timing views are not compared
# arc by arc: their tables have other sizes than release 1.5's, and the
# budget check on flat timing judges the ports.
.PHONY: b17-abstract-compare b17-check-pin-places
b17-abstract-compare: b17-rtl
	+@$(call b17_make,part-views)
	+@$(MAKE) --no-print-directory b15-part-views
	@python3 scripts/compare_abstracts.py $(B15)/part/dfu_part.lef $(B17)/part/dfu_part.lef > $(B17)/part/abstract_compare.txt \
	  || { cat $(B17)/part/abstract_compare.txt; echo "the abstract differs from release 1.5's"; exit 1; }
	@tail -1 $(B17)/part/abstract_compare.txt
	+@$(MAKE) --no-print-directory b17-base-views
	@cmp -s $(B17_BASE)/part/dfu_part.lef $(B17)/part/dfu_part.lef \
	  || { echo "the abstract differs from that of the partition under the top's layout"; exit 1; }
	@echo "the abstract is that of the partition under the top's layout, byte for byte"

b17-check-pin-places: b17-rtl
	+@$(call b17_make,$(B17)/top/6_final.def)
	@python3 scripts/top_pin_places.py $(B17)/top/6_final.def --check flow/top/pin_places.tcl \
	  > $(B17)/top/pin_places.txt || { cat $(B17)/top/pin_places.txt; exit 1; }
	@tail -1 $(B17)/top/pin_places.txt

# EQUIVALENCE
# The partition's routed netlist, spares and all, against the release's RTL;
# sign-off's own check compares both levels' final netlists with it too.
.PHONY: b17-part-equiv
b17-part-equiv: b17-rtl
	+@$(call b17_make,$(B17)/part/route/route.def part-synth)
	$(call equivalence,dfu_part,$(B17)/part/equivalence,$(B17)/part/synth/files.f,$(B17)/part/route/route.v,$(B17)/part/synth/stages,$(EQUIVALENCE_THREADS))

# CI's early run of the top: its placement reads the partition under its
# layout, without the comparison with release 1.5's abstract, whose RTL copy
# another lane of CI uses.
.PHONY: b17-ci-top-early
b17-ci-top-early: b17-rtl
	+@$(MAKE) --no-print-directory b17-base-views
	+@$(call b17_make,top-early)

# The placed netlist, the last that CI's flow writes, against the release's RTL.
.PHONY: b17-placed-equiv
b17-placed-equiv: b17-rtl
	+@$(call b17_make,part-equiv)

# PROJECT CHECKS
# Flat timing, port budgets, skew, SLVT, utilization and the rest on the
# release's sign-off runs and netlists.
B17_CHECK_VARS = FLAT_TOP_RUN=$(B17_TOP_RUN) FLAT_PART_RUN=$(B17_PART_RUN)

# HAND-OFF
# As for release 1.5, with the release's own databases, the spare maps, the
# partition's constraint set and budget notes, and the change note for the
# SoC.
B17_HANDOFF := $(BUILD)/handoff_1.7

handoff-1.7: b17-spare-maps
	+@$(call b17_make,HANDOFF=$(B17_HANDOFF) handoff-1.0)
	@cp $(B17)/part/route/route.def $(B17_HANDOFF)/dfu_part/dfu_part.def
	@cp $(B17)/top/6_final.def $(B17_HANDOFF)/dfu_top/dfu_top.def
	@cp $(B17)/part/spare_map.tsv $(B17_HANDOFF)/dfu_part/spare_map.tsv
	@cp $(B17)/top/spare_map.tsv $(B17_HANDOFF)/dfu_top/spare_map.tsv
	@mkdir -p $(B17_HANDOFF)/dfu_part/constraints
	@cp $(B15_PART_CONSTRAINTS) doc/budgets.rst $(B17_HANDOFF)/dfu_part/constraints/
	+@$(MAKE) --no-print-directory b17-abstract-compare b17-scan-check
	@python3 scripts/release_note.py --release 1.7 --id 0x44465504 --abstract $(B17)/part/abstract_compare.txt \
	  --scan-part $(B17)/scan/part.txt --scan-top $(B17)/scan/top.txt \
	  --spares-part $(B17)/part/spare_map.tsv --spares-top $(B17)/top/spare_map.tsv -o $(B17_HANDOFF)/change_note.txt
	@cat $(B17_HANDOFF)/change_note.txt
	@for level in dfu_part dfu_top; do \
	  (cd $(B17_HANDOFF)/$$level && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS.new \
	  && mv SHA256SUMS.new SHA256SUMS); done
	@ls -R $(B17_HANDOFF) | tr '\n' ' ' | fold -s -w 100; echo

# The release from a clean checkout: both levels, both whole sign-off runs,
# the project's own checks on its layouts and the hand-off, each run even
# when an earlier one failed.
signoff-1.7:
	+@scripts/run_checks.sh \
	  $(call signoff_step,b17-part-signoff,b17-part-signoff) \
	  $(call signoff_step,b17-top-signoff,b17-top-signoff) \
	  $(call signoff_step,b17-part-equiv,b17-part-equiv) \
	  $(call signoff_step,modes,b17-modes) \
	  $(call signoff_step,modes-fails,b17-modes-fails) \
	  $(call signoff_step,check-spares,b17-check-spares) \
	  $(call signoff_step,check-spares-fails,b17-check-spares-fails) \
	  $(call signoff_step,scan-check,b17-scan-check) \
	  $(call signoff_step,scan-check-fails,b17-scan-check-fails) \
	  $(call signoff_step,stream-margins,b17-stream-margins) \
	  $(call signoff_step,abstract-compare,b17-abstract-compare) \
	  $(call signoff_step,flat-timing,b17-flat-timing $(B17_CHECK_VARS)) \
	  $(call signoff_step,check-port-budgets,b17-check-port-budgets $(B17_CHECK_VARS)) \
	  $(call signoff_step,check-port-budgets-fails,b17-check-port-budgets-fails $(B17_CHECK_VARS)) \
	  $(call signoff_step,ports-compare,b17-ports-compare) \
	  $(call signoff_step,check-skew,b17-check-skew $(B17_CHECK_VARS)) \
	  $(call signoff_step,check-skew-fails,b17-check-skew-fails $(B17_CHECK_VARS)) \
	  $(call signoff_step,check-slvt,b17-check-slvt $(B17_CHECK_VARS)) \
	  $(call signoff_step,check-slvt-fails,b17-check-slvt-fails $(B17_CHECK_VARS)) \
	  $(call signoff_step,check-utilization,b17-check-utilization $(B17_CHECK_VARS)) \
	  $(call signoff_step,check-utilization-fails,b17-check-utilization-fails $(B17_CHECK_VARS)) \
	  $(call signoff_step,check-marker-shapes,b17-check-marker-shapes $(B17_CHECK_VARS)) \
	  $(call signoff_step,check-marker-shapes-fails,b17-check-marker-shapes-fails $(B17_CHECK_VARS)) \
	  $(call signoff_step,check-floorplan,b17-check-floorplan) \
	  $(call signoff_step,check-top,b17-check-top) \
	  $(call signoff_step,check-pin-places,b17-check-pin-places) \
	  $(call signoff_step,check-sources,b17-check-sources) \
	  $(call signoff_step,reset-check,b17-reset-check $(B17_CHECK_VARS)) \
	  $(call signoff_step,reset-check-netlist,b17-reset-check-netlist $(B17_CHECK_VARS)) \
	  $(call signoff_step,scan-shift-part,b17-scan-shift-part) \
	  $(call signoff_step,scan-shift-part-fails,b17-scan-shift-part-fails) \
	  $(call signoff_step,scan-shift-top,b17-scan-shift-top) \
	  $(call signoff_step,scan-shift-top-fails,b17-scan-shift-top-fails) \
	  $(call signoff_step,handoff-1.7,handoff-1.7)

# PICTURES
# Each level's placed cells, with the spare cells drawn over them.
.PHONY: b17-pictures
b17-pictures: runs/b17_part.png runs/b17_top.png runs/b17_part_route.png runs/b17_top_route.png

# Each level's routed layout: cells, macros and wires.
runs/b17_part_route.png: $(B17)/part/route/route.def flow/part/picture.tcl
	@mkdir -p $(B17)/part/picture
	$(call part_picture,$(B17)/part/route/route.def,$(B17)/part/picture,0.2)

runs/b17_top_route.png: $(B17)/top/6_final.def flow/top/route_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) TOP_VTS='L R SL' PART_LEF=$(B17)/part/dfu_part.lef \
	  IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_RESOLUTION=0.5 \
	  openroad -exit -no_init flow/top/route_image.tcl > $(B17)/top/route_image.log 2>&1 || { tail -30 $(B17)/top/route_image.log; exit 1; }

runs/b17_part.png: $(B17)/part/spare_map.tsv scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py --def $(B17)/part/route/route.def --map $(B17)/part/spare_map.tsv \
	  --lef $(SC_LEFS) $(MACRO_LEFS) -o $@ --resolution 0.15

runs/b17_top.png: $(B17)/top/spare_map.tsv scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py --def $(B17)/top/6_final.def --map $(B17)/top/spare_map.tsv \
	  --lef $(SC_LEFS) $(LEF_DIR)/$(BANK_MACRO).lef $(B17)/part/dfu_part.lef -o $@ --resolution 0.3

# PORT SLACKS AGAINST RELEASE 1.6
# Each port group's least setup and hold margin to the budget set, worst copy
# and corner, against release 1.6's flat run (runs/port_budgets_rev3.txt).
.PHONY: b17-ports-compare
b17-ports-compare:
	@test -f $(B17)/flat/port_budgets.txt || { echo "no port budget report of release 1.7: make b17-check-port-budgets first"; exit 1; }
	@python3 scripts/compare_port_budgets.py runs/port_budgets_rev3.txt $(B17)/flat/port_budgets.txt --names 1.6 1.7 \
	  > $(B17)/flat/ports_compare.txt || { cat $(B17)/flat/ports_compare.txt; exit 1; }
	@cat $(B17)/flat/ports_compare.txt

# RELEASE 1.5'S TOP FLOW ON THIS RELEASE'S NETLIST
# The release's RTL and partition views with release 1.5's top settings,
# spare stage and layout constraints, in a folder of its own: what the
# release's own top changes cost or gain against the same netlist.
B17_FLOW15 := $(BUILD)/b17_flow15
B17_FLOW15_VARS = $(call b15_vars,$(B17_FLOW15),$(B17_PATCHES)) RESET_PLUSARGS=+id=44465504 TOP_PART_VIEWS=$(B17)/part

b17-flow15-%:
	+@$(MAKE) --no-print-directory $(B17_FLOW15_VARS) eco-rtl
	+@$(MAKE) --no-print-directory $(B17_FLOW15_VARS) $*
