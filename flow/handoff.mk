HANDOFF := $(BUILD)/handoff_1.0
HANDOFF_THREADS ?= 3
HANDOFF_CORNERS := slow typical fast

.PHONY: handoff-1.0 top-views signoff-1.0

# TOP VIEWS
# From the final database. Each corner is written in a session of its own,
# with the partition's view of the same corner, and its SPEF comes from the
# extraction that timed the view.
TOP_LEF := $(TOP)/dfu_top.lef
TOP_PART_TYPICAL_LIB := $(TOP_PART_VIEWS)/dfu_part_typical.lib
TOP_PART_LIB_slow := $(TOP_PART_SLOW_LIB)
TOP_PART_LIB_typical := $(TOP_PART_TYPICAL_LIB)
TOP_PART_LIB_fast := $(TOP_PART_FAST_LIB)
top_view_libs = $(VIEW_LIBS_$(1)) $(LIB_DIR)/$(BANK_MACRO).lib $(TOP_PART_LIB_$(1))

top-views: $(TOP_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/dfu_top_$(corner).lib $(TOP)/dfu_top_$(corner).spef)

$(TOP)/abstract.sha: $(TOP)/6_final.def FORCE
	$(call write_stamp,$(TOP)/6_final.odb flow/top/views.tcl)

$(TOP_LEF): $(TOP)/abstract.sha
	@echo "abstract of dfu_top"
	@PLATFORM_DIR=$(PLATFORM_DIR) TOP_THREADS=$(HANDOFF_THREADS) TOP_DB=$(TOP)/6_final.odb TOP_ABSTRACT=$@ \
	  $(PNR_RUN) flow/top/views.tcl > $(TOP)/abstract.log 2>&1 || { tail -30 $(TOP)/abstract.log; exit 1; }
	@test -s $@ || { echo "no abstract written"; exit 1; }

$(TOP)/views_%.sha: $(TOP)/6_final.def $(TOP_PART_VIEWS)/dfu_part_%.lib FORCE
	$(call write_stamp,$(TOP)/6_final.odb $(TOP_SDC_FILES) flow/top/views.tcl $(call top_view_libs,$*))

$(TOP)/dfu_top_%.lib $(TOP)/dfu_top_%.spef: $(TOP)/views_%.sha
	@echo "timing view and parasitics of dfu_top, $* corner"
	@PLATFORM_DIR=$(PLATFORM_DIR) TOP_THREADS=$(HANDOFF_THREADS) TOP_DB=$(TOP)/6_final.odb TOP_SDC=$(TOP_FUNC_SDC) \
	  TOP_VIEW_LIBS='$(call top_view_libs,$*)' TOP_VIEW=$(TOP)/dfu_top_$*.lib TOP_SPEF=$(TOP)/dfu_top_$*.spef \
	  $(PNR_RUN) flow/top/views.tcl > $(TOP)/views_$*.log 2>&1 || { tail -30 $(TOP)/views_$*.log; exit 1; }
	@test -s $(TOP)/dfu_top_$*.lib && test -s $(TOP)/dfu_top_$*.spef || { echo "no view or SPEF written"; exit 1; }
	@grep -E '^worst slack' $(TOP)/views_$*.log

# PARTITION PARASITICS
# The kit's extraction rules hold one model, so a single extraction of the
# routed partition serves every corner.
PART_SPEF := $(PART)/dfu_part.spef

$(PART)/spef.sha: $(PART_ROUTE)/route.def FORCE
	$(call write_stamp,$(PART_ROUTE)/route.def scripts/flat_parasitics.tcl)

$(PART_SPEF): $(PART)/spef.sha
	@echo "parasitics of dfu_part"
	@FLAT_THREADS=$(HANDOFF_THREADS) FLAT_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' FLAT_DB=$(PART_ROUTE)/route.odb FLAT_SPEF=$@ \
	  FLAT_KIND=$(PART)/spef.kind PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) scripts/flat_parasitics.tcl > $(PART)/spef.log 2>&1 || { tail -30 $(PART)/spef.log; exit 1; }
	@grep -qx 'routed, extracted' $(PART)/spef.kind || { echo "dfu_part: $$(cat $(PART)/spef.kind), not routed"; exit 1; }

# HAND-OFF
# One folder a level, rebuilt whole when the content of any input changes,
# with each mode's SDC and the files that it sources beside it.
$(PART_ROUTE)/route.v: $(PART_ROUTE)/route.def

# STAND-ALONE SDC
# Each mode's constraints written from the final database with the budgets
# evaluated against its clock arrivals, so that they need none of sign-off's SDC procedures.
# A fresh session on the hand-off netlist and SPEF must read them without a
# warning and time them as the project's SDC does.
PART_HANDOFF_LIBS := $(SLOW_LIBS) $(LIB_DIR)/$(WINDOW_MACRO).lib
TOP_HANDOFF_LIBS := $(SLOW_LIBS) $(LIB_DIR)/$(BANK_MACRO).lib $(TOP_PART_SLOW_LIB)
PART_HANDOFF_SDC := $(PART)/sdc/dfu_part_func.sdc $(PART)/sdc/dfu_part_shift.sdc
TOP_HANDOFF_SDC := $(TOP)/sdc/dfu_top_func.sdc $(TOP)/sdc/dfu_top_shift.sdc

$(PART)/sdc/dfu_part_%.sha: $(PART_ROUTE)/route.def $(PART_SPEF) FORCE
	$(call write_stamp,$(PART_ROUTE)/route.odb $(PART_ROUTE)/route.v $(PART_SPEF) $(PART_SDC_FILES) \
	  $(PART_HANDOFF_LIBS) flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl)

$(PART)/sdc/dfu_part_%.sdc: $(PART)/sdc/dfu_part_%.sha
	@echo "stand-alone SDC of dfu_part, $* mode"
	@HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_LIBS='$(PART_HANDOFF_LIBS)' HANDOFF_DB=$(PART_ROUTE)/route.odb \
	  HANDOFF_SPEF=$(PART_SPEF) HANDOFF_SDC=$(PART_SDC_SET)_$*.sdc HANDOFF_OUT=$@ \
	  $(PNR_RUN) flow/handoff_sdc.tcl > $(@D)/dfu_part_$*.log 2>&1 || { tail -30 $(@D)/dfu_part_$*.log; exit 1; }
	@HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_LIBS='$(PART_HANDOFF_LIBS)' HANDOFF_NETLIST=$(PART_ROUTE)/route.v \
	  HANDOFF_TOP=dfu_part HANDOFF_SPEF=$(PART_SPEF) HANDOFF_SDC=$@ HANDOFF_PROJECT_SDC=$(PART_SDC_SET)_$*.sdc \
	  HANDOFF_REPORT=$(@D)/dfu_part_$*.check \
	  $(PNR_RUN) flow/handoff_sdc_check.tcl > $(@D)/dfu_part_$*_check.log 2>&1 || { tail -5 $(@D)/dfu_part_$*_check.log; exit 1; }
	@cat $(@D)/dfu_part_$*.check

$(TOP)/sdc/dfu_top_%.sha: $(TOP)/6_final.def $(TOP)/dfu_top_slow.spef FORCE
	$(call write_stamp,$(TOP)/6_final.odb $(TOP)/6_final.v $(TOP)/dfu_top_slow.spef $(TOP_SDC_FILES) \
	  $(TOP_HANDOFF_LIBS) flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl)

$(TOP)/sdc/dfu_top_%.sdc: $(TOP)/sdc/dfu_top_%.sha
	@echo "stand-alone SDC of dfu_top, $* mode"
	@HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_LIBS='$(TOP_HANDOFF_LIBS)' HANDOFF_DB=$(TOP)/6_final.odb \
	  HANDOFF_SPEF=$(TOP)/dfu_top_slow.spef HANDOFF_SDC=$(TOP_SDC_SET)_$*.sdc HANDOFF_OUT=$@ \
	  $(PNR_RUN) flow/handoff_sdc.tcl > $(@D)/dfu_top_$*.log 2>&1 || { tail -30 $(@D)/dfu_top_$*.log; exit 1; }
	@HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_LIBS='$(TOP_HANDOFF_LIBS)' HANDOFF_NETLIST=$(TOP)/6_final.v \
	  HANDOFF_TOP=dfu_top HANDOFF_SPEF=$(TOP)/dfu_top_slow.spef HANDOFF_SDC=$@ HANDOFF_PROJECT_SDC=$(TOP_SDC_SET)_$*.sdc \
	  HANDOFF_REPORT=$(@D)/dfu_top_$*.check \
	  $(PNR_RUN) flow/handoff_sdc_check.tcl > $(@D)/dfu_top_$*_check.log 2>&1 || { tail -5 $(@D)/dfu_top_$*_check.log; exit 1; }
	@cat $(@D)/dfu_top_$*.check

PART_HANDOFF_INPUTS := $(PART_GDS) $(PART_LEF) $(PART_ROUTE)/route.v $(PART_SPEF) \
  $(foreach corner,$(HANDOFF_CORNERS),$(PART)/dfu_part_$(corner).lib) $(PART_HANDOFF_SDC)
TOP_HANDOFF_INPUTS := $(TOP)/6_final.gds $(TOP_LEF) $(TOP)/6_final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/dfu_top_$(corner).lib $(TOP)/dfu_top_$(corner).spef) $(TOP_HANDOFF_SDC)

handoff-1.0: $(HANDOFF)/dfu_part/SHA256SUMS $(HANDOFF)/dfu_top/SHA256SUMS

$(HANDOFF)/dfu_part.sha: $(PART_HANDOFF_INPUTS) FORCE
	$(call write_stamp,$(PART_HANDOFF_INPUTS))

$(HANDOFF)/dfu_part/SHA256SUMS: $(HANDOFF)/dfu_part.sha
	@echo "hand-off of dfu_part"
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp $(PART_GDS) $(PART_LEF) $(@D)/
	@cp $(PART_ROUTE)/route.v $(@D)/dfu_part.v
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(PART)/dfu_part_$$corner.lib $(@D)/; cp $(PART_SPEF) $(@D)/dfu_part_$$corner.spef; done
	@cp $(PART_HANDOFF_SDC) $(@D)/
	@cd $(@D) && sha256sum $$(ls | grep -vx SHA256SUMS) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@ls $(@D) | tr '\n' ' ' | fold -s -w 100; echo

$(HANDOFF)/dfu_top.sha: $(TOP_HANDOFF_INPUTS) FORCE
	$(call write_stamp,$(TOP_HANDOFF_INPUTS))

$(HANDOFF)/dfu_top/SHA256SUMS: $(HANDOFF)/dfu_top.sha
	@echo "hand-off of dfu_top"
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp $(TOP)/6_final.gds $(@D)/dfu_top.gds
	@cp $(TOP)/6_final.v $(@D)/dfu_top.v
	@cp $(TOP_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/dfu_top_$(corner).lib $(TOP)/dfu_top_$(corner).spef) $(@D)/
	@cp $(TOP_HANDOFF_SDC) $(@D)/
	@cd $(@D) && sha256sum $$(ls | grep -vx SHA256SUMS) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@ls $(@D) | tr '\n' ' ' | fold -s -w 100; echo

# SIGN-OFF
# Both levels to GDS with their whole sign-off runs, then the project's own
# checks on the final layouts, each run even when an earlier one failed. The
# top's clock tree reads the partition's fast view, which none of the top's
# stages asks for, so the partition's views are built first.

signoff_step = '$(1)=$(MAKE) --no-print-directory $(2)'

signoff-1.0:
	+@scripts/run_checks.sh \
	  $(call signoff_step,part-signoff,part-signoff) \
	  $(call signoff_step,top-signoff,part-views top-signoff) \
	  $(call signoff_step,flat-timing,flat-timing) \
	  $(call signoff_step,check-port-budgets,check-port-budgets) \
	  $(call signoff_step,check-port-budgets-fails,check-port-budgets-fails) \
	  $(call signoff_step,check-skew,check-skew) \
	  $(call signoff_step,check-skew-fails,check-skew-fails) \
	  $(call signoff_step,check-slvt,check-slvt) \
	  $(call signoff_step,check-slvt-fails,check-slvt-fails) \
	  $(call signoff_step,check-utilization,check-utilization) \
	  $(call signoff_step,check-utilization-fails,check-utilization-fails) \
	  $(call signoff_step,check-floorplan,check-floorplan) \
	  $(call signoff_step,check-top,check-top) \
	  $(call signoff_step,check-sources,check-sources) \
	  $(call signoff_step,check-sources-fails,check-sources-fails) \
	  $(call signoff_step,reset-check,reset-check) \
	  $(call signoff_step,reset-check-fails,reset-check-fails) \
	  $(call signoff_step,reset-check-netlist,reset-check-netlist) \
	  $(call signoff_step,scan-shift-part,scan-shift-part) \
	  $(call signoff_step,scan-shift-part-fails,scan-shift-part-fails) \
	  $(call signoff_step,scan-shift-top,scan-shift-top) \
	  $(call signoff_step,scan-shift-top-fails,scan-shift-top-fails) \
	  $(call signoff_step,handoff-1.0,handoff-1.0)
