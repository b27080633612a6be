# The partition's synthesis script, libraries, exclusions and effort, with
# dfu_part read from its timing view or kept as a black box.
# $(call synthesize_top,OUT,FILE_LIST,SDC,MACRO_LIBS,BLACKBOXES,THREADS)
define synthesize_top
	@mkdir -p $(1)
	SYNTH_TOP=dfu_top SYNTH_OUT=$(1) SYNTH_FILE_LIST=$(2) SYNTH_SDC=$(3) \
	SYNTH_MACRO_LIBS='$(4)' SYNTH_BLACKBOXES='$(5)' SYNTH_THREADS=$(6) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_FIGURES='$(TOP_SYNTH_FIGURES)' \
	SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_DONT_USE='$(DONT_USE)' \
	TECH_LEF=$(TECH_LEF) SC_LEFS='$(SC_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' \
	SET_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	$(SYNTH) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(1)/synth.log
endef

# Release 1.7's top lost 35 to 80 ps of the synthesis estimate's margin on
# its slicer paths once routed, so its synthesis lengthens the paths between
# registers by 5%.
B17_TOP_SYNTH_FIGURES := derate 0.05

# scan_en is held by case analysis in the functional SDC, and the router's
# repair leaves such ports unbuffered unless told.
TOP_REPAIR_DESIGN_ARGS := -case_ports

# CLOCK TREE
# The tree builder's own skew bound, and its step that evens out a standing
# tree, which the top's clock tree script sources when named here.
TOP_CTS_ARGS := -max_skew 40
TOP_CTS_HOOK := tools/top_cts.tcl

# EXTRACTION
# Timing sees extracted wires at once, without a SPEF round trip.
TOP_EXTRACT_ARGS := -for_timing

# METAL CHANGE
# The router's own steps for the change's scratch route, its wiring check on
# the spliced database, and its rule check over the whole changed top.
ECO_ROUTE_HOOK := tools/eco_route.tcl
ECO_CHECK_HOOK := tools/eco_check.tcl
ECO_DRC_TCL := tools/eco_drc.tcl
