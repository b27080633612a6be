# RELEASE 1.3: THE ECO-READY BASE
# The 1200 MHz grade with spare cells at both levels, the revision field and
# the three margin fixes, built by this same makefile with a build folder of
# its own, the grade's constraint sets, the base's settings overlays
# (flow/part/trials/b13.tcl and flow/top/trials/b13.tcl) and the patched RTL
# of release 1.1 with the revision field.
B13 := $(BUILD)/b13
B13_RTL := $(B13)/eco/rtl
B13_PATCHES := eco/shift_checks.patch eco/window_clock_gates.patch eco/revision_field.patch
B13_VARS = BUILD=$(B13) PART_SDC_SET=constraints/dfu_part_1200 TOP_SDC_SET=constraints/dfu_top_1200 \
  ECO_PATCHES='$(B13_PATCHES)' \
  COMMON_RTL='$(patsubst rtl/%,$(B13_RTL)/%,$(COMMON_RTL))' \
  PART_RTL='$(patsubst rtl/%,$(B13_RTL)/%,$(PART_RTL))' \
  TOP_RTL='$(patsubst rtl/%,$(B13_RTL)/%,$(TOP_RTL)) $(B13_RTL)/top/dfu_revision.sv' \
  RESET_MODELS='$(B13)/eco/models/asap7_tie_cells.sv' \
  PART_TRIAL=b13 TOP_TRIAL=b13 PART_CTS_TCL=flow/part/cts_gated.tcl \
  PART_ROUTE_TCL="flow/part/route_pockets.tcl flow/part/notch_pockets.tcl" \
  PART_SPARES_TCL=flow/part/spares.tcl TOP_SPARES_TCL=flow/top/spares.tcl \
  TOP_FLOW_SDC=constraints/dfu_top_1200_flow.sdc TOP_VT_TCL=flow/top/vt_recover.tcl \
  TOP_PLACE_DONT_USE='$(G1200_TOP_DONT_USE)' \
  TOP_FLOORPLAN_TCL=flow/top/floorplan_fixed_pins.tcl \
  TOP_FLOORPLAN_FILES="flow/top/floorplan_fixed_pins.tcl flow/top/pin_places.tcl flow/top/trials/g1200.tcl" \
  MAIN_PERIOD_PS=$(G1200_PERIOD_PS) G1200_STAGE=1 $(B13_EXTRA_VARS)

b13_make = $(MAKE) --no-print-directory $(B13_VARS) $(1)

.PHONY: b13-rtl
b13-rtl:
	+@$(call b13_make,eco-rtl)

# Any target of the flow, for the base: make b13-part-synth, and so on.
b13-%: b13-rtl
	+@$(call b13_make,$*)

# SIGN-OFF RUNS
# The base's own configurations. The top's run reads the partition's report
# for its levels and power.
.PHONY: b13-part-signoff b13-top-signoff signoff-1.3 handoff-1.3
B13_SIGNOFF_JOBS ?= 6
# --record writes the runs' figures into runs/signoff.csv
B13_SIGNOFF_ARGS ?=

b13-part-signoff: b13-rtl
	+@$(call b13_make,part-gds part-views)
	signoff run signoff/dfu_part_1200_base.toml -j $(B13_SIGNOFF_JOBS) $(B13_SIGNOFF_ARGS) --out $(BUILD)/signoff/dfu_part_1200_base

b13-top-signoff: b13-rtl
	+@$(call b13_make,part-views top-gds $(B13)/top/final_overlap.txt)
	@test -f $(BUILD)/signoff/dfu_part_1200_base/report.json || { echo "the base's partition sign-off run is missing"; exit 1; }
	signoff run signoff/dfu_top_1200_base.toml -j $(B13_SIGNOFF_JOBS) $(B13_SIGNOFF_ARGS) --out $(BUILD)/signoff/dfu_top_1200_base

# SPARE MAPS
# Written from each level's final database, and checked against the final
# DEF, which the check reads on its own.
.PHONY: b13-spare-maps b13-check-spares b13-check-spares-fails
B13_PART_FINAL := $(B13)/part/route
B13_TOP_FINAL := $(B13)/top
B13_SPARE_LEFS := $(addprefix --lef ,$(SC_LEFS))
B13_PART_REACH := 30
B13_TOP_REACH := 40

$(B13)/part/spare_map.tsv: $(B13_PART_FINAL)/route.def flow/spare_map.tcl flow/spares.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) SPARE_DB=$(B13_PART_FINAL)/route.odb SPARE_MAP=$@ \
	  $(PNR_RUN) flow/spare_map.tcl > $(B13)/part/spare_map.log 2>&1 || { tail -20 $(B13)/part/spare_map.log; exit 1; }

$(B13)/top/spare_map.tsv: $(B13_TOP_FINAL)/6_final.def flow/spare_map.tcl flow/spares.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) SPARE_DB=$(B13_TOP_FINAL)/6_final.odb SPARE_MAP=$@ SPARE_PART_LEF=$(B13)/part/dfu_part.lef \
	  $(PNR_RUN) flow/spare_map.tcl > $(B13)/top/spare_map.log 2>&1 || { tail -20 $(B13)/top/spare_map.log; exit 1; }

b13-spare-maps: b13-rtl
	+@$(call b13_make,$(B13_PART_FINAL)/route.def $(B13_TOP_FINAL)/6_final.def)
	+@$(MAKE) --no-print-directory $(B13)/part/spare_map.tsv $(B13)/top/spare_map.tsv
	@cp $(B13)/part/spare_map.tsv runs/spare_map_part.tsv
	@cp $(B13)/top/spare_map.tsv runs/spare_map_top.tsv

b13-check-spares: b13-spare-maps
	@python3 scripts/check_spares.py $(B13_PART_FINAL)/route.def $(B13)/part/spare_map.tsv $(B13_SPARE_LEFS) \
	  --clusters 10 --reach $(B13_PART_REACH) > $(B13)/part/spares_check.txt || { cat $(B13)/part/spares_check.txt; exit 1; }
	@tail -1 $(B13)/part/spares_check.txt
	@python3 scripts/check_spares.py $(B13_TOP_FINAL)/6_final.def $(B13)/top/spare_map.tsv $(B13_SPARE_LEFS) \
	  --clusters 29 --reach $(B13_TOP_REACH) --revision > $(B13)/top/spares_check.txt || { cat $(B13)/top/spares_check.txt; exit 1; }
	@tail -1 $(B13)/top/spares_check.txt

# The check must refuse a spare with a driven output and a missing spare.
b13-check-spares-fails: b13-spare-maps
	@mkdir -p $(B13)/part/broken
	@for case in driven-output missing untied; do \
	  python3 scripts/break_spares.py $(B13_PART_FINAL)/route.def --break $$case -o $(B13)/part/broken/$$case.def > /dev/null; \
	  if python3 scripts/check_spares.py $(B13)/part/broken/$$case.def $(B13)/part/spare_map.tsv $(B13_SPARE_LEFS) \
	      --clusters 10 --reach $(B13_PART_REACH) > $(B13)/part/broken/$$case.txt; then \
	    cat $(B13)/part/broken/$$case.txt; echo "the spare check passed a layout with a $$case spare"; exit 1; fi; \
	  echo "$$case: $$(grep FAIL $(B13)/part/broken/$$case.txt | head -1)"; done
	@echo "the spare check refused every broken layout, as it must"

# EQUIVALENCE
# The partition's routed netlist, spares and all, against the patched RTL.
.PHONY: b13-part-equiv
b13-part-equiv: b13-rtl
	+@$(call b13_make,$(B13)/part/route/route.def part-synth)
	$(call equivalence,dfu_part,$(B13)/part/equivalence,$(B13)/part/synth/files.f,$(B13)/part/route/route.v,$(B13)/part/synth/stages,$(EQUIVALENCE_THREADS))

# PROJECT CHECKS
# As for the grade, on the base's sign-off runs and netlists.
B13_CHECK_VARS = FLAT_TOP_RUN=$(BUILD)/signoff/dfu_top_1200_base FLAT_PART_RUN=$(BUILD)/signoff/dfu_part_1200_base

# HAND-OFF
# As for the grade, with the spare maps beside each level's database.
B13_HANDOFF := $(BUILD)/handoff_1.3

handoff-1.3: b13-spare-maps
	+@$(call b13_make,HANDOFF=$(B13_HANDOFF) handoff-1.0)
	@cp $(B13)/part/route/route.def $(B13_HANDOFF)/dfu_part/dfu_part.def
	@cp $(B13)/top/6_final.def $(B13_HANDOFF)/dfu_top/dfu_top.def
	@cp $(B13)/part/spare_map.tsv $(B13_HANDOFF)/dfu_part/spare_map.tsv
	@cp $(B13)/top/spare_map.tsv $(B13_HANDOFF)/dfu_top/spare_map.tsv
	@mkdir -p $(B13_HANDOFF)/dfu_part/constraints
	@cp $(G1200_PART_CONSTRAINTS) $(B13_HANDOFF)/dfu_part/constraints/
	@for level in dfu_part dfu_top; do \
	  (cd $(B13_HANDOFF)/$$level && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS.new \
	  && mv SHA256SUMS.new SHA256SUMS); done
	@ls -R $(B13_HANDOFF) | tr '\n' ' ' | fold -s -w 100; echo

# The base from a clean checkout: both levels, both whole sign-off runs, the
# project's own checks on its layouts and the hand-off, each run even when an
# earlier one failed.
signoff-1.3:
	+@scripts/run_checks.sh \
	  $(call signoff_step,b13-part-signoff,b13-part-signoff) \
	  $(call signoff_step,b13-top-signoff,b13-top-signoff) \
	  $(call signoff_step,b13-part-equiv,b13-part-equiv) \
	  $(call signoff_step,check-spares,b13-check-spares) \
	  $(call signoff_step,check-spares-fails,b13-check-spares-fails) \
	  $(call signoff_step,trial-revision,b13-top-trial-revision) \
	  $(call signoff_step,trial-spare,b13-part-trial-spare) \
	  $(call signoff_step,flat-timing,b13-flat-timing $(B13_CHECK_VARS)) \
	  $(call signoff_step,check-port-budgets,b13-check-port-budgets $(B13_CHECK_VARS)) \
	  $(call signoff_step,check-port-budgets-fails,b13-check-port-budgets-fails $(B13_CHECK_VARS)) \
	  $(call signoff_step,check-skew,b13-check-skew $(B13_CHECK_VARS)) \
	  $(call signoff_step,check-skew-fails,b13-check-skew-fails $(B13_CHECK_VARS)) \
	  $(call signoff_step,check-slvt,b13-check-slvt $(B13_CHECK_VARS)) \
	  $(call signoff_step,check-slvt-fails,b13-check-slvt-fails $(B13_CHECK_VARS)) \
	  $(call signoff_step,check-utilization,b13-check-utilization $(B13_CHECK_VARS)) \
	  $(call signoff_step,check-utilization-fails,b13-check-utilization-fails $(B13_CHECK_VARS)) \
	  $(call signoff_step,check-marker-shapes,b13-check-marker-shapes $(B13_CHECK_VARS)) \
	  $(call signoff_step,check-marker-shapes-fails,b13-check-marker-shapes-fails $(B13_CHECK_VARS)) \
	  $(call signoff_step,check-floorplan,b13-check-floorplan) \
	  $(call signoff_step,check-top,b13-check-top) \
	  $(call signoff_step,check-pin-places,b13-check-pin-places) \
	  $(call signoff_step,check-sources,b13-check-sources) \
	  $(call signoff_step,reset-check,b13-reset-check $(B13_CHECK_VARS)) \
	  $(call signoff_step,reset-check-netlist,b13-reset-check-netlist $(B13_CHECK_VARS)) \
	  $(call signoff_step,scan-shift-part,b13-scan-shift-part) \
	  $(call signoff_step,scan-shift-part-fails,b13-scan-shift-part-fails) \
	  $(call signoff_step,scan-shift-top,b13-scan-shift-top) \
	  $(call signoff_step,scan-shift-top-fails,b13-scan-shift-top-fails) \
	  $(call signoff_step,handoff-1.3,handoff-1.3)

# PICTURES
# Each level's placed cells, with the spare cells drawn over them.
.PHONY: b13-pictures
b13-pictures: runs/b13_part.png runs/b13_top.png

runs/b13_part.png: $(B13)/part/spare_map.tsv scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py --def $(B13)/part/route/route.def --map $(B13)/part/spare_map.tsv \
	  --lef $(SC_LEFS) $(MACRO_LEFS) -o $@ --resolution 0.15

runs/b13_top.png: $(B13)/top/spare_map.tsv scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py --def $(B13)/top/6_final.def --map $(B13)/top/spare_map.tsv \
	  --lef $(SC_LEFS) $(LEF_DIR)/$(BANK_MACRO).lef $(B13)/part/dfu_part.lef -o $@ --resolution 0.3

# PINS OF RELEASE 1.1
.PHONY: b13-check-pin-places
b13-check-pin-places: b13-rtl
	+@$(call b13_make,$(B13)/top/6_final.def)
	@python3 scripts/top_pin_places.py $(B13)/top/6_final.def --check flow/top/pin_places.tcl \
	  > $(B13)/top/pin_places.txt || { cat $(B13)/top/pin_places.txt; exit 1; }
	@tail -1 $(B13)/top/pin_places.txt
