# RELEASE 1.4: STAGES ON THE BASE'S TOP
# Run within the base's own variables (make b14-<stage> calls them), so that
# $(TOP) is the base's top and $(B14_DIR) the release's folder.
B14_DIR ?= $(BUILD)/b14
B14_CHANGES ?= eco/backpressure_flag.eco

.PHONY: b14-inner-estimate
# EXPECTED SLACK
# The change applied in memory to the base's final top, timed on placement
# estimates: the figures that the plan gives before routing.
b14-inner-estimate: $(B14_CHANGES) flow/eco_changes.tcl flow/top/eco_estimate.tcl
	@mkdir -p $(B14_DIR)/top/estimate
	$(TOP_PNR_ENV) TOP_SDC=$(TOP_FUNC_SDC) ECO_BASE_DB=$(TOP)/6_final.odb ECO_CHANGES=$(B14_CHANGES) \
	  ECO_OUT=$(B14_DIR)/top/estimate \
	  $(PNR_RUN) flow/top/eco_estimate.tcl > $(B14_DIR)/top/estimate/estimate.log 2>&1 \
	  || { tail -30 $(B14_DIR)/top/estimate/estimate.log; exit 1; }
	@grep -a '^eco:' $(B14_DIR)/top/estimate/estimate.log
