# INPUTS
OWN_FLOW ?= $(or $(FLOW_BUILD),build/flow)
OWN_BUILD ?= build/own_scratch
OWN_THREADS ?= 4
OWN_PYTHON = $(or $(PYTHON),python3)
OWN_OPENROAD = FLOW_BUILD=$(OWN_FLOW) openroad -no_init -exit -threads $(OWN_THREADS)

FINAL_DB ?= $(firstword $(wildcard $(OWN_FLOW)/final.odb $(OWN_FLOW)/8_route.odb \
  $(OWN_FLOW)/7_cts.odb $(OWN_FLOW)/6_stitch.odb $(OWN_FLOW)/5_place.odb))
FINAL_NETLIST ?= $(or $(wildcard $(OWN_FLOW)/final.v),$(OWN_BUILD)/netlist_from_db.v)
RESET_NETLIST ?= $(or $(wildcard $(OWN_FLOW)/final.v),$(OWN_FLOW)/1_synth.v)
# Taken once, so that a stage finishing mid-run does not switch inputs
FINAL_DB := $(FINAL_DB)
FINAL_NETLIST := $(FINAL_NETLIST)
RESET_NETLIST := $(RESET_NETLIST)

CHAIN_LIST ?= $(OWN_FLOW)/scan_chains.txt
SLVT_DESIGN ?= $(FINAL_DB)
SRAM_SDC ?= constraints/sva_func.sdc
SPEF ?=
CLOCK_SLEW_SDCS ?= $(wildcard constraints/*.sdc)
TREE_SDC ?= constraints/sva_func.sdc constraints/sva_scan.sdc
TREE_SPEF ?= $(or $(SPEF),$(wildcard $(OWN_FLOW)/final.spef))

# TARGETS
OWN_TARGETS := own-checks own-scan own-scan-negative own-reset own-reset-negative own-slvt own-slvt-negative \
	own-sram own-sram-negative own-clock-slew own-tree own-tree-negative
.PHONY: $(OWN_TARGETS)

# A check piped into tee must still fail the target.
$(OWN_TARGETS): SHELL := bash
$(OWN_TARGETS): .SHELLFLAGS := -eo pipefail -c

own-checks: own-scan own-scan-negative own-reset own-reset-negative own-slvt own-slvt-negative \
	own-sram own-sram-negative own-clock-slew own-tree own-tree-negative

# Before routing there is no final.v, so the netlist is written from the database.
$(OWN_BUILD)/netlist_from_db.v: $(FINAL_DB)
	@mkdir -p $(OWN_BUILD)
	CHECK_DESIGN=$(FINAL_DB) NETLIST_OUT=$@ $(OWN_OPENROAD) scripts/write_netlist.tcl > $(OWN_BUILD)/netlist_from_db.log

# SCAN FLUSH
own-scan: $(FINAL_NETLIST)
	@mkdir -p $(OWN_BUILD)
	$(OWN_PYTHON) scripts/scan_flush.py --netlist $(FINAL_NETLIST) --chains $(CHAIN_LIST) \
	  --work $(OWN_BUILD)/scan 2>&1 | tee $(OWN_BUILD)/own_scan.log

# One flop in the middle of chain 3 with SE tied low must spoil that chain.
own-scan-negative: $(FINAL_NETLIST)
	@mkdir -p $(OWN_BUILD)
	$(OWN_PYTHON) scripts/make_bad_inputs.py scan $(FINAL_NETLIST) $(OWN_BUILD)/bad_scan.v --chains $(CHAIN_LIST)
	! $(OWN_PYTHON) scripts/scan_flush.py --netlist $(OWN_BUILD)/bad_scan.v --chains $(CHAIN_LIST) \
	  --work $(OWN_BUILD)/scan_negative 2>&1 | tee $(OWN_BUILD)/own_scan_negative.log
	grep -qE '^FAIL chain 3: [0-9]+ of [0-9]+ bits wrong' $(OWN_BUILD)/own_scan_negative.log
	! grep -qE '^FAIL chain ([0-24-9]|1[0-5]):' $(OWN_BUILD)/own_scan_negative.log

# RESET X
own-reset: $(RESET_NETLIST)
	@mkdir -p $(OWN_BUILD)
	$(OWN_PYTHON) scripts/reset_x.py --netlist $(RESET_NETLIST) --work $(OWN_BUILD)/reset \
	  2>&1 | tee $(OWN_BUILD)/own_reset.log

# The flop behind bist_done, cut off from its reset, must leave bist_done unknown.
own-reset-negative: $(RESET_NETLIST)
	@mkdir -p $(OWN_BUILD)
	$(OWN_PYTHON) scripts/make_bad_inputs.py reset $(RESET_NETLIST) $(OWN_BUILD)/bad_reset.v
	! $(OWN_PYTHON) scripts/reset_x.py --netlist $(OWN_BUILD)/bad_reset.v --work $(OWN_BUILD)/reset_negative \
	  2>&1 | tee $(OWN_BUILD)/own_reset_negative.log
	grep -qE '^FAIL bist_done unknown' $(OWN_BUILD)/own_reset_negative.log

# SLVT SHARE
own-slvt:
	@mkdir -p $(OWN_BUILD)
	CHECK_DESIGN=$(SLVT_DESIGN) $(OWN_OPENROAD) scripts/check_slvt.tcl 2>&1 | tee $(OWN_BUILD)/own_slvt.log

# A third of the cells swapped to SLVT must exceed the limit.
own-slvt-negative: $(FINAL_NETLIST)
	@mkdir -p $(OWN_BUILD)
	$(OWN_PYTHON) scripts/make_bad_inputs.py slvt $(FINAL_NETLIST) $(OWN_BUILD)/bad_slvt.v
	! CHECK_DESIGN=$(OWN_BUILD)/bad_slvt.v $(OWN_OPENROAD) scripts/check_slvt.tcl 2>&1 \
	  | tee $(OWN_BUILD)/own_slvt_negative.log
	grep -qE '^check_slvt: FAIL SLVT [0-9]+ of [0-9]+ standard cells, 3[0-9]\.' $(OWN_BUILD)/own_slvt_negative.log

# SRAM PATHS
own-sram:
	@mkdir -p $(OWN_BUILD)
	CHECK_DESIGN=$(FINAL_DB) CHECK_SDC=$(SRAM_SDC) CHECK_SPEF=$(SPEF) \
	  $(OWN_OPENROAD) scripts/check_sram_paths.tcl 2>&1 | tee $(OWN_BUILD)/own_sram.log

# Transpose macros three times slower must miss the read limit.
own-sram-negative:
	@mkdir -p $(OWN_BUILD)
	$(OWN_PYTHON) scripts/make_bad_inputs.py sram $(SRAM_SDC) $(OWN_BUILD)/bad_sram.sdc
	! CHECK_DESIGN=$(FINAL_DB) CHECK_SDC=$(OWN_BUILD)/bad_sram.sdc CHECK_SPEF=$(SPEF) \
	  $(OWN_OPENROAD) scripts/check_sram_paths.tcl 2>&1 | tee $(OWN_BUILD)/own_sram_negative.log
	grep -qE '^FAIL transpose [0-7] \(fakeram_256x128\) read slack -' $(OWN_BUILD)/own_sram_negative.log

# CLOCK-PATH SLEW
# Measured only where an SDC sets set_max_transition -clock_path. Without
# one the script prints N/A and passes nothing.
own-clock-slew:
	@mkdir -p $(OWN_BUILD)
	CHECK_SDCS="$(CLOCK_SLEW_SDCS)" CHECK_DESIGN=$(FINAL_DB) CHECK_SDC=$(SRAM_SDC) CHECK_SPEF=$(SPEF) \
	  $(OWN_OPENROAD) scripts/check_clock_slew.tcl 2>&1 | tee $(OWN_BUILD)/own_clock_slew.log

# CLOCK TREE
# One session for each corner, with that corner's Liberty alone. FF still
# runs when SS fails.
own-tree:
	@mkdir -p $(OWN_BUILD)
	status=0; \
	for corner in SS FF; do \
	  CHECK_DESIGN=$(FINAL_DB) CHECK_SDC="$(TREE_SDC)" CHECK_SPEF=$(TREE_SPEF) CHECK_CORNER=$$corner \
	    $(OWN_OPENROAD) scripts/check_clock_tree.tcl 2>&1 | tee $(OWN_BUILD)/own_tree_$$corner.log || status=1; \
	done; \
	exit $$status

# The BIST select flop behind 16 extra buffers must become the latest clk register.
own-tree-negative:
	@mkdir -p $(OWN_BUILD)
	$(OWN_PYTHON) scripts/make_bad_inputs.py tree $(FINAL_DB) $(OWN_BUILD)/bad_tree.tcl
	$(OWN_OPENROAD) $(OWN_BUILD)/bad_tree.tcl > $(OWN_BUILD)/bad_tree.log
	! CHECK_DESIGN=$(OWN_BUILD)/bad_tree.odb CHECK_SDC="$(TREE_SDC)" CHECK_SPEF=$(TREE_SPEF) CHECK_CORNER=SS \
	  $(OWN_OPENROAD) scripts/check_clock_tree.tcl 2>&1 | tee $(OWN_BUILD)/own_tree_negative.log
	grep -qE '^FAIL clk register insertion max [0-9.]+ ps at u_bist\.select_q[^ ]*/CLK,' $(OWN_BUILD)/own_tree_negative.log
