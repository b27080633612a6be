# The partition's synthesis script, libraries, exclusions and effort, with
# dfu_part read from its timing view or kept as a black box.
# $(call synthesize_top,OUT,FILE_LIST,SDC,MACRO_LIBS,BLACKBOXES,THREADS)
define synthesize_top
	@mkdir -p $(1)
	SYNTH_TOP=dfu_top SYNTH_OUT=$(1) SYNTH_FILE_LIST=$(2) SYNTH_SDC=$(3) \
	SYNTH_MACRO_LIBS='$(4)' SYNTH_BLACKBOXES='$(5)' SYNTH_THREADS=$(6) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_DONT_USE='$(DONT_USE)' \
	TECH_LEF=$(TECH_LEF) SC_LEFS='$(SC_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' \
	SET_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	$(SYNTH) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(1)/synth.log
endef
