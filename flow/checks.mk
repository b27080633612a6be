FLAT := $(BUILD)/flat
FLAT_THREADS ?= 2
FLAT_MODES := func shift
FLAT_CORNERS := SS TT FF
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/sessions/$(mode)_$(corner).tsv))

FLAT_LIBS_SS := $(SLOW_LIBS) $(MACRO_LIBS)
FLAT_LIBS_TT := $(TYPICAL_LIBS) $(MACRO_LIBS)
FLAT_LIBS_FF := $(FAST_LIBS) $(MACRO_LIBS)

# The specification's limits
SKEW_MAX_PS := 100
SLVT_MAX_PCT := 25
PART_UTILIZATION_MIN_PCT := 52
MAIN_PERIOD_PS ?= 943
SHIFT_PERIOD_PS := 10000

.PHONY: flat-timing check-port-budgets check-port-budgets-fails check-skew check-skew-fails check-slvt check-slvt-fails check-utilization check-utilization-fails

# DATA
# Both levels' whole sign-off runs, once both have extracted parasitics:
# their final netlists, their SPEF of each corner and propagated clocks.
# Until then each level's routed database, or its placement before that, with
# its wires extracted or estimated here. Clocks are ideal while either level
# is only placed and so has no tree.
FLAT_TOP_RUN ?= $(BUILD)/signoff/dfu_top_full
FLAT_PART_RUN ?= $(BUILD)/signoff/dfu_part_full
FLAT_LAYOUT_TOP ?= $(if $(wildcard $(TOP)/6_final.odb),$(TOP)/6_final,$(TOP)/3_place)
FLAT_LAYOUT_PART ?= $(if $(wildcard $(PART)/route/route.odb),$(PART)/route/route,$(PART_PLACE)/place)

ifneq ($(and $(wildcard $(FLAT_TOP_RUN)/parasitics/SS.spef),$(wildcard $(FLAT_PART_RUN)/parasitics/SS.spef)),)
FLAT_DATA := both levels signed off, extracted parasitics, propagated clocks
FLAT_CLOCKS := propagated
FLAT_TOP_NETLIST := $(FLAT_TOP_RUN)/layout/final.v
FLAT_PART_NETLIST := $(FLAT_PART_RUN)/layout/final.v
FLAT_PART_DEF := $(FLAT_PART_RUN)/layout/final.def
FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_PART_NETLIST)
flat_top_spef = $(FLAT_TOP_RUN)/parasitics/$(1).spef
flat_part_spef = $(FLAT_PART_RUN)/parasitics/$(1).spef
FLAT_TOP_KIND := signed off
FLAT_PART_KIND := signed off
else
FLAT_CLOCKS ?= $(if $(filter %/3_place %/place,$(FLAT_LAYOUT_TOP) $(FLAT_LAYOUT_PART)),ideal,propagated)
FLAT_DATA := layouts of the flows, $(FLAT_CLOCKS) clocks
FLAT_TOP_NETLIST := $(FLAT_LAYOUT_TOP).v
FLAT_PART_NETLIST := $(FLAT_LAYOUT_PART).v
FLAT_PART_DEF := $(FLAT_LAYOUT_PART).def
FLAT_INPUTS := $(FLAT_LAYOUT_TOP).def $(FLAT_LAYOUT_PART).def
flat_top_spef = $(FLAT)/top_layout.spef
flat_part_spef = $(FLAT)/part_layout.spef
FLAT_TOP_KIND = $$(cat $(FLAT)/top_layout.kind)
FLAT_PART_KIND = $$(cat $(FLAT)/part_layout.kind)
endif

# LAYOUT PARASITICS
$(FLAT)/top_layout.sha: $(FLAT_LAYOUT_TOP).def FORCE
	$(call write_stamp,$(FLAT_LAYOUT_TOP).odb scripts/flat_parasitics.tcl)

$(FLAT)/top_layout.spef: $(FLAT)/top_layout.sha
	@FLAT_THREADS=$(FLAT_THREADS) FLAT_LIBS='$(TOP_LIBS)' FLAT_DB=$(FLAT_LAYOUT_TOP).odb FLAT_SPEF=$@ \
	  FLAT_KIND=$(FLAT)/top_layout.kind PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) scripts/flat_parasitics.tcl > $(FLAT)/top_layout.log 2>&1 || { tail -30 $(FLAT)/top_layout.log; exit 1; }

$(FLAT)/part_layout.sha: $(FLAT_LAYOUT_PART).def FORCE
	$(call write_stamp,$(FLAT_LAYOUT_PART).odb scripts/flat_parasitics.tcl)

$(FLAT)/part_layout.spef: $(FLAT)/part_layout.sha
	@FLAT_THREADS=$(FLAT_THREADS) FLAT_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' FLAT_DB=$(FLAT_LAYOUT_PART).odb FLAT_SPEF=$@ \
	  FLAT_KIND=$(FLAT)/part_layout.kind PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) scripts/flat_parasitics.tcl > $(FLAT)/part_layout.log 2>&1 || { tail -30 $(FLAT)/part_layout.log; exit 1; }

# FLAT TIMING
# One session for each mode and corner, since the SDC of one mode can't be
# taken back and the views of several corners would mix.
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

$(FLAT)/sessions/%.sha: $(FLAT_INPUTS) $(foreach corner,$(FLAT_CORNERS),$(call flat_top_spef,$(corner)) \
    $(call flat_part_spef,$(corner))) FORCE
	$(call write_stamp,$(FLAT_TOP_NETLIST) $(FLAT_PART_NETLIST) $(call flat_top_spef,$(call flat_corner,$*)) \
	  $(call flat_part_spef,$(call flat_corner,$*)) $(TOP_SDC_FILES) scripts/flat_timing.tcl \
	  $(FLAT_LIBS_$(call flat_corner,$*)),'$(FLAT_CLOCKS)')

$(FLAT)/sessions/%.tsv: $(FLAT)/sessions/%.sha
	@echo "flat timing, $(call flat_mode,$*) mode at $(call flat_corner,$*)"
	@FLAT_THREADS=$(FLAT_THREADS) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_LIBS='$(FLAT_LIBS_$(call flat_corner,$*))' \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
	  FLAT_TOP_SPEF=$(call flat_top_spef,$(call flat_corner,$*)) FLAT_PART_SPEF=$(call flat_part_spef,$(call flat_corner,$*)) \
	  FLAT_SDC=$(TOP_SDC_SET)_$(call flat_mode,$*).sdc FLAT_RESULT=$@.new FLAT_PATHS=$(@D)/$*_paths.txt \
	  $(PNR_RUN) scripts/flat_timing.tcl > $(@D)/$*.log 2>&1 || { tail -30 $(@D)/$*.log; exit 1; }
	@mv $@.new $@

# The report is written whatever the verdict, and the target fails on any
# negative slack.
flat-timing: $(FLAT_SESSIONS)
	@python3 scripts/flat_timing.py $(FLAT)/sessions --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --data '$(FLAT_DATA)' \
	  --input "top=$(FLAT_TOP_NETLIST) $(call flat_top_spef,*) ($(FLAT_TOP_KIND))" \
	  --input "partition=$(FLAT_PART_NETLIST) $(call flat_part_spef,*) ($(FLAT_PART_KIND))" \
	  > $(FLAT)/report.txt || { cat $(FLAT)/report.txt; exit 1; }
	@cat $(FLAT)/report.txt

# PORT BUDGETS
# Every port of every partition copy, from the flat sessions, against the one
# budget set of the partition's constraints.
PORT_BUDGET_ARGS = --budgets $(PART_BUDGETS_SDC) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
  --period func=$(MAIN_PERIOD_PS) --period shift=$(SHIFT_PERIOD_PS)

check-port-budgets: $(FLAT_SESSIONS)
	@python3 scripts/check_port_budgets.py $(FLAT)/sessions $(PORT_BUDGET_ARGS) > $(FLAT)/port_budgets.txt \
	  || { cat $(FLAT)/port_budgets.txt; exit 1; }
	@cat $(FLAT)/port_budgets.txt

# The check is fed the budgets with the pixel broadcast's cut by 150 ps.
check-port-budgets-fails: $(FLAT_SESSIONS)
	@mkdir -p $(FLAT)/broken
	@python3 scripts/flat_break.py budgets $(PART_BUDGETS_SDC) --variable pixel_inputs --cut 150 \
	  -o $(FLAT)/broken/tight_budgets.sdc
	@if python3 scripts/check_port_budgets.py $(FLAT)/sessions \
	    $(subst $(PART_BUDGETS_SDC),$(FLAT)/broken/tight_budgets.sdc,$(PORT_BUDGET_ARGS)) \
	    > $(FLAT)/broken/port_budgets.txt; then \
	  cat $(FLAT)/broken/port_budgets.txt; echo "the port budget check passed a pixel budget cut by 150 ps"; exit 1; fi
	@grep FAIL $(FLAT)/broken/port_budgets.txt
	@echo "the port budget check refused a pixel budget cut by 150 ps, as it must"

# SKEW
# Every register of clk, top and partitions, from the flat sessions.
check-skew: $(foreach corner,$(FLAT_CORNERS),$(FLAT)/sessions/func_$(corner).tsv)
	@python3 scripts/check_skew.py $^ --limit $(SKEW_MAX_PS) > $(FLAT)/skew.txt || { cat $(FLAT)/skew.txt; exit 1; }
	@cat $(FLAT)/skew.txt

# The check is fed the registers of the flat result with a balanced clock,
# which it must pass, and with one partition clocked 150 ps late, which it
# must refuse.
check-skew-fails: $(FLAT)/sessions/func_SS.tsv
	@mkdir -p $(FLAT)/broken
	@python3 scripts/flat_break.py skew $< --instance u_part_se --late 0 -o $(FLAT)/broken/skew_balanced.tsv
	@python3 scripts/check_skew.py $(FLAT)/broken/skew_balanced.tsv --limit $(SKEW_MAX_PS) > $(FLAT)/broken/skew_balanced.txt \
	  || { cat $(FLAT)/broken/skew_balanced.txt; echo "the skew check refused a balanced clock"; exit 1; }
	@grep PASS $(FLAT)/broken/skew_balanced.txt
	@python3 scripts/flat_break.py skew $< --instance u_part_se --late 150 -o $(FLAT)/broken/skew_late.tsv
	@if python3 scripts/check_skew.py $(FLAT)/broken/skew_late.tsv --limit $(SKEW_MAX_PS) > $(FLAT)/broken/skew_late.txt; then \
	  cat $(FLAT)/broken/skew_late.txt; echo "the skew check passed a partition clocked 150 ps late"; exit 1; fi
	@grep FAIL $(FLAT)/broken/skew_late.txt
	@echo "the skew check refused a partition clocked 150 ps late, as it must"

# SLVT SHARE
check-slvt: $(FLAT_INPUTS)
	@mkdir -p $(FLAT)
	@python3 scripts/check_slvt.py $(FLAT_TOP_NETLIST):dfu_top $(FLAT_PART_NETLIST):dfu_part --max-slvt $(SLVT_MAX_PCT) \
	  > $(FLAT)/slvt.txt || { cat $(FLAT)/slvt.txt; exit 1; }
	@cat $(FLAT)/slvt.txt

# The check is fed the partition netlist with every cell swapped to SLVT.
check-slvt-fails: $(FLAT_INPUTS)
	@mkdir -p $(FLAT)/broken
	@python3 scripts/flat_break.py slvt $(FLAT_PART_NETLIST) -o $(FLAT)/broken/all_slvt.v
	@if python3 scripts/check_slvt.py $(FLAT)/broken/all_slvt.v:dfu_part --max-slvt $(SLVT_MAX_PCT) > $(FLAT)/broken/slvt.txt; then \
	  cat $(FLAT)/broken/slvt.txt; echo "the SLVT check passed a netlist of SLVT cells only"; exit 1; fi
	@grep FAIL $(FLAT)/broken/slvt.txt
	@echo "the SLVT check refused a netlist of SLVT cells only, as it must"

# PARTITION UTILIZATION
# Over the notched core, which the placement checks of the router and of
# sign-off take as the bounding box.
check-utilization: $(FLAT_PART_DEF)
	@mkdir -p $(FLAT)
	@python3 scripts/check_utilization.py $(FLAT_PART_DEF) $(LEF_ARGS) --min-pct $(PART_UTILIZATION_MIN_PCT) \
	  > $(FLAT)/utilization.txt || { cat $(FLAT)/utilization.txt; exit 1; }
	@cat $(FLAT)/utilization.txt

# The check is fed the partition layout without its window macros.
check-utilization-fails: $(FLAT_PART_DEF)
	@mkdir -p $(FLAT)/broken
	@python3 scripts/flat_break.py utilization $(FLAT_PART_DEF) -o $(FLAT)/broken/no_macros.def
	@if python3 scripts/check_utilization.py $(FLAT)/broken/no_macros.def $(LEF_ARGS) --min-pct $(PART_UTILIZATION_MIN_PCT) \
	    > $(FLAT)/broken/utilization.txt; then \
	  cat $(FLAT)/broken/utilization.txt; echo "the utilization check passed a layout without its macros"; exit 1; fi
	@grep FAIL $(FLAT)/broken/utilization.txt
	@echo "the utilization check refused a layout without its macros, as it must"

# ROUTER MARKERS
# The router's markers at the notch pins, against the partition's GDS: no
# metal may lie where it measured.
MARKER_REPORT ?= $(PART_ROUTE)/final_drc.rpt
MARKER_GDS ?= $(PART_GDS)

.PHONY: check-marker-shapes check-marker-shapes-fails
check-marker-shapes: $(MARKER_REPORT) $(MARKER_GDS) scripts/check_marker_shapes.py
	@mkdir -p $(FLAT)
	@$(PYTHON_EXE) scripts/check_marker_shapes.py $(MARKER_REPORT) $(MARKER_GDS) > $(FLAT)/marker_shapes.txt \
	  || { cat $(FLAT)/marker_shapes.txt; exit 1; }
	@tail -1 $(FLAT)/marker_shapes.txt

# The check is fed the GDS with a metal stub in the notch beside a marked pin.
check-marker-shapes-fails: $(MARKER_REPORT) $(MARKER_GDS)
	@mkdir -p $(FLAT)/broken
	@$(PYTHON_EXE) scripts/break_marker_shapes.py $(MARKER_GDS) -o $(FLAT)/broken/marker_shapes.gds
	@if $(PYTHON_EXE) scripts/check_marker_shapes.py $(MARKER_REPORT) $(FLAT)/broken/marker_shapes.gds \
	    > $(FLAT)/broken/marker_shapes.txt; then \
	  cat $(FLAT)/broken/marker_shapes.txt; echo "the marker shape check passed a stub in the notch"; exit 1; fi
	@grep FAIL $(FLAT)/broken/marker_shapes.txt | head -3
	@rm -f $(FLAT)/broken/marker_shapes.gds
	@echo "the marker shape check refused a stub in the notch, as it must"
