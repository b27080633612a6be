# RELEASE 1.6: THE OPACITY FLOOR IN METAL
# A metal-only change of release 1.5's routed partition (the opacity floor in
# normalization, from spare cells) and of release 1.5's routed top (ID's
# revision byte 0x03 by the revision field's tie cells), each in a build
# folder of its own; release 1.5's folders stay as they are. The changed RTL
# (eco/opacity_floor.patch after release 1.5's patches) is synthesized only as
# the reference for equivalence. The changed testbench and model are patches
# on copies of tb/ and model/ (specification, Release 1.6: opacity floor in
# metal).
B16 := $(BUILD)/b16
B16_PATCHES := $(B15_PATCHES) eco/opacity_floor.patch eco/depth_release_assertion.patch
B16_TB_PATCHES := $(B15_TB_PATCH) eco/opacity_floor_tb.patch
B16_MODEL_PATCH := eco/opacity_floor_model.patch
# The reference netlists only: the top's is synthesized against release 1.5's
# partition views, whose ports the change keeps.
B16_VARS = $(call b15_vars,$(B16),$(B16_PATCHES)) RESET_PLUSARGS=+id=44465503 TOP_PART_VIEWS=$(B15)/part
b16_make = $(MAKE) --no-print-directory $(B16_VARS) $(1)

# CHANGED RTL, TESTBENCH AND MODEL
# The RTL copy first: its rule clears the folder's old testbench copy.
.PHONY: b16-rtl
b16-rtl:
	+@$(call b16_make,eco-rtl)
	+@$(MAKE) --no-print-directory $(B16)/eco/tb/patched $(B16)/eco/model/patched

$(B16)/eco/tb.sha: FORCE
	$(call write_stamp,$(sort $(shell find tb -type f)) $(B16_TB_PATCHES))

$(B16)/eco/tb/patched: $(B16)/eco/tb.sha $(B16)/eco/rtl/patched
	@rm -rf $(B16)/eco/tb && mkdir -p $(B16)/eco
	@cp -r tb $(B16)/eco/tb
	@for patch in $(B16_TB_PATCHES); do \
	  patch -s -p1 -d $(B16)/eco < $$patch || { echo "$$patch does not apply"; exit 1; }; done
	@printf '%s\n' $(B16_TB_PATCHES) > $@
	@echo "testbench patched in $(B16)/eco/tb: $(B16_TB_PATCHES)"

$(B16)/eco/model.sha: FORCE
	$(call write_stamp,$(sort $(shell find model -type f -name '*.py')) $(B16_MODEL_PATCH))

$(B16)/eco/model/patched: $(B16)/eco/model.sha
	@rm -rf $(B16)/eco/model && mkdir -p $(B16)/eco
	@cp -r model $(B16)/eco/model
	@patch -s -p1 -d $(B16)/eco < $(B16_MODEL_PATCH) || { echo "$(B16_MODEL_PATCH) does not apply"; exit 1; }
	@echo $(B16_MODEL_PATCH) > $@
	@echo "model patched in $(B16)/eco/model: $(B16_MODEL_PATCH)"

# REFERENCE NETLISTS
# The changed RTL synthesized as release 1.5's was, for equivalence.
.PHONY: b16-part-synth b16-top-synth
b16-part-synth: b16-rtl
	+@$(call b16_make,part-synth)

b16-top-synth: b16-rtl b16-part-base
	+@$(call b16_make,top-synth)

# THE PARTITION'S METAL CHANGE
# On release 1.5's routed partition: the change list applied to its DEF, the
# changed nets routed in a scratch session where every other net is special
# wire, their wiring spliced into the patched DEF, and the result read into
# the release's own database, extracted and timed. Nothing is written into
# release 1.5's folders.
B16_PART_BASE := $(B15)/part/route
B16_PART := $(B16)/part_eco
B16_PART_CHANGES := eco/opacity_floor.eco
B16_PART_SDC := constraints/dfu_part_1333_flow.sdc
B16_ECO_LAYERS ?= M2-M3
B16_CUT_LAYERS ?= M1,M2,M3
B16_PART_DESIGN_LAYERS ?= M1-M5
# Pinned: the router's result depends on its thread count.
B16_ECO_THREADS := 4
# The partition's notch corner, in um (flow/part/settings.tcl)
B16_NOTCH := 45.63 45.63
B16_PART_ENDPOINTS := u_normalize.quotient\[0\]$$_DFF_P_/D u_normalize.quotient\[10\]$$_DFF_P_/D \
  u_normalize.quotient\[20\]$$_DFF_P_/D u_normalize.quotient\[30\]$$_DFF_P_/D spare_c07_flop_0/D
B16_PART_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(B16_ECO_THREADS) SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' \
  PART_SDC=$(B16_PART_SDC) ECO_ENDPOINTS='$(B16_PART_ENDPOINTS)'

.PHONY: b16-part-estimate b16-part-layout b16-part-gds b16-part-views
# Release 1.5's routed partition and its views, against which the change's
# abstract and views are compared and the top's reference is synthesized.
b16-part-base: b15-rtl
	+@$(call b15_make,$(B16_PART_BASE)/route.def part-views)

# EXPECTED SLACK
# The change applied in memory to the base, on placement estimates, and the
# base alone on the same estimates: the figures that the plan gives before
# routing.
b16-part-estimate: b16-part-base $(B16_PART)/estimate/floor/estimate.log $(B16_PART)/estimate/base/estimate.log
	@grep -a '^eco' $(B16_PART)/estimate/floor/estimate.log
	@grep -a '^eco endpoint' $(B16_PART)/estimate/base/estimate.log | sed 's/^eco endpoint/base endpoint/'

$(B16_PART)/estimate/%/estimate.log: $(B16_PART_CHANGES) flow/part/eco_estimate.tcl flow/eco_changes.tcl $(B16_PART_BASE)/route.odb
	@mkdir -p $(@D)
	@if test $* = base; then echo '# no change' > $(@D)/changes.eco; else cp $(B16_PART_CHANGES) $(@D)/changes.eco; fi
	$(B16_PART_ENV) ECO_BASE_DB=$(B16_PART_BASE)/route.odb ECO_CHANGES=$(@D)/changes.eco ECO_OUT=$(@D) \
	  $(PNR_RUN) flow/part/eco_estimate.tcl > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	@mv $@.new $@

# THE METAL CHANGE
b16-part-layout: b16-part-base
	+@$(MAKE) --no-print-directory $(B16_PART)/final.log

$(B16_PART)/prepare.sha: FORCE
	$(call write_stamp,$(B16_PART_BASE)/route.def $(B16_PART_CHANGES) scripts/eco_def.py $(TECH_LEF) $(SC_LEFS),$(B16_CUT_LAYERS))

$(B16_PART)/nets.txt: $(B16_PART)/prepare.sha
	python3 scripts/eco_def.py prepare $(B16_PART_BASE)/route.def --changes $(B16_PART_CHANGES) --lef $(TECH_LEF) \
	  $(addprefix --cell-lef ,$(SC_LEFS)) --cut-layers $(B16_CUT_LAYERS) --hold-above \
	  -o $(B16_PART)/patched.def \
	  --scratch $(B16_PART)/scratch.def --nets $@.new
	@mv $@.new $@

$(B16_PART)/route.sha: $(B16_PART)/nets.txt FORCE
	$(call write_stamp,$(B16_PART)/nets.txt $(B16_PART)/scratch.def flow/part/eco_route.tcl $(ECO_ROUTE_HOOK),$(B16_ECO_LAYERS) $(B16_PART_DESIGN_LAYERS) $(B16_ECO_THREADS))

$(B16_PART)/routed.def: $(B16_PART)/route.sha scripts/eco_markers.py
	cd $(B16_PART) && PLATFORM_DIR=$(PLATFORM_DIR) ECO_THREADS=$(B16_ECO_THREADS) \
	  ECO_SCRATCH=scratch.def ECO_NETS=nets.txt ECO_OUT=. ECO_LAYERS=$(B16_ECO_LAYERS) ECO_DESIGN_LAYERS=$(B16_PART_DESIGN_LAYERS) \
	  ECO_ROUTE_HOOK=$(if $(ECO_ROUTE_HOOK),$(abspath $(ECO_ROUTE_HOOK))) \
	  $(PNR_RUN) $(abspath flow/part/eco_route.tcl) > route.log 2>&1 || { tail -30 route.log; exit 1; }
	@grep -a '^eco:' $(B16_PART)/route.log
	@python3 scripts/eco_markers.py $(B16_PART)/route_drc.rpt --nets $(B16_PART)/nets.txt --notch $(B16_NOTCH) \
	  > $(B16_PART)/route_markers.txt || { cat $(B16_PART)/route_markers.txt; exit 1; }
	@tail -1 $(B16_PART)/route_markers.txt

$(B16_PART)/6_final.def: $(B16_PART)/routed.def scripts/eco_def.py
	python3 scripts/eco_def.py splice $(B16_PART)/patched.def $(B16_PART)/routed.def --nets $(B16_PART)/nets.txt \
	  --route-layers $(B16_CUT_LAYERS) -o $@.new
	@mv $@.new $@

$(B16_PART)/6_final.odb: $(B16_PART)/6_final.def flow/part/eco_db.tcl $(ECO_CHECK_HOOK)
	$(B16_PART_ENV) ECO_OUT=$(B16_PART) ECO_DEF=$(B16_PART)/6_final.def ECO_CHECK_HOOK=$(ECO_CHECK_HOOK) \
	  $(PNR_RUN) flow/part/eco_db.tcl > $(B16_PART)/db.log 2>&1 || { tail -30 $(B16_PART)/db.log; exit 1; }
	@grep -a '^eco:' $(B16_PART)/db.log

$(B16_PART)/6_final.v: $(B16_PART)/6_final.odb

$(B16_PART)/final.log: $(B16_PART)/6_final.odb flow/part/eco_final.tcl $(B16_PART_SDC)
	$(B16_PART_ENV) ECO_OUT=$(B16_PART) ECO_NETS=$(B16_PART)/nets.txt $(PNR_RUN) flow/part/eco_final.tcl > $@.new 2>&1 \
	  || { tail -30 $@.new; exit 1; }
	@mv $@.new $@
	@grep -aE '^(worst slack|tns|corner|cells|eco path|eco endpoint)' $@

# GDS, ABSTRACT AND VIEWS
# As release 1.5's, from the changed database: the abstract must equal
# release 1.5's, and each timing view is written in a session of its own.
b16-part-gds: b16-part-layout
	+@$(MAKE) --no-print-directory $(B16_PART)/dfu_part.gds

$(B16_PART)/gds.sha: $(B16_PART)/6_final.def FORCE
	$(call write_stamp,$(B16_PART)/6_final.def $(KLAYOUT_TECH) $(CELL_GDS))

# The reader takes every LEF beside the DEF, so the DEF goes into a folder of
# its own, away from the abstract.
$(B16_PART)/dfu_part.gds: $(B16_PART)/gds.sha
	@rm -rf $(B16_PART)/gds && mkdir -p $(B16_PART)/gds && cp $(B16_PART)/6_final.def $(B16_PART)/gds/
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(B16_PART)/gds/klayout.lyt --reference-dir $(B16_PART)/gds \
	  --lef-files $(TECH_LEF) $(SC_LEFS) $(LEF_DIR)/$(WINDOW_MACRO).lef
	@GDS_ALLOW_EMPTY='$(WINDOW_MACRO)' klayout -zz -rd design_name=dfu_part \
	  -rd in_def=$(B16_PART)/gds/6_final.def -rd in_files='$(CELL_GDS)' -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(B16_PART)/gds/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(B16_PART)/gds.log 2>&1 || { tail -30 $(B16_PART)/gds.log; exit 1; }
	@grep -E 'ERROR|WARNING' $(B16_PART)/gds.log || true

b16-part-views: b16-part-layout
	+@$(MAKE) --no-print-directory $(B16_PART)/dfu_part.lef $(foreach corner,slow typical fast,$(B16_PART)/dfu_part_$(corner).lib)

$(B16_PART)/abstract.sha: $(B16_PART)/6_final.def FORCE
	$(call write_stamp,$(B16_PART)/6_final.def flow/part/abstract.tcl scripts/trim_abstract.py scripts/defparse.py scripts/compare_abstracts.py)

$(B16_PART)/dfu_part.lef: $(B16_PART)/abstract.sha
	@PLATFORM_DIR=$(PLATFORM_DIR) PART_DB=$(B16_PART)/6_final.odb PART_ABSTRACT=$(B16_PART)/abstract.lef \
	  $(PNR_RUN) flow/part/abstract.tcl > $(B16_PART)/abstract.log 2>&1 || { tail -30 $(B16_PART)/abstract.log; exit 1; }
	@python3 scripts/trim_abstract.py $(B16_PART)/abstract.lef --def $(B16_PART)/6_final.def \
	  $(addprefix --drop-layer ,M6 M7 M8 M9 Pad) -o $@.new
	@python3 scripts/compare_abstracts.py $(B15)/part/dfu_part.lef $@.new > $(B16_PART)/abstract_compare.txt \
	  || { cat $(B16_PART)/abstract_compare.txt; echo "the abstract differs from release 1.5's"; exit 1; }
	@mv $@.new $@
	@tail -1 $(B16_PART)/abstract_compare.txt

$(B16_PART)/views_%.sha: $(B16_PART)/6_final.def FORCE
	$(call write_stamp,$(B16_PART)/6_final.def constraints/common.sdc $(wildcard constraints/dfu_part_1333_*.sdc) flow/part/views.tcl $(VIEW_LIBS_$*))

$(B16_PART)/dfu_part_%.lib: $(B16_PART)/views_%.sha
	@PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(B16_ECO_THREADS) PART_DB=$(B16_PART)/6_final.odb \
	  PART_SDC=$(B16_PART_SDC) CORNER_LIBS='$(VIEW_LIBS_$*)' PART_VIEW=$@ \
	  $(PNR_RUN) flow/part/views.tcl > $(B16_PART)/views_$*.log 2>&1 || { tail -30 $(B16_PART)/views_$*.log; exit 1; }

# THE TOP'S METAL CHANGE
# See flow/b16_stages.mk: the revision field's bit 0 on release 1.5's routed
# top, with the changed partition's abstract, views and GDS.
.PHONY: b16-top-layout b16-top-gds
B16_TOP := $(B16)/top_eco
b16_stage_make = $(MAKE) --no-print-directory $(B15_VARS) B16_STAGES=1 B16_DIR=$(B16) B16_PART_VIEWS=$(B16_PART) $(1)

b16-top-layout: b16-part-views b16-part-gds
	+@$(call b15_make,$(B15)/top/6_final.def)
	+@$(call b16_stage_make,b16-inner-top-layout)

b16-top-gds: b16-top-layout
	+@$(call b16_stage_make,b16-inner-top-gds)

# SIGN-OFF RUNS
# The release's own configurations; the top's run reads the changed
# partition's report for its levels and power.
.PHONY: b16-part-signoff b16-top-signoff
B16_SIGNOFF_JOBS ?= 6
# --record writes the runs' figures into runs/signoff.csv
B16_SIGNOFF_ARGS ?=

b16-part-signoff: b16-rtl b16-part-synth b16-part-gds b16-part-views
	signoff run signoff/dfu_part_1333_rev3.toml -j $(B16_SIGNOFF_JOBS) $(B16_SIGNOFF_ARGS) --out $(BUILD)/signoff/dfu_part_1333_rev3

b16-top-signoff: b16-rtl b16-top-synth b16-top-gds b16-overlap
	@test -f $(BUILD)/signoff/dfu_part_1333_rev3/report.json || { echo "the changed partition's sign-off run is missing"; exit 1; }
	signoff run signoff/dfu_top_1333_rev3.toml -j $(B16_SIGNOFF_JOBS) $(B16_SIGNOFF_ARGS) --out $(BUILD)/signoff/dfu_top_1333_rev3

# SPARE MAPS AND CHECK
# Each level's map from its changed database, the change list's cells marked
# used, and the spare check with the change list: used pins as listed, every
# other spare pin still tied and every other output open; at the top the
# revision byte 0x03.
.PHONY: b16-spare-maps b16-check-spares b16-check-spares-fails
B16_CHECK_PART_SPARES = python3 scripts/check_spares.py $(1) $(B16_PART)/spare_map.tsv $(B13_SPARE_LEFS) \
  --clusters 10 --reach $(B13_PART_REACH) --changes $(B16_PART_CHANGES)
B16_CHECK_TOP_SPARES = python3 scripts/check_spares.py $(1) $(B16_TOP)/spare_map.tsv $(B13_SPARE_LEFS) \
  --clusters 29 --reach $(B13_TOP_REACH) --revision --revision-value 0x03 --changes eco/revision_3.eco

$(B16_PART)/spare_map.tsv: $(B16_PART)/6_final.odb flow/spare_map.tcl flow/spare_map_used.tcl flow/spares.tcl $(B16_PART_CHANGES)
	PLATFORM_DIR=$(PLATFORM_DIR) SPARE_DB=$(B16_PART)/6_final.odb SPARE_MAP=$@ SPARE_CHANGES=$(B16_PART_CHANGES) \
	  $(PNR_RUN) flow/spare_map.tcl > $(B16_PART)/spare_map.log 2>&1 || { tail -20 $(B16_PART)/spare_map.log; exit 1; }
	@grep -a '^spare map' $(B16_PART)/spare_map.log

$(B16_TOP)/spare_map.tsv: $(B16_TOP)/6_final.odb flow/spare_map.tcl flow/spare_map_used.tcl flow/spares.tcl eco/revision_3.eco
	PLATFORM_DIR=$(PLATFORM_DIR) SPARE_DB=$(B16_TOP)/6_final.odb SPARE_MAP=$@ SPARE_PART_LEF=$(B16_PART)/dfu_part.lef \
	  SPARE_CHANGES=eco/revision_3.eco $(PNR_RUN) flow/spare_map.tcl > $(B16_TOP)/spare_map.log 2>&1 \
	  || { tail -20 $(B16_TOP)/spare_map.log; exit 1; }
	@grep -a '^spare map' $(B16_TOP)/spare_map.log

b16-spare-maps: b16-top-layout
	+@$(MAKE) --no-print-directory $(B16_PART)/spare_map.tsv $(B16_TOP)/spare_map.tsv
	@cp $(B16_PART)/spare_map.tsv runs/spare_map_part_rev3.tsv
	@cp $(B16_TOP)/spare_map.tsv runs/spare_map_top_rev3.tsv

# The top's reach stays release 1.5's open item, so its check's verdict is
# shown, and the partition's must pass.
b16-check-spares: b16-spare-maps
	@$(call B16_CHECK_PART_SPARES,$(B16_PART)/6_final.def) > $(B16_PART)/spares_check.txt \
	  || { cat $(B16_PART)/spares_check.txt; exit 1; }
	@tail -1 $(B16_PART)/spares_check.txt
	@$(call B16_CHECK_TOP_SPARES,$(B16_TOP)/6_final.def) > $(B16_TOP)/spares_check.txt \
	  || { grep FAIL $(B16_TOP)/spares_check.txt; tail -1 $(B16_TOP)/spares_check.txt; exit 1; }
	@tail -1 $(B16_TOP)/spares_check.txt

# The check must refuse the changed partition with a used spare input left
# on its tie net.
b16-check-spares-fails: b16-spare-maps
	@mkdir -p $(B16_PART)/broken
	@python3 scripts/break_spares.py $(B16_PART)/6_final.def --break used-tied --changes $(B16_PART_CHANGES) \
	  -o $(B16_PART)/broken/used_tied.def
	@if $(call B16_CHECK_PART_SPARES,$(B16_PART)/broken/used_tied.def) > $(B16_PART)/broken/used_tied.txt; then \
	  cat $(B16_PART)/broken/used_tied.txt; echo "the spare check passed a used spare left tied"; exit 1; fi
	@grep FAIL $(B16_PART)/broken/used_tied.txt | head -3
	@echo "the spare check refused the used spare left tied, as it must"

# PROJECT CHECKS
# Flat timing, port budgets, skew, SLVT, utilization, scan shift and the
# reset checks on the release's sign-off runs and final netlists, in folders
# of the release's own: make b16-project-<check>.
B16_CHECK_VARS = FLAT=$(B16)/flat FLAT_TOP_RUN=$(BUILD)/signoff/dfu_top_1333_rev3 \
  FLAT_PART_RUN=$(BUILD)/signoff/dfu_part_1333_rev3 SIM_BUILD=$(B16)/sim \
  SCAN_PART_LAYOUT=$(B16_PART)/6_final.def SCAN_PART_NETLIST=$(B16_PART)/6_final.v \
  SCAN_TOP_LAYOUT=$(B16_TOP)/6_final.def SCAN_TOP_NETLIST=$(B16_TOP)/6_final.v \
  SCAN_TOP_CHAIN_FILE=$(B16_TOP)/scan_chains.txt \
  MARKER_REPORT=$(B16_PART)/check_drc.rpt MARKER_GDS=$(B16_PART)/dfu_part.gds

b16-project-%: b16-rtl
	+@$(call b16_make,$* $(B16_CHECK_VARS))

# MASKS
# Shapes added and removed on each layer against release 1.5's DEFs, and the
# 10 um squares that hold a changed shape.
.PHONY: b16-masks
b16-masks: $(B16_PART)/layers.txt $(B16_TOP)/layers.txt

$(B16_PART)/layers.txt: $(B16_PART)/6_final.def scripts/eco_layers.py
	python3 scripts/eco_layers.py $(B16_PART_BASE)/route.def $(B16_PART)/6_final.def --lef $(TECH_LEF) \
	  --windows $(B16_PART)/windows.txt > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

$(B16_TOP)/layers.txt: $(B16_TOP)/6_final.def scripts/eco_layers.py
	python3 scripts/eco_layers.py $(B15)/top/6_final.def $(B16_TOP)/6_final.def --lef $(TECH_LEF) \
	  --windows $(B16_TOP)/windows.txt > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# OVERLAPS
# The changed top against the partitions' polygons, which sign-off's
# placement and macro checks compare as boxes.
.PHONY: b16-overlap
b16-overlap: b16-top-layout
	python3 scripts/check_overlap.py $(B16_TOP)/6_final.def --lef $(B16_PART)/dfu_part.lef --lef $(LEF_DIR)/$(BANK_MACRO).lef \
	  $(addprefix --lef ,$(SC_LEFS)) > $(B16_TOP)/final_overlap.txt || { cat $(B16_TOP)/final_overlap.txt; exit 1; }
	@tail -1 $(B16_TOP)/final_overlap.txt

# ROUTER'S RULE CHECK
# The router's own rules over each whole changed level; sign-off's deck runs
# on sampled windows. The top must show no violation. A partition read from
# its DEF shows the notch's end-of-line markers at the ports on the notch's
# edges (release 1.5's DEF read alike shows the same 184), so there every
# marker must lie there and none on a changed net.
.PHONY: b16-router-drc
B16_DRC_THREADS ?= 4
b16-router-drc: b16-top-layout
	@for level in $(B16_PART) $(B16_TOP); do \
	  PLATFORM_DIR=$(PLATFORM_DIR) ECO_THREADS=$(B16_DRC_THREADS) ECO_OUT=$$level \
	    $(PNR_RUN) $(ECO_DRC_TCL) > $$level/check_drc.log 2>&1 || { tail -20 $$level/check_drc.log; exit 1; }; \
	  grep -a '^eco: router rule check' $$level/check_drc.log; done
	@grep -aq '^eco: router rule check 0 violations' $(B16_TOP)/check_drc.log || { echo "the router's rule check found violations at the top"; exit 1; }
	@python3 scripts/eco_markers.py $(B16_PART)/check_drc.rpt --nets $(B16_PART)/nets.txt --notch $(B16_NOTCH)

# PICTURES
# The changed partition's cells with the spares (used ones in green) and the
# change's new wire in white; both levels' routed layouts, cells, macros and
# wires, as the router drew them.
.PHONY: b16-pictures
b16-pictures: runs/b16_part_change.png runs/b16_part_route.png runs/b16_top_route.png

runs/b16_part_change.png: $(B16_PART)/spare_map.tsv $(B16_PART)/6_final.def scripts/spare_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/spare_picture.py --def $(B16_PART)/6_final.def --map $(B16_PART)/spare_map.tsv \
	  --wires $(B16_PART)/nets.txt --start $(B16_PART_BASE)/route.def --lef $(SC_LEFS) $(MACRO_LEFS) -o $@ --resolution 0.1

runs/b16_part_route.png: $(B16_PART)/6_final.def flow/part/picture.tcl
	@mkdir -p $(B16_PART)/picture
	$(call part_picture,$(B16_PART)/6_final.def,$(B16_PART)/picture,0.2)

runs/b16_top_route.png: $(B16_TOP)/6_final.def flow/top/route_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) TOP_VTS='L R SL' PART_LEF=$(B16_PART)/dfu_part.lef \
	  IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_RESOLUTION=0.5 \
	  openroad -exit -no_init flow/top/route_image.tcl > $(B16_TOP)/route_image.log 2>&1 || { tail -30 $(B16_TOP)/route_image.log; exit 1; }

# DRC OF THE CHANGED WINDOWS
# Sign-off's deck runs on sampled windows. More draws of the changed
# partition, each a run of its own, and the windows of all runs against the
# squares that hold a changed shape; the check must refuse a square that no
# run drew. The four copies are the partition turned by N, S, FN and FS,
# which keep every rule's direction, and the changed squares lie inside the
# partition, away from the top's own wire.
.PHONY: b16-drc-windows b16-drc-windows-fails
B16_DRC_SEEDS := 1 2 3 4 5 6 7 8
B16_PART_RUN := $(BUILD)/signoff/dfu_part_1333_rev3

b16-drc-windows: b16-masks
	@test -f $(B16_PART_RUN)/report.json || { echo "the changed partition's sign-off run is missing"; exit 1; }
	@for seed in $(B16_DRC_SEEDS); do \
	  signoff run signoff/dfu_part_1333_rev3.toml --only drc --seed $$seed -j 2 \
	    --out $(BUILD)/signoff/dfu_part_1333_rev3_drc$$seed > $(B16_PART)/drc_seed$$seed.log 2>&1 & done; wait
	@for seed in $(B16_DRC_SEEDS); do grep -a '^SIGNOFF\|drc ' $(B16_PART)/drc_seed$$seed.log | tail -2; \
	  grep -aq '^PASS  drc' $(B16_PART)/drc_seed$$seed.log || { echo "DRC with seed $$seed did not pass"; exit 1; }; done
	$(PYTHON_EXE) scripts/drc_windows.py --touched $(B16_PART)/windows.txt $(B16_PART_RUN) \
	  $(foreach seed,$(B16_DRC_SEEDS),$(BUILD)/signoff/dfu_part_1333_rev3_drc$(seed))

b16-drc-windows-fails:
	@{ cat $(B16_PART)/windows.txt; echo "0 0"; } > $(B16_PART)/windows_broken.txt
	@if $(PYTHON_EXE) scripts/drc_windows.py --touched $(B16_PART)/windows_broken.txt $(B16_PART_RUN) \
	    $(foreach seed,$(B16_DRC_SEEDS),$(BUILD)/signoff/dfu_part_1333_rev3_drc$(seed)) > $(B16_PART)/windows_broken.out; then \
	  cat $(B16_PART)/windows_broken.out; echo "the window check passed a window that no run drew"; exit 1; fi
	@tail -1 $(B16_PART)/windows_broken.out
	@echo "the window check refused a window that no run drew, as it must"

# THE VIEWS BEFORE AND AFTER
# Every port's arcs in release 1.5's views against the changed partition's,
# corner by corner; a difference above 2 ps would be a path that the change
# reached, which it must not.
.PHONY: b16-views-compare b16-views-compare-fails
b16-views-compare: b16-part-views
	@for corner in slow typical fast; do \
	  python3 scripts/compare_views.py $(B15)/part/dfu_part_$$corner.lib $(B16_PART)/dfu_part_$$corner.lib --limit 2 \
	    > $(B16_PART)/views_$$corner.txt || { grep FAIL $(B16_PART)/views_$$corner.txt; exit 1; }; \
	  echo "$$corner: $$(tail -1 $(B16_PART)/views_$$corner.txt)"; done

b16-views-compare-fails: b16-part-views
	@python3 -c "import re, sys; t = open(sys.argv[1]).read(); \
	  print(re.sub(r'values\(\"(-?[0-9.]+)', lambda m: 'values(\"%.2f' % (float(m.group(1)) + 5), t, count=1), end='')" \
	  $(B16_PART)/dfu_part_slow.lib > $(B16_PART)/broken_slow.lib
	@if python3 scripts/compare_views.py $(B15)/part/dfu_part_slow.lib $(B16_PART)/broken_slow.lib --limit 2 \
	    > $(B16_PART)/broken_views.txt; then echo "the view comparison passed a changed arc"; exit 1; fi
	@grep FAIL $(B16_PART)/broken_views.txt | head -1
	@echo "the view comparison refused a changed arc, as it must"

# The router's markers check must refuse a marker on a changed net.
.PHONY: b16-markers-fails
b16-markers-fails:
	@{ cat $(B16_PART)/check_drc.rpt; printf 'violation type: Short\n\tsrcs: net:eco_floor_keep net:_03614_\n\tbbox = (48.0000, 44.0000) - (48.0720, 44.0180) on Layer M2\n'; } \
	  > $(B16_PART)/broken_drc.rpt
	@if python3 scripts/eco_markers.py $(B16_PART)/broken_drc.rpt --nets $(B16_PART)/nets.txt --notch $(B16_NOTCH) \
	    > $(B16_PART)/broken_markers.txt; then echo "the marker check passed a short on a changed net"; exit 1; fi
	@grep FAIL $(B16_PART)/broken_markers.txt | head -1
	@echo "the marker check refused a short on a changed net, as it must"

# The abstract comparison must refuse a moved pin shape.
.PHONY: b16-abstract-fails
b16-abstract-fails: b16-part-views
	@python3 -c "import re, sys; t = open(sys.argv[1]).read(); \
	  print(re.sub(r'RECT\s+([0-9.]+)', lambda m: 'RECT %.3f' % (float(m.group(1)) + 0.1), t, count=1), end='')" \
	  $(B16_PART)/dfu_part.lef > $(B16_PART)/broken.lef
	@if python3 scripts/compare_abstracts.py $(B15)/part/dfu_part.lef $(B16_PART)/broken.lef > $(B16_PART)/broken_abstract.txt; then \
	  echo "the abstract comparison passed a moved shape"; exit 1; fi
	@grep FAIL $(B16_PART)/broken_abstract.txt | head -1
	@echo "the abstract comparison refused a moved shape, as it must"

# HAND-OFF
# The changed partition's database, DEF, GDS, abstract and timing views with
# its constraint set, the changed top's database, DEF and GDS, both spare
# maps and a change note a level.
.PHONY: handoff-1.6 signoff-1.6
B16_HANDOFF := $(BUILD)/handoff_1.6

handoff-1.6: b16-spare-maps b16-masks b16-top-gds
	@rm -rf $(B16_HANDOFF) && mkdir -p $(B16_HANDOFF)/dfu_part/constraints $(B16_HANDOFF)/dfu_top
	@python3 scripts/eco_note.py --title "dfu_part release 1.6: opacity floor in metal (records with a below 8 leave empty)" \
	  --changes $(B16_PART_CHANGES) --nets $(B16_PART)/nets.txt --layers $(B16_PART)/layers.txt \
	  --map $(B16_PART)/spare_map.tsv --timing $(B16_PART)/final.log -o $(B16_HANDOFF)/dfu_part/change_note.txt
	@python3 scripts/eco_note.py --title "dfu_top release 1.6: ID 0x44465503 (revision bit 0 to its TIEHI) and the changed partition" \
	  --changes eco/revision_3.eco --nets $(B16_TOP)/nets.txt --layers $(B16_TOP)/layers.txt \
	  --map $(B16_TOP)/spare_map.tsv --timing $(B16_TOP)/final.log -o $(B16_HANDOFF)/dfu_top/change_note.txt
	@cp $(B16_PART)/6_final.odb $(B16_HANDOFF)/dfu_part/dfu_part.odb
	@cp $(B16_PART)/6_final.def $(B16_HANDOFF)/dfu_part/dfu_part.def
	@cp $(B16_PART)/6_final.v $(B16_HANDOFF)/dfu_part/dfu_part.v
	@cp $(B16_PART)/dfu_part.gds $(B16_PART)/dfu_part.lef $(B16_HANDOFF)/dfu_part/
	@cp $(foreach corner,slow typical fast,$(B16_PART)/dfu_part_$(corner).lib) $(B16_HANDOFF)/dfu_part/
	@cp $(B16_PART)/spare_map.tsv $(B16_PART_CHANGES) $(B16_HANDOFF)/dfu_part/
	@cp $(B15_PART_CONSTRAINTS) doc/budgets.rst $(B16_HANDOFF)/dfu_part/constraints/
	@cp $(B16_TOP)/6_final.odb $(B16_HANDOFF)/dfu_top/dfu_top.odb
	@cp $(B16_TOP)/6_final.def $(B16_HANDOFF)/dfu_top/dfu_top.def
	@cp $(B16_TOP)/6_final.v $(B16_HANDOFF)/dfu_top/dfu_top.v
	@cp $(B16_TOP)/6_final.gds $(B16_HANDOFF)/dfu_top/dfu_top.gds
	@cp $(B16_TOP)/spare_map.tsv eco/revision_3.eco $(B16_HANDOFF)/dfu_top/
	@for level in dfu_part dfu_top; do \
	  (cd $(B16_HANDOFF)/$$level && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS.new \
	  && mv SHA256SUMS.new SHA256SUMS); done
	@ls -R $(B16_HANDOFF) | tr '\n' ' ' | fold -s -w 100; echo
	@head -4 $(B16_HANDOFF)/dfu_part/change_note.txt

# The release from a clean checkout: release 1.5's base built, both levels'
# changes applied, both sign-off runs, the function checks of the changed RTL,
# the project's checks on the changed layouts and the hand-off, each run even
# when an earlier one failed.
signoff-1.6:
	+@scripts/run_checks.sh \
	  $(call signoff_step,b16-part-signoff,b16-part-signoff) \
	  $(call signoff_step,b16-top-signoff,b16-top-signoff) \
	  $(call signoff_step,cases-check,b16-cases-check) \
	  $(call signoff_step,floor-bench,b16-floor-bench) \
	  $(call signoff_step,floor-confined,b16-floor-confined) \
	  $(call signoff_step,floor-confined-fails,b16-floor-confined-fails) \
	  $(call signoff_step,floor-mutants,b16-floor-mutants) \
	  $(call signoff_step,depth-assertion-fails,b16-depth-assertion-fails) \
	  $(call signoff_step,check-spares,b16-check-spares) \
	  $(call signoff_step,check-spares-fails,b16-check-spares-fails) \
	  $(call signoff_step,masks,b16-masks) \
	  $(call signoff_step,views-compare,b16-views-compare) \
	  $(call signoff_step,views-compare-fails,b16-views-compare-fails) \
	  $(call signoff_step,abstract-fails,b16-abstract-fails) \
	  $(call signoff_step,router-drc,b16-router-drc) \
	  $(call signoff_step,markers-fails,b16-markers-fails) \
	  $(call signoff_step,drc-windows,b16-drc-windows) \
	  $(call signoff_step,drc-windows-fails,b16-drc-windows-fails) \
	  $(call signoff_step,flat-timing,b16-project-flat-timing) \
	  $(call signoff_step,check-port-budgets,b16-project-check-port-budgets) \
	  $(call signoff_step,check-port-budgets-fails,b16-project-check-port-budgets-fails) \
	  $(call signoff_step,check-skew,b16-project-check-skew) \
	  $(call signoff_step,check-skew-fails,b16-project-check-skew-fails) \
	  $(call signoff_step,check-slvt,b16-project-check-slvt) \
	  $(call signoff_step,check-slvt-fails,b16-project-check-slvt-fails) \
	  $(call signoff_step,check-utilization,b16-project-check-utilization) \
	  $(call signoff_step,check-marker-shapes,b16-project-check-marker-shapes) \
	  $(call signoff_step,check-marker-shapes-fails,b16-project-check-marker-shapes-fails) \
	  $(call signoff_step,reset-check,b16-project-reset-check) \
	  $(call signoff_step,reset-check-netlist,b16-project-reset-check-netlist) \
	  $(call signoff_step,scan-shift-part,b16-project-scan-shift-part) \
	  $(call signoff_step,scan-shift-part-fails,b16-project-scan-shift-part-fails) \
	  $(call signoff_step,scan-shift-top,b16-project-scan-shift-top) \
	  $(call signoff_step,scan-shift-top-fails,b16-project-scan-shift-top-fails) \
	  $(call signoff_step,handoff-1.6,handoff-1.6)

# CASES OF THE FLOOR
# The cases are written again from the changed model in the build folder,
# and the committed ones must be the same, file for file.
B16_CASES ?= tests/cases_rev3
B16_CASES_BUILD := $(B16)/sim_floor/cases

.PHONY: b16-cases-check
b16-cases-check: b16-rtl
	@rm -rf $(B16_CASES_BUILD) && mkdir -p $(B16_CASES_BUILD)
	@python3 tests/gen_cases_rev3.py --model $(B16)/eco/model --out $(B16_CASES_BUILD) > $(B16_CASES_BUILD).log \
	  || { cat $(B16_CASES_BUILD).log; exit 1; }
	@diff -r $(B16_CASES) $(B16_CASES_BUILD) > $(B16_CASES_BUILD).diff \
	  || { head -10 $(B16_CASES_BUILD).diff; echo "$(B16_CASES) is not what tests/gen_cases_rev3.py writes"; exit 1; }
	@echo "$(B16_CASES) is what tests/gen_cases_rev3.py writes: $$(ls $(B16_CASES_BUILD) | wc -l) files and folders"
