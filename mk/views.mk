# HAND-OFF VIEWS
# Built from the flow's final files in $(FLOW_BUILD). They are read as plain
# files, so that make views never reruns a stage of the flow: run make gds
# first.
VIEWS_DIR ?= build/views
VIEWS_COMMITTED ?= views
VIEWS_THREADS ?= 4
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func mbist shift capture
VIEWS_PYTHON = $(or $(PYTHON),python3)
VIEWS_OPENROAD = VIEWS_DIR=$(VIEWS_DIR) openroad -no_init -exit -threads $(VIEWS_THREADS)
VIEWS_INPUTS := $(B)/final.odb $(B)/final.v $(B)/final.spef $(B)/scan_chains.txt
VIEWS_KEPT := sva.lef $(foreach corner,$(VIEWS_CORNERS),sva_$(corner).lib)
VIEWS_FILES := sva.gds sva.v sva_scan_chains.txt $(VIEWS_KEPT) \
	$(foreach corner,$(VIEWS_CORNERS),sva_$(corner).spef) $(foreach mode,$(VIEWS_MODES),sva_$(mode).sdc)
INTEGRATION_DIR ?= $(VIEWS_DIR)/integration
INTEGRATION_CORNERS := ss ff

.PHONY: views views-build views-check views-check-negative views-update views-integration views-integration-negative

# One timed step: the tool's output goes to a log of its own, a failure
# shows the log's tail, and a name that matched nothing fails the step.
define views_step
	@mkdir -p $(VIEWS_DIR)/logs
	@start=$$SECONDS; \
	if ! ( $(2) ) > $(VIEWS_DIR)/logs/$(1).log 2>&1; then \
	  tail -20 $(VIEWS_DIR)/logs/$(1).log; echo "views: $(1) failed, see $(VIEWS_DIR)/logs/$(1).log"; exit 1; fi; \
	if grep -E '\[WARNING STA-[0-9]+\].*not found' $(VIEWS_DIR)/logs/$(1).log; then \
	  echo "views: $(1): a name matched nothing"; exit 1; fi; \
	echo "$(1) $$((SECONDS - start)) s" | tee -a $(VIEWS_DIR)/times.txt
endef

views:
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(VIEWS_DIR)/times.txt
	@start=$$SECONDS; $(MAKE) --no-print-directory views-build && $(MAKE) --no-print-directory views-check; \
	status=$$?; echo "views $$((SECONDS - start)) s" | tee -a $(VIEWS_DIR)/times.txt; exit $$status

views-build: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES)) $(VIEWS_DIR)/README.md \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/reference_$(corner).txt)

$(VIEWS_INPUTS):
	@echo "$@ is missing: the views are built from the flow's final files (make gds)"; exit 1

# COPIES
# final.gds is not a prerequisite, because its rule would reach back into
# the flow. It must exist and be newer than the database.
$(VIEWS_DIR)/sva.gds: $(B)/final.odb
	@test $(B)/final.gds -nt $(B)/final.odb || { echo "$(B)/final.gds is older than final.odb: make gds"; exit 1; }
	$(call views_step,gds,cp $(B)/final.gds $@)

$(VIEWS_DIR)/sva.v: $(B)/final.v
	$(call views_step,netlist,cp $< $@)

# The kit has one set of extraction rules, so the three corners share one
# extraction, linked under three names.
$(VIEWS_DIR)/sva_ss.spef: $(B)/final.spef
	$(call views_step,spef,cp $< $@)

$(VIEWS_DIR)/sva_tt.spef $(VIEWS_DIR)/sva_ff.spef: $(VIEWS_DIR)/sva_ss.spef
	ln -f $< $@

$(addprefix $(VIEWS_DIR)/sva_,$(addsuffix .sdc,$(VIEWS_MODES))) &: $(SIGNOFF_CONFIG) scripts/views_sdc.py $(wildcard constraints/sva_*.sdc)
	$(call views_step,sdc,$(VIEWS_PYTHON) scripts/views_sdc.py $(SIGNOFF_CONFIG) $(VIEWS_DIR))

# FROM THE DATABASE
$(VIEWS_DIR)/sva_scan_chains.txt: $(B)/final.odb $(B)/scan_chains.txt scripts/views_scan_chains.tcl
	$(call views_step,scan_chains,VIEWS_CHAIN_LIST=$(B)/scan_chains.txt $(VIEWS_OPENROAD) scripts/views_scan_chains.tcl)

$(VIEWS_DIR)/sva.lef: $(B)/final.odb scripts/views_lef.tcl
	$(call views_step,lef,$(VIEWS_OPENROAD) scripts/views_lef.tcl)

# Two sessions for each corner, with that corner's Liberty alone: the
# register that sign-off's budgets count from, then the timing view
$(VIEWS_DIR)/reference_%.txt: $(B)/final.odb $(B)/final.spef scripts/views_reference.tcl $(BACKEND_COMMON) \
	constraints/sva_func.sdc constraints/sva_common.sdc constraints/sva_budgets.sdc constraints/sva_scan.sdc
	$(call views_step,reference_$*,VIEWS_CORNER=$(shell echo $* | tr a-z A-Z) $(VIEWS_OPENROAD) scripts/views_reference.tcl)

$(VIEWS_DIR)/sva_%.lib: $(VIEWS_DIR)/reference_%.txt $(B)/final.odb $(B)/final.spef scripts/views_timing.tcl \
	constraints/sva_views.sdc $(BACKEND_COMMON)
	$(call views_step,timing_$*,VIEWS_CORNER=$(shell echo $* | tr a-z A-Z) $(VIEWS_OPENROAD) scripts/views_timing.tcl)

$(VIEWS_DIR)/README.md: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES)) scripts/views_readme.py
	$(call views_step,readme,$(VIEWS_PYTHON) scripts/views_readme.py $(VIEWS_DIR))

# COMMITTED VIEWS
# The LEF and the Liberty under views/ must equal the ones just built, date
# lines aside. views-update takes the built ones.
views-check:
	@status=0; for file in $(VIEWS_KEPT); do \
	  if [ ! -f $(VIEWS_DIR)/$$file ]; then echo "FAIL $(VIEWS_DIR)/$$file is missing: make views-build"; status=1; \
	  elif ! diff -q -I '^[[:space:]]*date[[:space:]]*:' $(VIEWS_COMMITTED)/$$file $(VIEWS_DIR)/$$file > /dev/null 2>&1; then \
	    echo "FAIL $(VIEWS_COMMITTED)/$$file differs from $(VIEWS_DIR)/$$file (make views-update takes the built one)"; status=1; \
	  else echo "ok   $(VIEWS_COMMITTED)/$$file"; fi; done; exit $$status

# One figure changed in a copy of the committed views must fail the check.
views-check-negative:
	@mkdir -p $(VIEWS_DIR)/bad_committed
	cp $(addprefix $(VIEWS_COMMITTED)/,$(VIEWS_KEPT)) $(VIEWS_DIR)/bad_committed/
	$(VIEWS_PYTHON) scripts/views_bad_inputs.py setup $(VIEWS_COMMITTED)/sva_ff.lib $(VIEWS_DIR)/bad_committed/sva_ff.lib in_valid 1
	! $(MAKE) --no-print-directory views-check VIEWS_COMMITTED=$(VIEWS_DIR)/bad_committed 2>&1 | tee $(VIEWS_DIR)/views_check_negative.log
	grep -q '^FAIL $(VIEWS_DIR)/bad_committed/sva_ff.lib differs' $(VIEWS_DIR)/views_check_negative.log

views-update:
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_KEPT)) $(VIEWS_COMMITTED)/

# INTEGRATION
# The committed LEF and Liberty in a minimal top, at SS and FF: pins against
# the fabric order, and the budgets timed with OpenSTA.
views-integration:
	@mkdir -p $(INTEGRATION_DIR)
	@for corner in $(INTEGRATION_CORNERS); do \
	  INTEGRATION_LEF=$(VIEWS_COMMITTED)/sva.lef INTEGRATION_LIB=$(VIEWS_COMMITTED)/sva_$$corner.lib \
	    $(VIEWS_OPENROAD) scripts/check_integration_lef.tcl 2>&1 | tee $(INTEGRATION_DIR)/lef_$$corner.log || exit 1; \
	  INTEGRATION_LIB=$(VIEWS_COMMITTED)/sva_$$corner.lib sta -no_init -exit -threads $(VIEWS_THREADS) \
	    scripts/check_integration.tcl > $(INTEGRATION_DIR)/timing_$$corner.log 2>&1 \
	    || { grep -E '^(FAIL|setup|hold|check_)' $(INTEGRATION_DIR)/timing_$$corner.log; exit 1; }; \
	  echo "$$corner:"; grep -E '^(setup|hold|check_)' $(INTEGRATION_DIR)/timing_$$corner.log; done

# Two south pins swapped in the LEF, and a setup arc raised past the budget,
# must each fail.
views-integration-negative:
	@mkdir -p $(INTEGRATION_DIR)
	$(VIEWS_PYTHON) scripts/views_bad_inputs.py pins $(VIEWS_COMMITTED)/sva.lef $(INTEGRATION_DIR)/bad_pins.lef 'in_data[3]' 'in_data[4]'
	! INTEGRATION_LEF=$(INTEGRATION_DIR)/bad_pins.lef INTEGRATION_LIB=$(VIEWS_COMMITTED)/sva_ss.lib \
	  $(VIEWS_OPENROAD) scripts/check_integration_lef.tcl 2>&1 | tee $(INTEGRATION_DIR)/negative_pins.log
	grep -q 'FAIL south pin 7 is in_data\[4\], not in_data\[3\]' $(INTEGRATION_DIR)/negative_pins.log
	$(VIEWS_PYTHON) scripts/views_bad_inputs.py setup $(VIEWS_COMMITTED)/sva_ss.lib $(INTEGRATION_DIR)/bad_budget.lib in_valid 300
	! INTEGRATION_LIB=$(INTEGRATION_DIR)/bad_budget.lib sta -no_init -exit -threads $(VIEWS_THREADS) \
	  scripts/check_integration.tcl 2>&1 | tee $(INTEGRATION_DIR)/negative_budget.log
	grep -qE '^FAIL setup slack -[0-9.]+ ps from fabric_in_valid/Q to u_sva/in_valid' $(INTEGRATION_DIR)/negative_budget.log
