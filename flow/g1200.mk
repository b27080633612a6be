# THE 1200 MHZ GRADE
# Release 1.1's function at 833 ps in release 1.1's footprint, built from
# synthesis at both levels in build folders of its own, so that the 1.06 GHz
# builds are untouched. The grade runs this same makefile again with its own
# build folder, constraint sets, settings overlays (flow/part/trials/g1200.tcl
# and flow/top/trials/g1200.tcl) and the patched RTL of release 1.1.
G1200 := $(BUILD)/g1200
G1200_RTL := $(G1200)/eco/rtl
G1200_PERIOD_PS := 833
G1200_VARS = BUILD=$(G1200) PART_SDC_SET=constraints/dfu_part_1200 TOP_SDC_SET=constraints/dfu_top_1200 \
  COMMON_RTL='$(patsubst rtl/%,$(G1200_RTL)/%,$(COMMON_RTL))' \
  PART_RTL='$(patsubst rtl/%,$(G1200_RTL)/%,$(PART_RTL))' \
  TOP_RTL='$(patsubst rtl/%,$(G1200_RTL)/%,$(TOP_RTL))' \
  PART_TRIAL=g1200 TOP_TRIAL=g1200 PART_CTS_TCL=flow/part/cts_gated.tcl \
  PART_ROUTE_TCL="flow/part/route_pockets.tcl flow/part/notch_pockets.tcl" \
  MAIN_PERIOD_PS=$(G1200_PERIOD_PS) G1200_STAGE=1 $(G1200_EXTRA_VARS)

g1200_make = $(MAKE) --no-print-directory $(G1200_VARS) $(1)

.PHONY: g1200-rtl
g1200-rtl:
	+@$(call g1200_make,eco-rtl)

# Any target of the flow, for the grade: make g1200-part-synth, and so on.
g1200-%: g1200-rtl
	+@$(call g1200_make,$*)
