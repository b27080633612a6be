# RELEASE 1.4: THE OUTPUT BACK-PRESSURE FLAG IN METAL
# A metal-only change on release 1.3's routed top: STATUS bit 6 and ID's
# revision byte 0x02 by pin changes on spare cells and the revision field's
# tie cells (eco/backpressure_flag.eco), in a build folder of its own. The
# partition is release 1.3's. The changed RTL (eco/backpressure_flag.patch
# on release 1.3's patched RTL) is synthesized only as the reference for
# equivalence; the changed testbench is eco/backpressure_tb.patch on a copy
# of tb/.
B14 := $(BUILD)/b14
B14_DIR ?= $(B14)
B14_PATCHES := $(B13_PATCHES) eco/backpressure_flag.patch
B14_TB_PATCH := eco/backpressure_tb.patch
B14_CHANGES := eco/backpressure_flag.eco
B14_DRC_THREADS ?= 4
B14_VARS = $(subst $(B13),$(B14),$(B13_VARS)) ECO_PATCHES='$(B14_PATCHES)' TOP_PART_VIEWS=$(B13)/part RESET_PLUSARGS=+id=44465502 \
  B14_DIR=$(B14)
b14_make = $(MAKE) --no-print-directory $(B14_VARS) $(1)
# The base's stages run with the base's own variables.
b14_base_make = $(MAKE) --no-print-directory $(B13_VARS) B14_DIR=$(B14) B14_STAGES=1 $(1)

# CHANGED RTL AND TESTBENCH
.PHONY: b14-rtl
# The RTL copy first: its rule clears the folder's old testbench copy.
b14-rtl:
	+@$(call b14_make,eco-rtl)
	+@$(MAKE) --no-print-directory $(B14)/eco/tb/patched

$(B14)/eco/tb.sha: FORCE
	$(call write_stamp,$(sort $(shell find tb -type f)) $(B14_TB_PATCH))

$(B14)/eco/tb/patched: $(B14)/eco/tb.sha $(B14)/eco/rtl/patched
	@rm -rf $(B14)/eco/tb && mkdir -p $(B14)/eco
	@cp -r tb $(B14)/eco/tb
	@patch -s -p1 -d $(B14)/eco < $(B14_TB_PATCH) || { echo "$(B14_TB_PATCH) does not apply"; exit 1; }
	@echo $(B14_TB_PATCH) > $@
	@echo "testbench patched in $(B14)/eco/tb: $(B14_TB_PATCH)"

# The reference netlist for equivalence: the changed RTL synthesized as the
# base's top was, against the base partition's views.
.PHONY: b14-top-synth
b14-top-synth:
	+@$(call b14_make,eco-rtl top-synth)

# EXPECTED SLACK
# See flow/b14_stages.mk.
.PHONY: b14-estimate
b14-estimate:
	+@$(call b14_base_make,$(B13)/top/6_final.def b14-inner-estimate)

# NETS BY FUNCTION
# The nets that the change taps, found in the base's final netlist by their
# logic function over register states (the plan's feasibility table).
.PHONY: b14-nets
b14-nets: eco/backpressure_flag.nets scripts/eco_nets.py
	+@$(call b13_make,$(B13)/top/6_final.def)
	@mkdir -p $(B14)/top
	python3 scripts/eco_nets.py $(B13)/top/6_final.v --lib $(TYPICAL_LIBS) --def $(B13)/top/6_final.def --show 12 \
	  --targets eco/backpressure_flag.nets > $(B14)/top/nets.txt
	@cat $(B14)/top/nets.txt

# THE METAL CHANGE
# See flow/b14_stages.mk: make b14-layout and make b14-gds.
.PHONY: b14-layout b14-gds
b14-layout:
	+@$(call b14_base_make,$(B13)/top/6_final.def b14-inner-layout)

b14-gds:
	+@$(call b14_base_make,$(B13)/top/6_final.def part-gds b14-inner-gds)

# SPARE MAP AND CHECK
# The changed top's map, with the change's cells marked used, and the spare
# check with the change list: used pins as listed, every other spare pin
# still tied and every other output open, the revision byte 0x02.
.PHONY: b14-spare-map b14-check-spares b14-check-spares-fails
B14_CHECK_SPARES = python3 scripts/check_spares.py $(1) $(B14)/layout/spare_map.tsv $(B13_SPARE_LEFS) \
  --clusters 29 --reach $(B13_TOP_REACH) --revision --revision-value 0x02 --changes $(B14_CHANGES)

$(B14)/layout/spare_map.tsv: $(B14)/layout/6_final.def flow/spare_map.tcl flow/spare_map_used.tcl flow/spares.tcl $(B14_CHANGES)
	PLATFORM_DIR=$(PLATFORM_DIR) SPARE_DB=$(B14)/layout/6_final.odb SPARE_MAP=$@ SPARE_PART_LEF=$(B13)/part/dfu_part.lef \
	  SPARE_CHANGES=$(B14_CHANGES) $(PNR_RUN) flow/spare_map.tcl > $(B14)/layout/spare_map.log 2>&1 \
	  || { tail -20 $(B14)/layout/spare_map.log; exit 1; }
	@grep -a '^spare map' $(B14)/layout/spare_map.log

b14-spare-map: b14-layout
	+@$(MAKE) --no-print-directory $(B14)/layout/spare_map.tsv
	@cp $(B14)/layout/spare_map.tsv runs/spare_map_top_rev2.tsv

b14-check-spares: b14-spare-map
	@$(call B14_CHECK_SPARES,$(B14)/layout/6_final.def) > $(B14)/layout/spares_check.txt \
	  || { cat $(B14)/layout/spares_check.txt; exit 1; }
	@cat $(B14)/layout/spares_check.txt

# The check must refuse the changed top with a used spare input left on its
# tie net.
b14-check-spares-fails: b14-spare-map
	@mkdir -p $(B14)/layout/broken
	@python3 scripts/break_spares.py $(B14)/layout/6_final.def --break used-tied --changes $(B14_CHANGES) \
	  -o $(B14)/layout/broken/used_tied.def
	@if $(call B14_CHECK_SPARES,$(B14)/layout/broken/used_tied.def) > $(B14)/layout/broken/used_tied.txt; then \
	  cat $(B14)/layout/broken/used_tied.txt; echo "the spare check passed a used spare left tied"; exit 1; fi
	@grep FAIL $(B14)/layout/broken/used_tied.txt | head -3
	@echo "the spare check refused the used spare left tied, as it must"

# PROJECT CHECKS
# On the changed top's sign-off run and netlist with the base's partition:
# flat timing, port budgets, skew, SLVT, scan shift and the reset checks.
# make b14-<check> runs a check of the flow with these.
B14_SIGNOFF_RUN := $(BUILD)/signoff/dfu_top_1200_rev2
B14_CHECK_VARS = FLAT_TOP_RUN=$(B14_SIGNOFF_RUN) FLAT_PART_RUN=$(BUILD)/signoff/dfu_part_1200_base \
  SCAN_TOP_LAYOUT=$(B14)/layout/6_final.def SCAN_TOP_NETLIST=$(B14)/layout/6_final.v \
  SCAN_TOP_CHAIN_FILE=$(B14)/layout/scan_chains.txt \
  SCAN_PART_LAYOUT=$(B13)/part/route/route.def SCAN_PART_NETLIST=$(B13)/part/route/route.v

b14-%:
	+@$(call b14_make,eco-rtl $* $(B14_CHECK_VARS))

# PICTURE
# The changed top's cells, the spares (used ones in green) and the changed
# nets' new wire in white.
.PHONY: b14-picture
b14-picture: runs/b14_top.png

runs/b14_top.png: $(B14)/layout/spare_map.tsv $(B14)/layout/6_final.def scripts/spare_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/spare_picture.py --def $(B14)/layout/6_final.def --map $(B14)/layout/spare_map.tsv \
	  --wires $(B14)/layout/nets.txt --start $(B13)/top/6_final.def --lef $(SC_LEFS) $(LEF_DIR)/$(BANK_MACRO).lef $(B13)/part/dfu_part.lef -o $@ --resolution 0.3

# MASKS
# Shapes added and removed on each layer against the base's DEF.
.PHONY: b14-masks
b14-masks: $(B14)/layout/layers.txt

$(B14)/layout/layers.txt: $(B14)/layout/6_final.def scripts/eco_layers.py
	python3 scripts/eco_layers.py $(B13)/top/6_final.def $(B14)/layout/6_final.def --lef $(TECH_LEF) \
	  --windows $(B14)/layout/windows.txt > $@.new \
	  || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# SIGN-OFF RUN OF THE CHANGED TOP
# Against the base's partition run, whose report the top's levels and power
# read.
.PHONY: b14-top-signoff handoff-1.4 signoff-1.4
B14_SIGNOFF_ARGS ?=

b14-top-signoff: b14-rtl b14-top-synth b14-layout b14-gds b14-overlap
	+@$(call b13_make,part-views)
	@test -f $(BUILD)/signoff/dfu_part_1200_base/report.json || { echo "the base's partition sign-off run is missing"; exit 1; }
	signoff run signoff/dfu_top_1200_rev2.toml -j $(B13_SIGNOFF_JOBS) $(B14_SIGNOFF_ARGS) --out $(B14_SIGNOFF_RUN)

# HAND-OFF
# The changed top's database, DEF, netlist and GDS with its spare map and a
# change note; the partition is release 1.3's, with its constraint set.
B14_HANDOFF := $(BUILD)/handoff_1.4

handoff-1.4: b14-spare-map b14-masks
	+@$(call b13_make,$(B13)/part/route/route.def part-gds)
	+@$(MAKE) --no-print-directory $(B13)/part/spare_map.tsv
	@rm -rf $(B14_HANDOFF) && mkdir -p $(B14_HANDOFF)/dfu_top $(B14_HANDOFF)/dfu_part/constraints
	@python3 scripts/eco_note.py --title "dfu_top release 1.4: output back-pressure flag and revision 0x02 in metal" \
	  --changes $(B14_CHANGES) --nets $(B14)/layout/nets.txt --layers $(B14)/layout/layers.txt \
	  --map $(B14)/layout/spare_map.tsv --timing $(B14)/layout/final.log -o $(B14_HANDOFF)/dfu_top/change_note.txt
	@cp $(B14)/layout/6_final.odb $(B14_HANDOFF)/dfu_top/dfu_top.odb
	@cp $(B14)/layout/6_final.def $(B14_HANDOFF)/dfu_top/dfu_top.def
	@cp $(B14)/layout/6_final.v $(B14_HANDOFF)/dfu_top/dfu_top.v
	@cp $(B14)/layout/6_final.gds $(B14_HANDOFF)/dfu_top/dfu_top.gds
	@cp $(B14)/layout/spare_map.tsv $(B14_HANDOFF)/dfu_top/spare_map.tsv
	@cp $(B14_CHANGES) $(B14_HANDOFF)/dfu_top/
	@cp $(B13)/part/route/route.def $(B14_HANDOFF)/dfu_part/dfu_part.def
	@cp $(B13)/part/dfu_part.gds $(B13)/part/dfu_part.lef $(B14_HANDOFF)/dfu_part/
	@cp $(B13)/part/spare_map.tsv $(B14_HANDOFF)/dfu_part/spare_map.tsv
	@cp $(G1200_PART_CONSTRAINTS) $(B14_HANDOFF)/dfu_part/constraints/
	@for level in dfu_part dfu_top; do \
	  (cd $(B14_HANDOFF)/$$level && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS.new \
	  && mv SHA256SUMS.new SHA256SUMS); done
	@ls -R $(B14_HANDOFF) | tr '\n' ' ' | fold -s -w 100; echo
	@head -14 $(B14_HANDOFF)/dfu_top/change_note.txt

# The release from a clean checkout: the base built, the change applied, both
# levels' sign-off (the partition's is the base's, unchanged), the project's
# checks on the changed top and the hand-off, each run even when an earlier
# one failed.
signoff-1.4:
	+@scripts/run_checks.sh \
	  $(call signoff_step,b13-part-signoff,b13-part-signoff) \
	  $(call signoff_step,b14-top-signoff,b14-top-signoff) \
	  $(call signoff_step,check-spares,b14-check-spares) \
	  $(call signoff_step,check-spares-fails,b14-check-spares-fails) \
	  $(call signoff_step,masks,b14-masks) \
	  $(call signoff_step,router-drc,b14-router-drc) \
	  $(call signoff_step,drc-windows,b14-drc-windows) \
	  $(call signoff_step,drc-windows-fails,b14-drc-windows-fails) \
	  $(call signoff_step,flat-timing,b14-flat-timing) \
	  $(call signoff_step,check-port-budgets,b14-check-port-budgets) \
	  $(call signoff_step,check-port-budgets-fails,b14-check-port-budgets-fails) \
	  $(call signoff_step,check-skew,b14-check-skew) \
	  $(call signoff_step,check-skew-fails,b14-check-skew-fails) \
	  $(call signoff_step,check-slvt,b14-check-slvt) \
	  $(call signoff_step,check-slvt-fails,b14-check-slvt-fails) \
	  $(call signoff_step,reset-check,b14-reset-check) \
	  $(call signoff_step,reset-check-netlist,b14-reset-check-netlist) \
	  $(call signoff_step,scan-shift-top,b14-scan-shift-top) \
	  $(call signoff_step,scan-shift-top-fails,b14-scan-shift-top-fails) \
	  $(call signoff_step,handoff-1.4,handoff-1.4)

# ROUTER'S RULE CHECK
# The router's own rules over the whole changed top ($(ECO_DRC_TCL)); sign-off's
# deck runs on sampled windows. It must report no violation.
.PHONY: b14-router-drc
b14-router-drc: b14-layout
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_THREADS=$(B14_DRC_THREADS) ECO_OUT=$(B14)/layout \
	  $(PNR_RUN) $(ECO_DRC_TCL) > $(B14)/layout/check_drc.log 2>&1 || { tail -20 $(B14)/layout/check_drc.log; exit 1; }
	@grep -a '^eco: router rule check' $(B14)/layout/check_drc.log
	@grep -aq '^eco: router rule check 0 violations' $(B14)/layout/check_drc.log || { echo "the router's rule check found violations"; exit 1; }

# THE BASE'S IR DROP
# Release 1.2's and release 1.3's top sign-off runs compared: where the drop
# rose, and the power in the one-row strips beside the banks where it did.
.PHONY: b14-ir-cause
b14-ir-cause:
	python3 scripts/ir_compare.py --before $(BUILD)/signoff/dfu_top_1200 $(G1200)/top/6_final.def \
	  --after $(BUILD)/signoff/dfu_top_1200_base $(B13)/top/6_final.def --strip 122 152 69 72.6 --strip 125 152 168 172

# DRC OF THE CHANGED WINDOWS
# Sign-off's deck runs on sampled windows; two more draws of the changed
# top, each a run of its own, and the windows of all three runs against the
# windows that hold a changed shape. The check must refuse a window that no
# run drew (one outside the die).
.PHONY: b14-drc-windows b14-drc-windows-fails
B14_DRC_SEEDS := 1 2

b14-drc-windows: b14-masks
	@test -f $(B14_SIGNOFF_RUN)/report.json || { echo "the changed top's sign-off run is missing"; exit 1; }
	@for seed in $(B14_DRC_SEEDS); do \
	  signoff run signoff/dfu_top_1200_rev2.toml --only drc --seed $$seed -j $(B13_SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/dfu_top_1200_rev2_drc$$seed > $(B14)/layout/drc_seed$$seed.log 2>&1 & done; wait
	@for seed in $(B14_DRC_SEEDS); do grep -a '^SIGNOFF\|drc ' $(B14)/layout/drc_seed$$seed.log | tail -2; \
	  grep -aq '^PASS  drc' $(B14)/layout/drc_seed$$seed.log || { echo "DRC with seed $$seed did not pass"; exit 1; }; done
	$(PYTHON_EXE) scripts/drc_windows.py --touched $(B14)/layout/windows.txt $(B14_SIGNOFF_RUN) \
	  $(foreach seed,$(B14_DRC_SEEDS),$(BUILD)/signoff/dfu_top_1200_rev2_drc$(seed))

b14-drc-windows-fails:
	@{ cat $(B14)/layout/windows.txt; echo "30 30"; } > $(B14)/layout/windows_broken.txt
	@if $(PYTHON_EXE) scripts/drc_windows.py --touched $(B14)/layout/windows_broken.txt $(B14_SIGNOFF_RUN) \
	    $(foreach seed,$(B14_DRC_SEEDS),$(BUILD)/signoff/dfu_top_1200_rev2_drc$(seed)) > $(B14)/layout/windows_broken.out; then \
	  cat $(B14)/layout/windows_broken.out; echo "the window check passed a window that no run drew"; exit 1; fi
	@tail -1 $(B14)/layout/windows_broken.out
	@echo "the window check refused a window that no run drew, as it must"

# OVERLAPS
# The changed top against the partitions' polygons, which sign-off's
# placement and macro checks compare as boxes.
.PHONY: b14-overlap
b14-overlap: b14-layout
	python3 scripts/check_overlap.py $(B14)/layout/6_final.def --lef $(B13)/part/dfu_part.lef --lef $(LEF_DIR)/$(BANK_MACRO).lef \
	  $(addprefix --lef ,$(SC_LEFS)) > $(B14)/layout/final_overlap.txt || { cat $(B14)/layout/final_overlap.txt; exit 1; }
	@tail -1 $(B14)/layout/final_overlap.txt
