# Not included by the Makefile. These targets run at commit 270ef78 (see the README).
# RELEASE 1.2 ECO
# The clamp counts go into the release 1.1 layout that make base rebuilds:
# the new logic is synthesized on its own with the flow's settings, and
# eco/patch.tcl adds it to the base database, places, stitches, repairs and
# routes it. The reference for equivalence is the flow's synthesis of the
# whole of RTL 1.2.
ECO_DIR ?= build/eco
ECO_VIEWS_DIR ?= build/eco-views
ECO_THREADS := 12
ECO_SIGNOFF_CONFIG ?= signoff/sva_eco.toml
ECO_PATCH_TOP := sva_clamp_patch
ECO_PATCH_FILES := rtl/sva_pkg.sv rtl/sva_solver_clamp_count.sv eco/sva_clamp_patch_lane.sv eco/sva_clamp_patch_array.sv \
	eco/sva_clamp_patch_ring.sv eco/sva_clamp_patch.sv
ECO_SDC := constraints/sva_flow.sdc constraints/sva_common.sdc constraints/sva_budgets.sdc constraints/sva_scan.sdc
ECO_ENV := FLOW_HOME=$(FLOW_HOME) FLOW_SDC=$(FLOW_SDC) SCAN_SDC=$(SCAN_SDC) PYTHON=$(PYTHON)

.PHONY: eco-reference eco-synth eco-run eco-gds eco-image eco-views eco-signoff eco-own eco-release

# A step reruns when the content of its inputs changes.
define eco_stamp
	@mkdir -p $(dir $@)
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# REFERENCE SYNTHESIS
$(ECO_DIR)/reference.stamp: FORCE
	$(call eco_stamp,$(RTL_FILES) flow/synth.tcl $(FLOW_COMMON))

$(ECO_DIR)/reference/1_synth.v: $(ECO_DIR)/reference.stamp
	@mkdir -p $(ECO_DIR)/reference/logs $(ECO_DIR)/reference/reports
	FLOW_BUILD=$(ECO_DIR)/reference yosys -q -l $(ECO_DIR)/reference/logs/1_synth.log -c flow/synth.tcl

eco-reference: $(ECO_DIR)/reference/1_synth.v

# PATCH SYNTHESIS
$(ECO_DIR)/synth.stamp: FORCE
	$(call eco_stamp,$(ECO_PATCH_FILES) flow/synth.tcl $(FLOW_COMMON))

$(ECO_DIR)/synth/1_synth.v: $(ECO_DIR)/synth.stamp
	@mkdir -p $(ECO_DIR)/synth/logs $(ECO_DIR)/synth/reports
	FLOW_BUILD=$(ECO_DIR)/synth SYNTH_TOP=$(ECO_PATCH_TOP) RTL_FILES="$(ECO_PATCH_FILES)" \
	  yosys -q -l $(ECO_DIR)/synth/logs/1_synth.log -c flow/synth.tcl
	@grep -E 'cells$$|DFF' $(ECO_DIR)/synth/reports/1_synth_stat.rpt

eco-synth: $(ECO_DIR)/synth/1_synth.v

# PATCH, REPAIR AND GLOBAL ROUTE, DETAILED ROUTE, REPAIR ON EXTRACTION
# Three steps, each with its database. Detailed routing takes about 25 GB.
$(ECO_DIR)/patch.stamp: FORCE
	$(call eco_stamp,eco/patch.tcl eco/taps.tcl eco/clamp_condition.tcl eco/fill.tcl eco/keepout.tcl eco/hold.tcl eco/spef_without.py $(BACKEND_COMMON) $(ECO_SDC))

$(ECO_DIR)/route.stamp: FORCE
	$(call eco_stamp,eco/route.tcl eco/fill.tcl eco/routing.tcl $(BACKEND_COMMON) $(ECO_SDC))

$(ECO_DIR)/repair.stamp: FORCE
	$(call eco_stamp,eco/repair.tcl eco/fill.tcl eco/hold.tcl eco/routing.tcl $(BACKEND_COMMON) $(ECO_SDC))

define eco_step
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@start=$$SECONDS; \
	ECO_BASE=$(BASE_FLOW) ECO_BUILD=$(ECO_DIR) ECO_PATCH=$(ECO_DIR)/synth/1_synth.v FLOW_BUILD=$(ECO_DIR) THREADS=$(ECO_THREADS) \
	  $(ECO_ENV) openroad -no_init -exit -threads $(ECO_THREADS) eco/$(1).tcl 2>&1 | tee $(ECO_DIR)/logs/$(1).log; \
	echo "eco $(1) $$((SECONDS - start)) s" | tee -a $(ECO_DIR)/times.txt
	@if grep -E '\[WARNING STA-[0-9]+\].*not found' $(ECO_DIR)/logs/$(1).log | grep -v 'STA-1111'; then \
	  echo "eco $(1): a constraint or name matched nothing"; rm -f $@; exit 1; fi
	@test -f $@
endef

$(ECO_DIR)/3_global_route.odb: $(BASE_FLOW)/final.gds $(ECO_DIR)/synth/1_synth.v $(ECO_DIR)/patch.stamp
	@rm -f $@ $(ECO_DIR)/times.txt
	$(call eco_step,patch)

$(ECO_DIR)/4_route.odb: $(ECO_DIR)/3_global_route.odb $(ECO_DIR)/route.stamp
	@rm -f $@
	$(call eco_step,route)

$(ECO_DIR)/final.odb: $(ECO_DIR)/4_route.odb $(ECO_DIR)/repair.stamp
	@rm -f $@
	$(call eco_step,repair)

eco-run: $(ECO_DIR)/final.odb

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/stream.py
	klayout -zz -r flow/stream.py -rd def_file=$(ECO_DIR)/final.def -rd gds_file=$@ \
	  -rd lef_files="$$(tclsh <<< 'source flow/common.tcl; puts $$lef_files')" \
	  -rd gds_files="$$(tclsh <<< 'source flow/backend.tcl; puts $$gds_files')" \
	  -rd layer_map=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt 2>&1 | tee $(ECO_DIR)/logs/final_gds.log

eco-gds: $(ECO_DIR)/final.gds

# The patch's cells in red over the base's cells and macros
$(ECO_DIR)/patch.png: $(ECO_DIR)/final.odb eco/patch_image.py
	klayout -zz -r eco/patch_image.py -rd def_file=$(ECO_DIR)/final.def -rd added=$(ECO_DIR)/added_cells.txt -rd image=$@ \
	  -rd lef_files="$$(tclsh <<< 'source flow/common.tcl; puts $$lef_files')"

eco-image: $(ECO_DIR)/patch.png

# VIEWS, SIGN-OFF AND OWN CHECKS OF THE ECO'D LAYOUT
eco-views: $(ECO_DIR)/final.gds
	$(MAKE) --no-print-directory views-build FLOW_BUILD=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG)

ECO_SIGNOFF_OUT ?= build/signoff/eco

eco-signoff: $(ECO_DIR)/final.gds $(ECO_DIR)/reference/1_synth.v
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_JOBS) --out $(ECO_SIGNOFF_OUT) $(if $(RECORD),--record) \
	  2>&1 | tee $(ECO_DIR)/logs/signoff.log

# The floorplan, pin order and chain check on the ECO'd database against the
# base's floorplan, with its two bad inputs, then the scripts of
# mk/own_checks.mk on the ECO'd files.
ECO_OWN := $(ECO_DIR)/own

eco-own: $(ECO_DIR)/final.gds
	@mkdir -p $(ECO_OWN)
	CHECK_DESIGN=$(ECO_DIR)/final.odb CHECK_FLOORPLAN=$(BASE_FLOW)/2_floorplan.odb FLOW_BUILD=$(ECO_DIR) \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(ECO_OWN)/check_final.log
	$(PYTHON) scripts/swap_south_pins.py $(ECO_DIR)/final.def $(ECO_OWN)/bad_south_pins.def in_data[3] in_data[4]
	! CHECK_DESIGN=$(ECO_OWN)/bad_south_pins.def CHECK_FLOORPLAN=$(BASE_FLOW)/2_floorplan.odb FLOW_BUILD=$(ECO_DIR) \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(ECO_OWN)/check_final_negative.log
	grep -q 'FAIL south pin 7 is in_data\[4\], not in_data\[3\]' $(ECO_OWN)/check_final_negative.log
	CHECK_DESIGN=$(ECO_DIR)/final.odb BAD_DESIGN=$(ECO_OWN)/bad_chain.odb FLOW_BUILD=$(ECO_DIR) $(OPENROAD) scripts/break_chain.tcl
	! CHECK_DESIGN=$(ECO_OWN)/bad_chain.odb CHECK_FLOORPLAN=$(BASE_FLOW)/2_floorplan.odb FLOW_BUILD=$(ECO_DIR) \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(ECO_OWN)/check_chain_negative.log
	grep -qE 'FAIL [0-9]+ of [0-9]+ scan flops on the 16 chains' $(ECO_OWN)/check_chain_negative.log
	$(MAKE) --no-print-directory -k own-scan own-scan-negative own-reset own-reset-negative own-slvt own-slvt-negative \
	  own-sram own-sram-negative own-clock-slew own-tree own-tree-negative \
	  OWN_FLOW=$(ECO_DIR) OWN_BUILD=$(ECO_OWN) FINAL_DB=$(ECO_DIR)/final.odb FINAL_NETLIST=$(ECO_DIR)/final.v \
	  RESET_NETLIST=$(ECO_DIR)/final.v SPEF=$(ECO_DIR)/final.spef CHAIN_LIST=$(ECO_DIR)/scan_chains.txt

# SIGN-OFF OF THE RELEASED LAYOUT
# Base, patch, views, then sign-off of the ECO'd layout and, side by side
# with it, the own checks (their output goes to $(ECO_DIR)/logs/own.log and
# is shown when both are done). Every part runs, and the target fails if
# any failed. RECORD=1 writes the run's figures into runs/signoff.csv.
signoff: $(ECO_DIR)/final.gds $(ECO_DIR)/reference/1_synth.v
	@mkdir -p $(ECO_DIR)/logs
	@status=0; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	$(MAKE) --no-print-directory -k eco-own > $(ECO_DIR)/logs/own.log 2>&1 & own=$$!; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	own_status=0; wait $$own || own_status=1; \
	echo "own checks ($(ECO_DIR)/logs/own.log):"; cat $(ECO_DIR)/logs/own.log; \
	if [ $$own_status -ne 0 ]; then status=1; echo "make signoff: an own check failed or did not run"; fi; \
	if [ $$status -ne 0 ]; then echo "make signoff: a check failed or did not run, see above"; fi; \
	exit $$status

# Sign-off's release bars on the ECO'd layout, with the views built first for
# [[rebuilt]]
ECO_RELEASE_OUT ?= build/signoff/eco-release

release: $(ECO_DIR)/final.gds $(ECO_DIR)/reference/1_synth.v
	$(MAKE) --no-print-directory eco-views
	@mkdir -p $(ECO_DIR)/logs
	signoff run $(ECO_SIGNOFF_CONFIG) --release -j $(SIGNOFF_FULL_JOBS) --out $(ECO_RELEASE_OUT) 2>&1 | tee $(ECO_DIR)/logs/release.log
