# THE 1200 MHZ GRADE
# Release 1.1's function at 833 ps in release 1.1's footprint, built from
# synthesis at both levels in build folders of its own, so that the 1.06 GHz
# builds are untouched. The grade runs this same makefile again with its own
# build folder, constraint sets, settings overlays (flow/part/trials/g1200.tcl
# and flow/top/trials/g1200.tcl) and the patched RTL of release 1.1 without
# its zero frame size mend, as the grade was released.
G1200 := $(BUILD)/g1200
G1200_RTL := $(G1200)/eco/rtl
G1200_PERIOD_PS := 833
# The top's repair buffers in SLVT took its share to 24.8% against the 25%
# limit; in LVT the top closed with more setup margin and 23.0%.
G1200_TOP_DONT_USE := $(PLACE_DONT_USE) BUF*_ASAP7_75t_SL
G1200_VARS = BUILD=$(G1200) PART_SDC_SET=constraints/dfu_part_1200 TOP_SDC_SET=constraints/dfu_top_1200 \
  ECO_PATCHES='$(ECO_UNMENDED_PATCHES)' \
  COMMON_RTL='$(patsubst rtl/%,$(G1200_RTL)/%,$(COMMON_RTL))' \
  PART_RTL='$(patsubst rtl/%,$(G1200_RTL)/%,$(PART_RTL))' \
  TOP_RTL='$(patsubst rtl/%,$(G1200_RTL)/%,$(TOP_RTL))' \
  PART_TRIAL=g1200 TOP_TRIAL=g1200 PART_CTS_TCL=flow/part/cts_gated.tcl \
  PART_ROUTE_TCL="flow/part/route_pockets.tcl flow/part/notch_pockets.tcl" \
  TOP_PLACE_DONT_USE='$(G1200_TOP_DONT_USE)' \
  TOP_FLOORPLAN_TCL=flow/top/floorplan_fixed_pins.tcl \
  TOP_FLOORPLAN_FILES="flow/top/floorplan_fixed_pins.tcl flow/top/pin_places.tcl" \
  MAIN_PERIOD_PS=$(G1200_PERIOD_PS) G1200_STAGE=1 $(G1200_EXTRA_VARS)

g1200_make = $(MAKE) --no-print-directory $(G1200_VARS) $(1)

.PHONY: g1200-rtl
g1200-rtl:
	+@$(call g1200_make,eco-rtl)

# Any target of the flow, for the grade: make g1200-part-synth, and so on.
g1200-%: g1200-rtl
	+@$(call g1200_make,$*)

# SIGN-OFF RUNS
# The grade's own configurations, in the main build's sign-off folder. The
# top's run reads the partition's report for its levels and power.
.PHONY: g1200-part-signoff g1200-top-signoff signoff-1200 handoff-1200
G1200_SIGNOFF_JOBS ?= 6
# --record writes the runs' figures into runs/signoff.csv
G1200_SIGNOFF_ARGS ?=

g1200-part-signoff: g1200-rtl
	+@$(call g1200_make,part-gds part-views)
	signoff run signoff/dfu_part_1200.toml -j $(G1200_SIGNOFF_JOBS) $(G1200_SIGNOFF_ARGS) --out $(BUILD)/signoff/dfu_part_1200

g1200-top-signoff: g1200-rtl
	+@$(call g1200_make,part-views top-gds $(G1200)/top/final_overlap.txt)
	@test -f $(BUILD)/signoff/dfu_part_1200/report.json || { echo "the grade's partition sign-off run is missing"; exit 1; }
	signoff run signoff/dfu_top_1200.toml -j $(G1200_SIGNOFF_JOBS) $(G1200_SIGNOFF_ARGS) --out $(BUILD)/signoff/dfu_top_1200

# PROJECT CHECKS
# Flat timing and the port, skew and SLVT checks on both sign-off runs of the
# grade; scan shift and the four-state reset check on its netlists. The
# grade's RTL lists already name the patched copy, so the reset check takes
# the checkout as its root.
G1200_CHECK_VARS = FLAT_TOP_RUN=$(BUILD)/signoff/dfu_top_1200 FLAT_PART_RUN=$(BUILD)/signoff/dfu_part_1200

# HAND-OFF
# As for the 1.06 GHz releases, with the routed DEF of each level and the
# partition's constraint set beside the stand-alone SDC.
G1200_HANDOFF := $(BUILD)/handoff_1200
G1200_PART_CONSTRAINTS := constraints/common.sdc $(wildcard constraints/dfu_part_1200_*.sdc)

handoff-1200: g1200-rtl
	+@$(call g1200_make,HANDOFF=$(G1200_HANDOFF) handoff-1.0)
	@cp $(G1200)/part/route/route.def $(G1200_HANDOFF)/dfu_part/dfu_part.def
	@cp $(G1200)/top/6_final.def $(G1200_HANDOFF)/dfu_top/dfu_top.def
	@mkdir -p $(G1200_HANDOFF)/dfu_part/constraints
	@cp $(G1200_PART_CONSTRAINTS) $(G1200_HANDOFF)/dfu_part/constraints/
	@for level in dfu_part dfu_top; do \
	  (cd $(G1200_HANDOFF)/$$level && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS.new \
	  && mv SHA256SUMS.new SHA256SUMS); done
	@ls -R $(G1200_HANDOFF) | tr '\n' ' ' | fold -s -w 100; echo

# The grade from a clean checkout: both levels, both whole sign-off runs and
# the project's own checks on the grade's layouts, each run even when an
# earlier one failed. The grade keeps release 1.1's outline, so the
# utilization check fails as it does there.
signoff-1200:
	+@scripts/run_checks.sh \
	  $(call signoff_step,g1200-part-signoff,g1200-part-signoff) \
	  $(call signoff_step,g1200-top-signoff,g1200-top-signoff) \
	  $(call signoff_step,g1200-part-equiv,g1200-part-equiv) \
	  $(call signoff_step,flat-timing,g1200-flat-timing $(G1200_CHECK_VARS)) \
	  $(call signoff_step,check-port-budgets,g1200-check-port-budgets $(G1200_CHECK_VARS)) \
	  $(call signoff_step,check-port-budgets-fails,g1200-check-port-budgets-fails $(G1200_CHECK_VARS)) \
	  $(call signoff_step,check-skew,g1200-check-skew $(G1200_CHECK_VARS)) \
	  $(call signoff_step,check-skew-fails,g1200-check-skew-fails $(G1200_CHECK_VARS)) \
	  $(call signoff_step,check-slvt,g1200-check-slvt $(G1200_CHECK_VARS)) \
	  $(call signoff_step,check-slvt-fails,g1200-check-slvt-fails $(G1200_CHECK_VARS)) \
	  $(call signoff_step,check-utilization,g1200-check-utilization $(G1200_CHECK_VARS)) \
	  $(call signoff_step,check-utilization-fails,g1200-check-utilization-fails $(G1200_CHECK_VARS)) \
	  $(call signoff_step,check-marker-shapes,g1200-check-marker-shapes $(G1200_CHECK_VARS)) \
	  $(call signoff_step,check-marker-shapes-fails,g1200-check-marker-shapes-fails $(G1200_CHECK_VARS)) \
	  $(call signoff_step,check-floorplan,g1200-check-floorplan) \
	  $(call signoff_step,check-top,g1200-check-top) \
	  $(call signoff_step,check-pin-places,g1200-check-pin-places) \
	  $(call signoff_step,check-pin-places-fails,g1200-check-pin-places-fails) \
	  $(call signoff_step,check-sources,g1200-check-sources) \
	  $(call signoff_step,reset-check,g1200-reset-check $(G1200_CHECK_VARS)) \
	  $(call signoff_step,reset-check-fails,reset-check-fails) \
	  $(call signoff_step,reset-check-netlist,g1200-reset-check-netlist $(G1200_CHECK_VARS)) \
	  $(call signoff_step,scan-shift-part,g1200-scan-shift-part) \
	  $(call signoff_step,scan-shift-part-fails,g1200-scan-shift-part-fails) \
	  $(call signoff_step,scan-shift-top,g1200-scan-shift-top) \
	  $(call signoff_step,scan-shift-top-fails,g1200-scan-shift-top-fails) \
	  $(call signoff_step,handoff-1200,handoff-1200)

# PICTURES
# Each level of the grade as routed, drawn as for the 1.06 GHz releases.
.PHONY: g1200-pictures
g1200-pictures: runs/g1200_part.png runs/g1200_top.png

runs/g1200_part.png: $(G1200)/part/route/route.def flow/part/picture.tcl
	$(call part_picture,$<,$(G1200)/part/route,0.25)

runs/g1200_top.png: $(G1200)/top/6_final.def flow/top/route_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) TOP_VTS='L R SL' PART_LEF=$(G1200)/part/dfu_part.lef \
	  IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_RESOLUTION=0.5 \
	  openroad -exit -no_init flow/top/route_image.tcl > $(G1200)/top/route_image.log 2>&1 \
	  || { tail -30 $(G1200)/top/route_image.log; exit 1; }

# PINS OF RELEASE 1.1
# The grade's top floorplan puts every signal pin where release 1.1's top has
# it, from flow/top/pin_places.tcl, which this writes from release 1.1's
# final top layout. The check compares the grade's final top with the file,
# and must refuse a top with one pin moved.
.PHONY: top-pin-places g1200-check-pin-places g1200-check-pin-places-fails
top-pin-places: $(TOP)/6_final.def scripts/top_pin_places.py
	python3 scripts/top_pin_places.py $< -o flow/top/pin_places.tcl

g1200-check-pin-places: g1200-rtl
	+@$(call g1200_make,$(G1200)/top/6_final.def)
	@python3 scripts/top_pin_places.py $(G1200)/top/6_final.def --check flow/top/pin_places.tcl \
	  > $(G1200)/top/pin_places.txt || { cat $(G1200)/top/pin_places.txt; exit 1; }
	@tail -1 $(G1200)/top/pin_places.txt

g1200-check-pin-places-fails: g1200-rtl
	+@$(call g1200_make,$(G1200)/top/6_final.def)
	@mkdir -p $(G1200)/top/broken
	@python3 scripts/check_top_break.py $(G1200)/top/6_final.def --pin-east m_rgb_tvalid \
	  -o $(G1200)/top/broken/pin_moved.def > /dev/null
	@if python3 scripts/top_pin_places.py $(G1200)/top/broken/pin_moved.def --check flow/top/pin_places.tcl \
	    > $(G1200)/top/broken/pin_places.txt; then \
	  cat $(G1200)/top/broken/pin_places.txt; echo "the pin place check passed a moved pin"; exit 1; fi
	@grep FAIL $(G1200)/top/broken/pin_places.txt | head -2
	@echo "the pin place check refused a moved pin, as it must"
