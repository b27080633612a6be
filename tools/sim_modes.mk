# SHIFT MODE AND ZERO FRAME SIZES
# tests/modes/dfu_modes_tb.sv on a release's RTL copy: a shift in the middle
# of a frame must leave the design's assertions quiet and the frames after a
# reset as they were, and a zero frame width or height must keep both streams
# running. Each run takes a minute or two.
MODES_BUILD := $(SIM_BUILD)/modes
MODES_BENCH := tests/modes/dfu_modes_tb.sv

# $(call modes_run,COPY,OUT,TEST,PERIOD_NS) runs one test on the RTL and
# models of a patched copy and leaves sim.log and the exit status in OUT.
define modes_run
	mkdir -p $(2) && { echo $(abspath $(1))/rtl/common/dfu_pkg.sv; \
	  find $(abspath $(1))/rtl -name '*.sv' ! -name dfu_pkg.sv | sort; \
	  find $(abspath $(1))/models -name '*.sv' | sort; echo $(abspath $(MODES_BENCH)); } > $(2)/files.f; \
	status=0; $(SIM_RUN) --stop-after-errors 20 -f $(2)/files.f -v $(RESET_CLOCK_GATE) --top dfu_modes_tb +test=$(3) +period_ns=$(4) \
	  > $(2)/sim.log 2>&1 || status=$$?; echo $$status > $(2)/status
endef

# $(call modes_pass,NAME,COPY,PERIOD_NS,TESTS)
define modes_pass
	@failed=; for test in $(4); do out=$(abspath $(MODES_BUILD))/$(1)/$$test; \
	  $(call modes_run,$(2),$$out,$$test,$(3)); \
	  if test "$$(cat $$out/status)" = 0 && grep -qx 'MODES PASS' $$out/sim.log; then \
	    grep -E '^(FIGURE|MODES)' $$out/sim.log | sed "s/^/$(1) $$test: /"; \
	  else tail -8 $$out/sim.log; echo "$(1) $$test: failed"; failed=1; fi; \
	done; test -z "$$failed"
endef

.PHONY: eco-shift-mode eco-modes eco-modes-fails b13-shift-mode b14-shift-mode b15-shift-mode b16-shift-mode \
  b17-modes b17-modes-fails
eco-shift-mode: eco-rtl
	$(call modes_pass,eco,$(ECO),0.943,shift)

# Release 1.1: zero frame sizes and shift mode
eco-modes: eco-rtl
	$(call modes_pass,eco,$(ECO),0.943,zero_width zero_height shift)

b13-shift-mode: b13-rtl
	$(call modes_pass,b13,$(B13)/eco,0.833,shift)

b14-shift-mode: b14-rtl
	$(call modes_pass,b14,$(B14)/eco,0.833,shift)

b15-shift-mode: b15-rtl
	$(call modes_pass,b15,$(B15)/eco,0.75,shift)

b16-shift-mode: b16-rtl
	$(call modes_pass,b16,$(B16)/eco,0.75,shift)

b17-modes: b17-rtl
	$(call modes_pass,b17,$(B17)/eco,0.75,zero_width zero_height shift)

# Release 1.7's and release 1.1's RTL without each mend must fail: without
# the zero size patch on a stall of the streams, without the shift patches on
# one of the design's own assertions.
# $(call modes_copy,NAME,PATCHES) patches a copy of the locked RTL.
define modes_copy
	@rm -rf $(MODES_BUILD)/$(1) && mkdir -p $(MODES_BUILD)/$(1)/copy && cp -r rtl models $(MODES_BUILD)/$(1)/copy/
	@for patch in $(2); do \
	  patch -s -p1 -d $(MODES_BUILD)/$(1)/copy < $$patch || { echo "$$patch does not apply"; exit 1; }; done
endef

# $(call modes_caught,NAME,TEST,PATTERN,PERIOD_NS)
define modes_caught
	@out=$(abspath $(MODES_BUILD))/$(1)/$(2); $(call modes_run,$(MODES_BUILD)/$(1)/copy,$$out,$(2),$(4)); \
	if test "$$(cat $$out/status)" = 0 && grep -qx 'MODES PASS' $$out/sim.log; then \
	  tail -5 $$out/sim.log; echo "$(1) $(2): the test passed the unmended RTL"; exit 1; fi; \
	grep -m 3 -E '$(3)' $$out/sim.log || { tail -8 $$out/sim.log; echo "$(1) $(2): failed, but not on $(3)"; exit 1; }; \
	echo "$(1) $(2): caught"
endef

b17-modes-fails:
	$(call modes_copy,b17_without_zero_size,$(filter-out eco/zero_size.patch,$(B17_PATCHES)))
	$(call modes_caught,b17_without_zero_size,zero_width,MODES FAIL,0.75)
	$(call modes_caught,b17_without_zero_size,zero_height,MODES FAIL|completed frames waiting,0.75)
	$(call modes_copy,b17_without_shift_checks,$(filter-out eco/shift_checks.patch eco/shift_checks_streams.patch,$(B17_PATCHES)))
	$(call modes_caught,b17_without_shift_checks,shift,ERROR: [^ ]*/rtl/(common|part|top)/,0.75)

eco-modes-fails:
	$(call modes_copy,eco_without_zero_size,$(ECO_UNMENDED_PATCHES))
	$(call modes_caught,eco_without_zero_size,zero_width,MODES FAIL,0.943)
	$(call modes_caught,eco_without_zero_size,zero_height,MODES FAIL|completed frames waiting,0.943)
	$(call modes_copy,eco_without_shift_checks,$(filter-out eco/shift_checks.patch,$(ECO_PATCHES)))
	$(call modes_caught,eco_without_shift_checks,shift,ERROR: [^ ]*/rtl/(common|part|top)/,0.943)
