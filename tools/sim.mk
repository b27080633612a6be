# SIMULATOR
# Threads are pinned so that runs repeat. Every run takes seconds.
SIM_THREADS ?= 2
SIM_SEED ?= 1
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) --timescale 1ns/1ps
SIM_BUILD := $(BUILD)/sim
SIM_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell

.PHONY: reset-check reset-check-fails reset-check-netlist reset-check-netlist-fails \
  scan-shift-part scan-shift-part-fails scan-shift-top scan-shift-top-fails

# RESET CHECK
# dfu_top's RTL from an unknown start, with the kit's clock gate model.
RESET_BUILD := $(SIM_BUILD)/reset
RESET_RTL = $(COMMON_RTL) $(PART_RTL) $(TOP_RTL) models/$(WINDOW_MACRO).sv models/$(BANK_MACRO).sv $(RESET_MODELS)
RESET_BENCH := tests/reset/dfu_reset_tb.sv
RESET_PATCHES := $(sort $(wildcard tests/reset/*.patch))
RESET_CLOCK_GATE := $(SIM_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
# The RTL's root, a patched copy for an ECO
RESET_RTL_ROOT ?= $(CURDIR)
# Models that a patched RTL adds, beside the macros'
RESET_MODELS ?=
# Plusargs of the reset bench, such as a later revision's +id=HEX
RESET_PLUSARGS ?=

# $(call reset_run,RTL_ROOT,OUT) leaves sim.log and the exit status in OUT.
define reset_run
	mkdir -p $(2) && printf '%s\n' $(addprefix $(1)/,$(RESET_RTL)) $(abspath $(RESET_BENCH)) > $(2)/files.f; \
	status=0; $(SIM_RUN) -f $(2)/files.f -v $(RESET_CLOCK_GATE) --top dfu_reset_tb $(RESET_PLUSARGS) > $(2)/sim.log 2>&1 || status=$$?; \
	echo $$status > $(2)/status
endef

# The bench's own failures, without times, for comparing two runs.
reset_failures = sed -n 's/.*\(RESET FAIL .*\) at [0-9.]* ns$$/\1/p' $(1) | sort -u

reset-check:
	@$(call reset_run,$(RESET_RTL_ROOT),$(RESET_BUILD)/rtl)
	@grep -E 'RESET (PASS|FAIL)|unknown|rose|acknowledged' $(RESET_BUILD)/rtl/sim.log || tail -20 $(RESET_BUILD)/rtl/sim.log
	@test "$$(cat $(RESET_BUILD)/rtl/status)" = 0 && grep -qx 'RESET PASS' $(RESET_BUILD)/rtl/sim.log

# Each patch takes one reset out of a copy of the RTL. The bench must fail on
# the copy with a failure that the unchanged RTL does not show.
reset-check-fails:
	@test -n "$(RESET_PATCHES)" || { echo "no patch in tests/reset"; exit 1; }
	@$(call reset_run,$(CURDIR),$(RESET_BUILD)/rtl)
	@$(call reset_failures,$(RESET_BUILD)/rtl/sim.log) > $(RESET_BUILD)/rtl/failures.txt
	@for patch in $(RESET_PATCHES); do \
	  name=$$(basename $$patch .patch); copy=$(abspath $(RESET_BUILD))/$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl models $$copy/; \
	  patch -s -p1 -d $$copy < $$patch || { echo "$$name: the patch does not apply"; exit 1; }; \
	  $(call reset_run,$$copy,$$copy); \
	  $(call reset_failures,$$copy/sim.log) > $$copy/failures.txt; \
	  new=$$(comm -13 $(RESET_BUILD)/rtl/failures.txt $$copy/failures.txt); \
	  if [ "$$(cat $$copy/status)" = 0 ] || [ -z "$$new" ]; then \
	    echo "$$name: the reset check did not catch the lost reset"; exit 1; fi; \
	  echo "$$name: caught"; echo "$$new" | head -3 | sed 's/^/  /'; \
	done

# SCAN SHIFT
# The kit ships models of its R cells only. The L and SL cells behave alike,
# so the library is copied once for each threshold voltage.
SCAN_CELLS := $(SIM_BUILD)/cells/asap7_cells.v
SCAN_CELL_SOURCES := $(addprefix $(SIM_CELL_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
SCAN_MACRO_MODELS := models/$(WINDOW_MACRO).sv models/$(BANK_MACRO).sv

$(SCAN_CELLS): tests/scan/cell_library.py $(SCAN_CELL_SOURCES)
	@mkdir -p $(@D)
	@python3 -B tests/scan/cell_library.py $(SCAN_CELL_SOURCES) --vt R L SL -o $@

# The routed netlists and the chain order that the top's last stage writes.
# The partition's routed netlist is simulated inside the top as well. Its own
# flow writes no chain order, so its chains come from the netlist alone. A
# target depends on the layout step, which writes the netlist beside it.
SCAN_PART_LAYOUT ?= $(BUILD)/part/route/route.def
SCAN_PART_NETLIST ?= $(BUILD)/part/route/route.v
SCAN_PART_CHAIN_FILE ?=
SCAN_TOP_LAYOUT ?= $(BUILD)/top/6_final.def
SCAN_TOP_NETLIST ?= $(BUILD)/top/6_final.v
SCAN_TOP_CHAIN_FILE ?= $(BUILD)/top/scan_chains.txt

# Chains 0 to 3 shift on clk and the top's chain 4 on reg_clk.
SCAN_PART_CLOCKS := clk clk clk clk
SCAN_TOP_CLOCKS := clk clk clk clk reg_clk

# $(call scan_trace,TOP,NETLISTS,CHAIN_FILE,OUT,CLOCKS)
define scan_trace
	@mkdir -p $(4)
	@status=0; python3 -B tests/scan/trace_chains.py $(2) --top $(1) --clocks $(5) $(if $(3),--chain-file $(3)) \
	  --json $(4)/chains.json --plusargs $(4)/chains.plusargs > $(4)/chains.txt || status=$$?; \
	  cat $(4)/chains.txt; exit $$status
endef

# $(call scan_run,BENCH_TOP,NETLISTS,CHAIN_DIR,OUT) leaves sim.log and the exit status in OUT.
define scan_run
	@mkdir -p $(4)
	@printf '%s\n' $(abspath $(SCAN_MACRO_MODELS) $(2) tests/scan/scan_shifter.sv tests/scan/$(1).sv) > $(4)/files.f
	@status=0; $(SIM_RUN) -nospecify -v $(abspath $(SCAN_CELLS)) -f $(4)/files.f -f $(3)/chains.plusargs \
	  --top $(1) > $(4)/sim.log 2>&1 || status=$$?; echo $$status > $(4)/status
	@grep -m 20 -E '^chain [0-9]+:|SCAN (PASS|FAIL)' $(4)/sim.log || tail -20 $(4)/sim.log
endef

scan_passed = test "$$(cat $(1)/status)" = 0 && grep -qx 'SCAN PASS' $(1)/sim.log

# A copy of the netlist with the SI of one flop half way along chain 0 tied
# low must fail on that chain and on no other.
define scan_caught
	@if $(call scan_passed,$(1)); then echo "the shift run passed a cut chain"; exit 1; fi
	@grep -q 'SCAN FAIL chain 0 ' $(1)/sim.log || { echo "the shift run failed, but not on chain 0"; exit 1; }
	@grep -qE '^chain 0: .* [1-9][0-9]* wrong$$' $(1)/sim.log || { echo "the shift run ended before its summary"; exit 1; }
	@if grep -E '^chain [1-9][0-9]*: .* [1-9][0-9]* wrong$$' $(1)/sim.log; then \
	  echo "the shift run also failed on an intact chain"; exit 1; fi
	@echo "the cut chain was caught"
endef

SCAN_PART_BUILD := $(SIM_BUILD)/scan_part
SCAN_TOP_BUILD := $(SIM_BUILD)/scan_top

scan_netlist = test -f $(1) || { echo "no netlist $(1)"; exit 1; }

scan-shift-part: $(SCAN_PART_LAYOUT) $(SCAN_CELLS)
	@$(call scan_netlist,$(SCAN_PART_NETLIST))
	$(call scan_trace,dfu_part,$(SCAN_PART_NETLIST),$(SCAN_PART_CHAIN_FILE),$(SCAN_PART_BUILD),$(SCAN_PART_CLOCKS))
	$(call scan_run,scan_part_tb,$(SCAN_PART_NETLIST),$(SCAN_PART_BUILD),$(SCAN_PART_BUILD))
	@$(call scan_passed,$(SCAN_PART_BUILD))

scan-shift-part-fails: $(SCAN_PART_LAYOUT) $(SCAN_CELLS)
	@$(call scan_netlist,$(SCAN_PART_NETLIST))
	$(call scan_trace,dfu_part,$(SCAN_PART_NETLIST),$(SCAN_PART_CHAIN_FILE),$(SCAN_PART_BUILD)/cut,$(SCAN_PART_CLOCKS))
	@python3 -B tests/scan/cut_chain.py $(SCAN_PART_NETLIST) --chains $(SCAN_PART_BUILD)/cut/chains.json \
	  --chain 0 -o $(SCAN_PART_BUILD)/cut/dfu_part.v
	$(call scan_run,scan_part_tb,$(SCAN_PART_BUILD)/cut/dfu_part.v,$(SCAN_PART_BUILD)/cut,$(SCAN_PART_BUILD)/cut)
	$(call scan_caught,$(SCAN_PART_BUILD)/cut)

scan-shift-top: $(SCAN_TOP_LAYOUT) $(SCAN_PART_LAYOUT) $(SCAN_CELLS)
	@$(call scan_netlist,$(SCAN_TOP_NETLIST)) && $(call scan_netlist,$(SCAN_PART_NETLIST))
	$(call scan_trace,dfu_top,$(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST),$(SCAN_TOP_CHAIN_FILE),$(SCAN_TOP_BUILD),$(SCAN_TOP_CLOCKS))
	$(call scan_run,scan_top_tb,$(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST),$(SCAN_TOP_BUILD),$(SCAN_TOP_BUILD))
	@$(call scan_passed,$(SCAN_TOP_BUILD))

scan-shift-top-fails: $(SCAN_TOP_LAYOUT) $(SCAN_PART_LAYOUT) $(SCAN_CELLS)
	@$(call scan_netlist,$(SCAN_TOP_NETLIST)) && $(call scan_netlist,$(SCAN_PART_NETLIST))
	$(call scan_trace,dfu_top,$(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST),$(SCAN_TOP_CHAIN_FILE),$(SCAN_TOP_BUILD)/cut,$(SCAN_TOP_CLOCKS))
	@python3 -B tests/scan/cut_chain.py $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_BUILD)/cut/chains.json \
	  --chain 0 -o $(SCAN_TOP_BUILD)/cut/dfu_top.v
	$(call scan_run,scan_top_tb,$(SCAN_TOP_BUILD)/cut/dfu_top.v $(SCAN_PART_NETLIST),$(SCAN_TOP_BUILD)/cut,$(SCAN_TOP_BUILD)/cut)
	$(call scan_caught,$(SCAN_TOP_BUILD)/cut)

# RESET CHECK ON NETLISTS
# The same bench on the placed netlists of both levels. The cells' models do
# not take an unknown condition for false, as the RTL's if statements do.
RESET_NETLIST_BUILD := $(RESET_BUILD)/netlist
RESET_NETLIST_PATCHES := $(sort $(wildcard tests/reset/netlist/*.patch))
RESET_NETLIST_CASES := $(basename $(notdir $(RESET_NETLIST_PATCHES)))

# $(call reset_netlist_run,NETLISTS,OUT) with absolute netlist paths leaves
# sim.log and the exit status in OUT.
define reset_netlist_run
	mkdir -p $(2) && printf '%s\n' $(abspath $(SCAN_MACRO_MODELS)) $(1) $(abspath $(RESET_BENCH)) > $(2)/files.f; \
	status=0; $(SIM_RUN) -nospecify -v $(abspath $(SCAN_CELLS)) -f $(2)/files.f --top dfu_reset_tb $(RESET_PLUSARGS) \
	  > $(2)/sim.log 2>&1 || status=$$?; echo $$status > $(2)/status
endef

reset-check-netlist: $(SCAN_TOP_LAYOUT) $(SCAN_PART_NETLIST) $(SCAN_CELLS)
	@test -f $(SCAN_TOP_NETLIST) || { echo "no top netlist $(SCAN_TOP_NETLIST)"; exit 1; }
	@$(call reset_netlist_run,$(abspath $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST)),$(RESET_NETLIST_BUILD)/placed)
	@grep -E 'RESET (PASS|FAIL)|unknown|rose|acknowledged' $(RESET_NETLIST_BUILD)/placed/sim.log \
	  || tail -20 $(RESET_NETLIST_BUILD)/placed/sim.log
	@test "$$(cat $(RESET_NETLIST_BUILD)/placed/status)" = 0 && grep -qx 'RESET PASS' $(RESET_NETLIST_BUILD)/placed/sim.log

# Each patch takes a reset out of a copy of the partition's RTL, which is
# synthesized in the build folder. Inside the placed top, the copy must show a
# failure that the partition synthesized from the unchanged RTL does not.
$(RESET_NETLIST_BUILD)/%/synth/files.f: tests/reset/netlist/%.patch $(COMMON_RTL) $(PART_RTL)
	@rm -rf $(RESET_NETLIST_BUILD)/$* && mkdir -p $(@D)
	@cp -r rtl $(RESET_NETLIST_BUILD)/$*/
	@patch -s -p1 -d $(RESET_NETLIST_BUILD)/$* < $< || { echo "$*: the patch does not apply"; exit 1; }
	@printf '%s\n' $(abspath $(addprefix $(RESET_NETLIST_BUILD)/$*/,$(COMMON_RTL) $(PART_RTL))) > $@

$(RESET_NETLIST_BUILD)/%/synth/dfu_part.v: $(RESET_NETLIST_BUILD)/%/synth/files.f tools/synth.tcl
	$(call synthesize,dfu_part,$(@D),$<,$(PART_FUNC_SDC),$(MACRO_LIBS),$(SIM_THREADS))

reset-check-netlist-fails: $(SCAN_TOP_LAYOUT) $(PART_NETLIST) $(SCAN_CELLS) \
    $(foreach case,$(RESET_NETLIST_CASES),$(RESET_NETLIST_BUILD)/$(case)/synth/dfu_part.v)
	@test -n "$(RESET_NETLIST_CASES)" || { echo "no patch in tests/reset/netlist"; exit 1; }
	@test -f $(SCAN_TOP_NETLIST) || { echo "no top netlist $(SCAN_TOP_NETLIST)"; exit 1; }
	@$(call reset_netlist_run,$(abspath $(SCAN_TOP_NETLIST) $(PART_NETLIST)),$(RESET_NETLIST_BUILD)/synth)
	@$(call reset_failures,$(RESET_NETLIST_BUILD)/synth/sim.log) > $(RESET_NETLIST_BUILD)/synth/failures.txt
	@for name in $(RESET_NETLIST_CASES); do \
	  out=$(abspath $(RESET_NETLIST_BUILD))/$$name; \
	  $(call reset_netlist_run,$(abspath $(SCAN_TOP_NETLIST)) $$out/synth/dfu_part.v,$$out); \
	  $(call reset_failures,$$out/sim.log) > $$out/failures.txt; \
	  new=$$(comm -13 $(RESET_NETLIST_BUILD)/synth/failures.txt $$out/failures.txt); \
	  if [ "$$(cat $$out/status)" = 0 ] || [ -z "$$new" ]; then \
	    echo "$$name: the reset check did not catch the lost reset"; exit 1; fi; \
	  echo "$$name: caught"; echo "$$new" | head -3 | sed 's/^/  /'; \
	done

# CLOCK GATE ASSERTION
# The bench's basic run on the patched RTL must pass, and fail on the gate
# assertions once one read gate of each window macro is held open by its test
# enable, or once the write gates take the inverted clock. No port sees either.
ECO_GATE_BUILD := $(SIM_BUILD)/eco_gates
eco_bench_files = python3 -c "import json, sys; design = json.load(open('designs/dfu_top_eco.json')); \
  print('\n'.join(name.replace('$(ECO_RTL)/', sys.argv[1] + '/') for name in design['files'] + design['bench']['files']))"

# $(call eco_bench_run,RTL_ROOT,OUT) leaves sim.log and the exit status in OUT.
define eco_bench_run
	mkdir -p $(2) && $(eco_bench_files) $(1) > $(2)/files.f; \
	status=0; $(SIM_RUN) -f $(2)/files.f -v $(RESET_CLOCK_GATE) --top dfu_tb +test=basic > $(2)/sim.log 2>&1 || status=$$?; \
	echo $$status > $(2)/status
endef

.PHONY: eco-gate-assertion eco-gate-assertion-fails
eco-gate-assertion: eco-rtl
	@$(call eco_bench_run,$(abspath $(ECO_RTL)),$(ECO_GATE_BUILD)/patched)
	@test "$$(cat $(ECO_GATE_BUILD)/patched/status)" = 0 && grep -qx 'BENCH PASS' $(ECO_GATE_BUILD)/patched/sim.log \
	  || { tail -20 $(ECO_GATE_BUILD)/patched/sim.log; exit 1; }
	@echo "the patched RTL passes the basic run with its gate assertions"

eco-gate-assertion-fails: eco-gate-assertion
	@rm -rf $(ECO_GATE_BUILD)/open && mkdir -p $(ECO_GATE_BUILD)/open
	@cp -r $(ECO_RTL) $(ECO_GATE_BUILD)/open/rtl
	@sed -i "0,/\.test_enable(1'b0)/s//.test_enable(1'b1)/" $(ECO_GATE_BUILD)/open/rtl/common/dfu_window_ram.sv
	@grep -q "test_enable(1'b1)" $(ECO_GATE_BUILD)/open/rtl/common/dfu_window_ram.sv || { echo "no gate was opened"; exit 1; }
	@$(call eco_bench_run,$(abspath $(ECO_GATE_BUILD)/open/rtl),$(ECO_GATE_BUILD)/open)
	@if test "$$(cat $(ECO_GATE_BUILD)/open/status)" = 0; then \
	  tail -5 $(ECO_GATE_BUILD)/open/sim.log; echo "the bench passed an open read gate"; exit 1; fi
	@grep -c 'read clock gate: edge 1 for a read enable of 0' $(ECO_GATE_BUILD)/open/sim.log \
	  | xargs echo "gate assertion failures on the open read gate:"
	@if grep '^ERROR' $(ECO_GATE_BUILD)/open/sim.log | grep -v 'read clock gate: edge 1 for a read enable of 0' | grep -q .; then \
	  echo "the open gate failed on more than its assertion"; exit 1; fi
	@echo "the bench refused an open read gate on its assertion, as it must"
	@rm -rf $(ECO_GATE_BUILD)/inverted && mkdir -p $(ECO_GATE_BUILD)/inverted
	@cp -r $(ECO_RTL) $(ECO_GATE_BUILD)/inverted/rtl
	@sed -i '/u_write_gate (/,/);/s/\.clk(clk)/.clk(!clk)/' $(ECO_GATE_BUILD)/inverted/rtl/common/dfu_window_ram.sv
	@grep -q '\.clk(!clk)' $(ECO_GATE_BUILD)/inverted/rtl/common/dfu_window_ram.sv || { echo "no gate clock was inverted"; exit 1; }
	@$(call eco_bench_run,$(abspath $(ECO_GATE_BUILD)/inverted/rtl),$(ECO_GATE_BUILD)/inverted)
	@if test "$$(cat $(ECO_GATE_BUILD)/inverted/status)" = 0; then \
	  tail -5 $(ECO_GATE_BUILD)/inverted/sim.log; echo "the bench passed an inverted write gate clock"; exit 1; fi
	@grep -c 'write clock gate rose while the clock was low' $(ECO_GATE_BUILD)/inverted/sim.log \
	  | xargs echo "gate assertion failures on the inverted write gate clock:"
	@echo "the bench refused an inverted write gate clock on its assertion, as it must"

# STREAM PORT REGISTERS OF THE 1333 MHZ GRADE
# The grade's RTL with the locked bench, in the simulator, and two copies with
# the look-ahead ready broken: one ignores the partitions' credits, one lets
# the depth queue take a beat more. Each must fail on its own assertion.
B15_ASSERT_BUILD := $(SIM_BUILD)/b15_streams
b15_bench_files = python3 -c "import json, sys; design = json.load(open('designs/dfu_top_1333.json')); \
  print('\n'.join(name.replace('$(B15)/eco/rtl/', sys.argv[1] + '/') for name in design['files'] + design['bench']['files']))"

# $(call b15_bench_run,RTL_ROOT,OUT,TEST) leaves sim.log and the exit status in OUT.
define b15_bench_run
	mkdir -p $(2) && { $(b15_bench_files) $(1); echo $(abspath $(B15)/eco/models/asap7_tie_cells.sv); } > $(2)/files.f; \
	status=0; $(SIM_RUN) -f $(2)/files.f -v $(RESET_CLOCK_GATE) --top dfu_tb +test=$(3) +period_ns=0.75 > $(2)/sim.log 2>&1 || status=$$?; \
	echo $$status > $(2)/status
endef

# $(call b15_break,NAME,FILE,SED,TEST,MESSAGE)
define b15_break
	rm -rf $(B15_ASSERT_BUILD)/$(1) && mkdir -p $(B15_ASSERT_BUILD)/$(1) && cp -r $(B15)/eco/rtl $(B15_ASSERT_BUILD)/$(1)/rtl; \
	cp $(B15_ASSERT_BUILD)/$(1)/rtl/top/$(2) $(B15_ASSERT_BUILD)/$(1)/before.sv; \
	sed -i $(3) $(B15_ASSERT_BUILD)/$(1)/rtl/top/$(2); \
	if cmp -s $(B15_ASSERT_BUILD)/$(1)/before.sv $(B15_ASSERT_BUILD)/$(1)/rtl/top/$(2); then echo "$(1): nothing was changed"; exit 1; fi; \
	$(call b15_bench_run,$(abspath $(B15_ASSERT_BUILD)/$(1)/rtl),$(B15_ASSERT_BUILD)/$(1),$(4)); \
	if test "$$(cat $(B15_ASSERT_BUILD)/$(1)/status)" = 0; then tail -5 $(B15_ASSERT_BUILD)/$(1)/sim.log; \
	  echo "$(1): the bench passed"; exit 1; fi; \
	grep -c '$(5)' $(B15_ASSERT_BUILD)/$(1)/sim.log | xargs echo "$(1): assertion failures:"; \
	grep -q '$(5)' $(B15_ASSERT_BUILD)/$(1)/sim.log || { tail -5 $(B15_ASSERT_BUILD)/$(1)/sim.log; echo "$(1): not on its assertion"; exit 1; }
endef

.PHONY: b15-stream-assertions b15-stream-assertions-fails
b15-stream-assertions: b15-rtl
	@for test in pressure stalls; do \
	  $(call b15_bench_run,$(abspath $(B15)/eco/rtl),$(B15_ASSERT_BUILD)/rtl_$$test,$$test); \
	  test "$$(cat $(B15_ASSERT_BUILD)/rtl_$$test/status)" = 0 && grep -qx 'BENCH PASS' $(B15_ASSERT_BUILD)/rtl_$$test/sim.log \
	    || { tail -20 $(B15_ASSERT_BUILD)/rtl_$$test/sim.log; exit 1; }; done
	@echo "the grade's RTL passes the pressure and stalls runs with its stream assertions"

b15-stream-assertions-fails: b15-stream-assertions
	@$(call b15_break,no_credit,dfu_splat_in.sv,'s/credit_here_after = 1.b0;/credit_here_after = credit_here_after;/',pressure,started without a credit)
	@$(call b15_break,queue_over,dfu_depth.sv,'s/occupancy_after <= 3.d3/occupancy_after <= 3'"'"'d4/',stalls,pixel queue full)
	@echo "the bench refused both broken look-aheads on their assertions, as they must"
