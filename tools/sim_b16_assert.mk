# DEPTH FRAME RELEASE ASSERTION OF RELEASE 1.6
# The changed RTL with the changed bench, in the simulator, and a copy whose
# look-ahead ready misses a frame end in the port register, so that one beat
# is counted before the frame is released. It must fail on a_frame_release.
B16_ASSERT_BUILD := $(B16)/sim_assert

# $(call b16_break,NAME,FILE,SED,TEST,MESSAGE)
define b16_break
	rm -rf $(B16_ASSERT_BUILD)/$(1) && mkdir -p $(B16_ASSERT_BUILD)/$(1) && cp -r $(B16)/eco/rtl $(B16_ASSERT_BUILD)/$(1)/rtl; \
	cp $(B16_ASSERT_BUILD)/$(1)/rtl/top/$(2) $(B16_ASSERT_BUILD)/$(1)/before.sv; \
	sed -i $(3) $(B16_ASSERT_BUILD)/$(1)/rtl/top/$(2); \
	if cmp -s $(B16_ASSERT_BUILD)/$(1)/before.sv $(B16_ASSERT_BUILD)/$(1)/rtl/top/$(2); then echo "$(1): nothing was changed"; exit 1; fi; \
	$(call b16_bench_run,$(abspath $(B16_ASSERT_BUILD)/$(1)/rtl),$(B16_ASSERT_BUILD)/$(1),$(4)); \
	if test "$$(cat $(B16_ASSERT_BUILD)/$(1)/status)" = 0; then tail -5 $(B16_ASSERT_BUILD)/$(1)/sim.log; \
	  echo "$(1): the bench passed"; exit 1; fi; \
	grep -c '$(5)' $(B16_ASSERT_BUILD)/$(1)/sim.log | xargs echo "$(1): assertion failures:"; \
	grep -q '$(5)' $(B16_ASSERT_BUILD)/$(1)/sim.log || { tail -5 $(B16_ASSERT_BUILD)/$(1)/sim.log; echo "$(1): not on its assertion"; exit 1; }
endef

# $(call b16_bench_run,RTL_ROOT,OUT,TEST): the changed bench on an RTL copy,
# leaving sim.log and the exit status in OUT.
define b16_bench_run
	mkdir -p $(2) && $(call b16_floor_files,$(1),$(abspath $(B16)/eco/tb)) > $(2)/files.f; \
	status=0; $(SIM_RUN) -f $(2)/files.f -v $(RESET_CLOCK_GATE) --top dfu_tb +test=$(3) +period_ns=0.75 > $(2)/sim.log 2>&1 || status=$$?; \
	echo $$status > $(2)/status
endef

# The changed RTL with the changed bench passes the runs that press the depth
# input hardest, with a_frame_release in.
.PHONY: b16-depth-assertion b16-depth-assertion-fails
b16-depth-assertion: b16-rtl
	@grep -q 'a_frame_release' $(B16)/eco/rtl/top/dfu_depth.sv || { echo "the changed depth input has no a_frame_release"; exit 1; }
	@if diff $(B15)/eco/rtl/top/dfu_depth.sv $(B16)/eco/rtl/top/dfu_depth.sv | grep -q '^<'; then \
	  echo "the changed depth input differs from release 1.5's by more than added lines"; exit 1; fi
	@for test in stalls pressure; do \
	  $(call b16_bench_run,$(abspath $(B16)/eco/rtl),$(B16_ASSERT_BUILD)/rtl_$$test,$$test); \
	  test "$$(cat $(B16_ASSERT_BUILD)/rtl_$$test/status)" = 0 && test "$$(tail -1 $(B16_ASSERT_BUILD)/rtl_$$test/sim.log)" = "BENCH PASS" \
	    || { tail -20 $(B16_ASSERT_BUILD)/rtl_$$test/sim.log; exit 1; }; done
	@echo "the changed RTL passes the stalls and pressure runs with a_frame_release"

b16-depth-assertion-fails: b16-depth-assertion
	@$(call b16_break,early_count,dfu_depth.sv,'s/ || (port_pixel \&\& frame_end_after)//',stalls,was released)
	@echo "the bench refused a beat counted before its frame's release on a_frame_release, as it must"
