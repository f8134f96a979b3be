SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
RTL_FILES ?= $(wildcard rtl/*.sv)
FLOW_SDC ?= constraints/sva_flow.sdc
FLOW_BUILD ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
SCAN_SDC ?= constraints/sva_scan.sdc
SIGNOFF_CONFIG ?= signoff/sva.toml

export THREADS RTL_FILES FLOW_SDC SCAN_SDC FLOW_BUILD FLOW_HOME CHECK_SDC

B := $(FLOW_BUILD)
OPENROAD := openroad -no_init -exit -threads $(THREADS)
FLOW_COMMON := flow/common.tcl flow/settings.tcl
BACKEND_COMMON := $(FLOW_COMMON) flow/backend.tcl

# A stage reruns when the content of its scripts or inputs, or its variables, change.
define stamp
	@mkdir -p $(B)/logs $(B)/reports
	@{ echo '$(2)'; md5sum $(1) /dev/null; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Warnings that a name matched nothing are errors here. STA-1111 is not one
# of them: it says that a fast view has an arc that the slow view lacks.
define run_openroad
	$(OPENROAD) $(1) 2>&1 | tee $(B)/logs/$(2).log
	@if grep -E '\[WARNING STA-[0-9]+\].*not found' $(B)/logs/$(2).log | grep -v 'STA-1111'; then \
	  echo "$(2): a constraint or name matched nothing"; exit 1; fi
endef

.PHONY: all synth floorplan scan pdn place stitch cts global-route route gds eco image routed-image check-place \
	check-place-negative check-stitch check-stitch-negative check-sdc check-sdc-file check-sdc-negative early \
	signoff release own-final eco-run clean-flow FORCE

all: place

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
scan: $(B)/3_scan.odb
pdn: $(B)/4_pdn.odb
place: $(B)/5_place.odb $(B)/5_place.png
stitch: $(B)/6_stitch.odb
cts: $(B)/7_cts.odb
global-route: $(B)/8_global_route.odb
route: $(B)/8_route.odb
gds: $(B)/final.gds
eco: $(B)/9_eco.odb

# SYNTHESIS
$(B)/1_synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl $(FLOW_COMMON),$(RTL_FILES))

$(B)/1_synth.v: $(B)/1_synth.stamp
	@test -n "$(RTL_FILES)" || { echo "RTL_FILES is empty"; exit 1; }
	yosys -q -l $(B)/logs/1_synth.log -c flow/synth.tcl
	@grep -E 'cells$$|DFF|SDFH' $(B)/reports/1_synth_stat.rpt

# FLOORPLAN
$(B)/2_floorplan.stamp: FORCE
	$(call stamp,flow/floorplan.tcl $(FLOW_COMMON))

$(B)/2_floorplan.odb: $(B)/1_synth.v $(B)/2_floorplan.stamp
	$(call run_openroad,flow/floorplan.tcl,2_floorplan)

# SCAN SWAP
$(B)/3_scan.stamp: FORCE
	$(call stamp,flow/scan.tcl $(FLOW_COMMON))

$(B)/3_scan.odb: $(B)/2_floorplan.odb $(B)/3_scan.stamp
	$(call run_openroad,flow/scan.tcl,3_scan)

# POWER GRID
$(B)/4_pdn.stamp: FORCE
	$(call stamp,flow/pdn.tcl $(FLOW_COMMON))

$(B)/4_pdn.odb: $(B)/3_scan.odb $(B)/4_pdn.stamp
	$(call run_openroad,flow/pdn.tcl,4_pdn)

# PLACEMENT
$(B)/5_place.stamp: FORCE
	$(call stamp,flow/place.tcl $(FLOW_COMMON) $(FLOW_SDC) constraints/sva_common.sdc constraints/sva_budgets.sdc,$(FLOW_SDC))

$(B)/5_place.odb: $(B)/4_pdn.odb $(B)/5_place.stamp
	$(call run_openroad,flow/place.tcl,5_place)

$(B)/5_place.png: $(B)/5_place.odb flow/image.py
	klayout -zz -r flow/image.py -rd def_file=$(B)/5_place.def -rd image=$@ \
	  -rd lef_files="$$(tclsh <<< 'source flow/common.tcl; puts $$lef_files')"

image: $(B)/5_place.png

$(B)/final.png: $(B)/9_eco.odb flow/image.py
	klayout -zz -r flow/image.py -rd def_file=$(B)/final.def -rd image=$@ \
	  -rd lef_files="$$(tclsh <<< 'source flow/common.tcl; puts $$lef_files')"

routed-image: $(B)/final.png

# SCAN CHAINS
$(B)/6_stitch.stamp: FORCE
	$(call stamp,flow/stitch.tcl $(BACKEND_COMMON))

$(B)/6_stitch.odb: $(B)/5_place.odb $(B)/6_stitch.stamp
	$(call run_openroad,flow/stitch.tcl,6_stitch)

# CLOCK TREE
LATE_SDC := $(FLOW_SDC) constraints/sva_common.sdc constraints/sva_budgets.sdc $(SCAN_SDC)

# flow/cts.tcl sources flow/clock_leaf.tcl, so the leaf split is an input.
$(B)/7_cts.stamp: FORCE
	$(call stamp,flow/cts.tcl flow/clock_leaf.tcl $(BACKEND_COMMON) $(LATE_SDC),$(FLOW_SDC) $(SCAN_SDC))

$(B)/7_cts.odb: $(B)/6_stitch.odb $(B)/7_cts.stamp
	$(call run_openroad,flow/cts.tcl,7_cts)

# ROUTING
# The eco stage writes final.odb, final.def and final.v, changed or not. It
# reads the parasitics that the route stage extracted (8_route.spef).
$(B)/8_global_route.stamp: FORCE
	$(call stamp,flow/global_route.tcl $(BACKEND_COMMON) $(LATE_SDC),$(FLOW_SDC) $(SCAN_SDC))

$(B)/8_global_route.odb: $(B)/7_cts.odb $(B)/8_global_route.stamp
	$(call run_openroad,flow/global_route.tcl,8_global_route)

$(B)/8_route.stamp: FORCE
	$(call stamp,flow/route.tcl $(BACKEND_COMMON) $(LATE_SDC),$(FLOW_SDC) $(SCAN_SDC))

$(B)/8_route.odb: $(B)/8_global_route.odb $(B)/8_route.stamp
	$(call run_openroad,flow/route.tcl,8_route)

$(B)/final.def: $(B)/9_eco.odb

# Streamed whenever the ECO stage has run: final.def has no recipe of its
# own, so make would not see it change.
$(B)/final.gds: $(B)/9_eco.odb flow/stream.py
	klayout -zz -r flow/stream.py -rd def_file=$(B)/final.def -rd gds_file=$@ \
	  -rd lef_files="$$(tclsh <<< 'source flow/common.tcl; puts $$lef_files')" \
	  -rd gds_files="$$(tclsh <<< 'source flow/backend.tcl; puts $$gds_files')" \
	  -rd layer_map=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt 2>&1 | tee $(B)/logs/final_gds.log

# ECO
$(B)/9_eco.stamp: FORCE
	$(call stamp,flow/eco.tcl flow/eco_keep.tcl flow/clock_leaf.tcl $(BACKEND_COMMON) $(LATE_SDC),$(FLOW_SDC) $(SCAN_SDC) ECO=$(ECO))

# ECO=0 skips the repair and keeps the routed database as final.*. An ECO
# stage that ends with violations left writes its last pass as final.* and
# a FAIL line in reports/9_eco.rpt, and the flow goes on to the GDS and
# sign-off, which report the misses. An ECO stage that stops before that
# keeps the routed database instead; the log and reports/9_eco.rpt say so.
ECO ?= 1

$(B)/9_eco.odb: $(B)/8_route.odb $(B)/9_eco.stamp
	@rm -f $(B)/final.odb $(B)/reports/9_eco.rpt
	@if [ "$(ECO)" = 0 ]; then \
	  ECO_KEEP_REASON="skipped by ECO=0" $(OPENROAD) flow/eco_keep.tcl 2>&1 | tee $(B)/logs/9_eco_keep.log; \
	elif ! $(MAKE) --no-print-directory eco-run; then \
	  if [ -f $(B)/final.odb ] && grep -q '^FAIL .* violations left' $(B)/reports/9_eco.rpt; then \
	    echo "ECO STAGE FAILED: $$(grep '^FAIL' $(B)/reports/9_eco.rpt); final.* is its last pass"; \
	  else \
	    echo "ECO STAGE FAILED: the routed database is kept, see $(B)/logs/9_eco.log"; \
	    ECO_KEEP_REASON="the ECO stage failed, see logs/9_eco.log" $(OPENROAD) flow/eco_keep.tcl 2>&1 | tee $(B)/logs/9_eco_keep.log; \
	  fi; \
	fi

eco-run:
	$(call run_openroad,flow/eco.tcl,9_eco)

# CHECKS
check-place: $(B)/5_place.odb
	CHECK_DESIGN=$(B)/5_place.odb CHECK_FLOORPLAN=$(B)/2_floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(B)/logs/check_place.log

# Two south pins swapped must fail the check.
check-place-negative: $(B)/5_place.odb
	$(PYTHON) scripts/swap_south_pins.py $(B)/5_place.def $(B)/bad_south_pins.def in_data[3] in_data[4]
	! CHECK_DESIGN=$(B)/bad_south_pins.def CHECK_FLOORPLAN=$(B)/2_floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(B)/logs/check_place_negative.log
	grep -q 'FAIL south pin 7 is in_data\[4\], not in_data\[3\]' $(B)/logs/check_place_negative.log

# Each mode SDC and the flow SDC on the placed design, one session each
SDC_MODES := func mbist shift capture flow

check-sdc: $(B)/5_place.odb
	@for mode in $(SDC_MODES); do \
	  $(MAKE) --no-print-directory check-sdc-file CHECK_SDC=constraints/sva_$$mode.sdc SDC_LOG=check_sdc_$$mode; done

check-sdc-file:
	CHECK_DESIGN=$(B)/5_place.odb $(OPENROAD) scripts/check_sdc.tcl 2>&1 | tee $(B)/logs/$(SDC_LOG).log
	@if grep -E '\[WARNING STA-[0-9]+\].*not found' $(B)/logs/$(SDC_LOG).log; then \
	  echo "$(CHECK_SDC): a name matched nothing"; exit 1; fi

# A misspelt port, and outputs left without a budget, must each fail the check.
check-sdc-negative: $(B)/5_place.odb
	sed -e 's/get_ports test_mode/get_ports test_mod/' -e 's#\[file dirname \[info script\]\]#constraints#' \
	  constraints/sva_func.sdc > $(B)/bad_name.sdc
	! $(MAKE) --no-print-directory check-sdc-file CHECK_SDC=$(B)/bad_name.sdc SDC_LOG=check_sdc_bad_name
	grep -E "port 'test_mod' not found" $(B)/logs/check_sdc_bad_name.log
	sed -e '/fabric_outputs$$/d' constraints/sva_budgets.sdc > $(B)/bad_budgets.sdc
	sed -e 's#\[file join \[file dirname \[info script\]\] sva_budgets.sdc\]#$(B)/bad_budgets.sdc#' \
	  -e 's#\[file dirname \[info script\]\]#constraints#' constraints/sva_func.sdc > $(B)/bad_budget.sdc
	! $(MAKE) --no-print-directory check-sdc-file CHECK_SDC=$(B)/bad_budget.sdc SDC_LOG=check_sdc_bad_budget
	grep -E '^[0-9]+ unconstrained endpoints' $(B)/logs/check_sdc_bad_budget.log

# The chain walk of check_floorplan.tcl on the stitched design
check-stitch: $(B)/6_stitch.odb
	CHECK_DESIGN=$(B)/6_stitch.odb CHECK_FLOORPLAN=$(B)/2_floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(B)/logs/check_stitch.log

# A chain cut in the middle must fail the same check.
check-stitch-negative: $(B)/6_stitch.odb
	CHECK_DESIGN=$(B)/6_stitch.odb BAD_DESIGN=$(B)/bad_chain.odb $(OPENROAD) scripts/break_chain.tcl
	! CHECK_DESIGN=$(B)/bad_chain.odb CHECK_FLOORPLAN=$(B)/2_floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(B)/logs/check_stitch_negative.log
	grep -qE 'FAIL [0-9]+ of [0-9]+ scan flops on the 16 chains' $(B)/logs/check_stitch_negative.log

early: $(B)/5_place.odb
	@test -f $(SIGNOFF_CONFIG) || { echo "$(SIGNOFF_CONFIG) does not exist yet"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(B)/5_place.odb --out $(B)/early

# SIGN-OFF
# The hand-off views, then the whole sign-off on the routed block and, side
# by side with it, the project's own checks on the same database (their
# output goes to $(B)/logs/own_final.log and is shown when both are done).
# The views come first because signoff/sva.toml holds the LEF and Liberty
# committed under views/ to the ones built here ([[rebuilt]]). Every part
# runs, and the target fails if any failed. RECORD=1 writes the run's
# figures into runs/signoff.csv.
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_FULL_JOBS ?= 8

signoff: $(B)/final.gds
	@mkdir -p $(B)/logs
	@status=0; \
	$(MAKE) --no-print-directory views-build || status=1; \
	$(MAKE) --no-print-directory -k own-final > $(B)/logs/own_final.log 2>&1 & own=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_JOBS) --out $(SIGNOFF_OUT) $(if $(RECORD),--record) \
	  2>&1 | tee $(B)/logs/signoff.log || status=1; \
	own_status=0; wait $$own || own_status=1; \
	echo "own checks ($(B)/logs/own_final.log):"; cat $(B)/logs/own_final.log; \
	if [ $$own_status -ne 0 ]; then status=1; echo "make signoff: an own check failed or did not run"; fi; \
	if [ $$status -ne 0 ]; then echo "make signoff: a check failed or did not run, see above"; fi; \
	exit $$status

# RELEASE
# Sign-off's release bars on the flow's final files. The hand-off views are
# built first, so that a [[rebuilt]] entry in signoff/sva.toml, where views/
# holds committed LEF and Liberty, finds the ones built from this database.
RELEASE_OUT ?= build/signoff/release

release: $(B)/final.gds
	$(MAKE) --no-print-directory views-build
	@mkdir -p $(B)/logs
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_FULL_JOBS) --out $(RELEASE_OUT) 2>&1 | tee $(B)/logs/release.log

# Own checks on the routed block: floorplan, pins and chains on final.odb,
# each check's bad input, and the scripts of mk/own_checks.mk.
own-final: $(B)/final.gds
	CHECK_DESIGN=$(B)/final.odb CHECK_FLOORPLAN=$(B)/2_floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(B)/logs/check_final.log
	$(MAKE) --no-print-directory -k check-place-negative check-stitch-negative \
	  own-scan own-scan-negative own-reset own-reset-negative own-slvt own-slvt-negative \
	  own-sram own-sram-negative own-clock-slew own-tree own-tree-negative \
	  FINAL_DB=$(B)/final.odb FINAL_NETLIST=$(B)/final.v RESET_NETLIST=$(B)/final.v SPEF=$(B)/final.spef

clean-flow:
	rm -rf $(B)

# TESTS
PYTHON ?= /usr/bin/python3
SIGNOFF_JOBS ?= 6

.PHONY: ci cases cases-check test-model test-solver clamp-full-frame formal function own-placed

cases:
	$(PYTHON) model/make_cases.py

cases-check:
	$(PYTHON) model/make_cases.py --check

test-model:
	$(PYTHON) -m pytest -q model

test-solver:
	SOLVER_BUILD_DIR=build/solver tests/solver/run.sh

# One 1,024 by 1,024 frame whose clamp counts pass 65,535, outside CI
clamp-full-frame:
	FULL_FRAME_BUILD_DIR=build/full_frame tests/full_frame/run.sh

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# The collar's bypass gate: the test enable proved to change no memory
# output while test_mode is static, and seen to differ when it toggles
formal:
	FORMAL_BUILD_DIR=build/formal tests/formal/run.sh

# Two groups side by side: the model, solver, proofs and sign-off's function
# level (about 13 minutes, most of it the mutants), and the flow to placement
# with the checks on it (about 15). Within each group the steps run in turn.
# Each line is tagged with its group; a failure in either fails the target.
CI_TESTS := test-model cases-check test-solver formal function
CI_FLOW := place check-place check-place-negative check-sdc check-sdc-negative early own-placed

.PHONY: ci-tests ci-flow
ci:
	$(MAKE) --no-print-directory -j2 ci-tests ci-flow

ci-tests:
	$(MAKE) --no-print-directory -j1 $(CI_TESTS) 2>&1 | sed -u 's/^/[tests] /'

ci-flow:
	$(MAKE) --no-print-directory -j1 $(CI_FLOW) 2>&1 | sed -u 's/^/[flow] /'

# Own checks on the placed design. The inputs are named here, because the
# checks' defaults are taken when make starts, before placement has run.
own-placed: $(B)/5_place.odb
	$(MAKE) --no-print-directory own-reset own-reset-negative own-slvt own-slvt-negative own-sram own-sram-negative \
	  FINAL_DB=$(B)/5_place.odb FINAL_NETLIST=build/own_scratch/netlist_from_db.v RESET_NETLIST=$(B)/1_synth.v

include mk/own_checks.mk
include mk/views.mk
include mk/reports.mk
