# CONTINUOUS INTEGRATION
# Each check runs even when an earlier one failed; the last line counts them.
# The lanes run side by side and the steps of a lane one after another.
# Steps that call the same RTL target (eco-rtl, b13-rtl to b16-rtl) or use
# build/part and build/top must share a lane: each call rewrites the RTL
# copy's stamp, and two makes at once can fail on it or clear the copy that
# the other is reading. b16-floor reads release 1.5's copy as well as its
# own, so it runs in the b15 and b16 lane.
.PHONY: ci
# With SIGNOFF_JOBS at 4, four lanes keep the CI machine's 15 cores busy.
CI_LANES ?= 4
ci:
	@scripts/run_checks.sh -j $(CI_LANES) \
	  --lane b15-b16 \
	  'b15-part-function=$(MAKE) --no-print-directory b15-rtl && signoff run signoff/dfu_part_1333.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_part_1333' \
	  'b15-top-function=$(MAKE) --no-print-directory b15-rtl && signoff run signoff/dfu_top_1333.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_top_1333' \
	  'b16-part-function=$(MAKE) --no-print-directory b16-rtl && signoff run signoff/dfu_part_1333_rev3.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_part_1333_rev3' \
	  'b16-top-function=$(MAKE) --no-print-directory b16-rtl && signoff run signoff/dfu_top_1333_rev3.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_top_1333_rev3' \
	  'b16-floor=$(MAKE) --no-print-directory b16-cases-check b16-floor-confined b16-floor-confined-fails b16-floor-mutants b16-depth-assertion-fails' \
	  'b15-shift-mode=$(MAKE) --no-print-directory b15-shift-mode' \
	  'b16-shift-mode=$(MAKE) --no-print-directory b16-shift-mode' \
	  --lane b17 \
	  'b17-part-function=$(MAKE) --no-print-directory b17-rtl && signoff run signoff/dfu_part_1333_rev4.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_part_1333_rev4' \
	  'b17-top-function=$(MAKE) --no-print-directory b17-rtl && signoff run signoff/dfu_top_1333_rev4.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_top_1333_rev4' \
	  'b17-part-place=$(MAKE) --no-print-directory b17-part-place' \
	  'b17-placed-equiv=$(MAKE) --no-print-directory b17-placed-equiv' \
	  'b17-check-floorplan=$(MAKE) --no-print-directory b17-check-floorplan' \
	  'b17-part-early=$(MAKE) --no-print-directory b17-part-early' \
	  'b17-top-early=$(MAKE) --no-print-directory b17-ci-top-early' \
	  'b17-check-top=$(MAKE) --no-print-directory b17-check-top' \
	  'b17-modes=$(MAKE) --no-print-directory b17-modes' \
	  --lane b13 \
	  'b13-part-function=$(MAKE) --no-print-directory b13-rtl && signoff run signoff/dfu_part_1200_base.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_part_base' \
	  'b13-top-function=$(MAKE) --no-print-directory b13-rtl && signoff run signoff/dfu_top_1200_base.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_top_base' \
	  'b13-shift-mode=$(MAKE) --no-print-directory b13-shift-mode' \
	  'b17-modes-fails=$(MAKE) --no-print-directory b17-modes-fails' \
	  --lane eco \
	  'part-function=signoff run signoff/dfu_part.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_part' \
	  'eco-part-function=$(MAKE) --no-print-directory eco-rtl && signoff run signoff/dfu_part_eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_part_eco' \
	  'eco-gate-assertion=$(MAKE) --no-print-directory eco-gate-assertion-fails' \
	  'eco-top-function=$(MAKE) --no-print-directory eco-rtl && signoff run signoff/dfu_top_eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_top_eco' \
	  'eco-modes=$(MAKE) --no-print-directory eco-modes' \
	  'eco-modes-fails=$(MAKE) --no-print-directory eco-modes-fails' \
	  --lane b14-light \
	  'model=$(MAKE) --no-print-directory model-test' \
	  'cases=$(MAKE) --no-print-directory check-cases' \
	  'top-function=signoff run signoff/dfu_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_top' \
	  'g1200-lock=signoff run signoff/dfu_part_1200.toml --only lock --out $(BUILD)/signoff/ci_part_1200 && signoff run signoff/dfu_top_1200.toml --only lock --out $(BUILD)/signoff/ci_top_1200' \
	  'b14-top-function=$(MAKE) --no-print-directory b14-rtl && signoff run signoff/dfu_top_1200_rev2.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_top_rev2' \
	  'b14-shift-mode=$(MAKE) --no-print-directory b14-shift-mode' \
	  'reset-check=$(MAKE) --no-print-directory reset-check reset-check-fails'
