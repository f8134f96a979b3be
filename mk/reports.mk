# INPUTS
REPORT_FLOW ?= $(or $(FLOW_BUILD),build/flow)
REPORT_THREADS ?= 4
REPORT_OPENROAD = FLOW_BUILD=$(REPORT_FLOW) openroad -no_init -exit -threads $(REPORT_THREADS)

CAPTURE_DESIGN ?= $(REPORT_FLOW)/final.odb
CAPTURE_SPEF ?= $(REPORT_FLOW)/final.spef
CAPTURE_OUT ?= $(REPORT_FLOW)/reports/capture
CAPTURE_NEGATIVE_OUT ?= $(REPORT_FLOW)/reports/capture_negative

# TARGETS
REPORT_TARGETS := capture-report capture-report-negative
.PHONY: $(REPORT_TARGETS)

# A report piped into tee must still fail the target.
$(REPORT_TARGETS): SHELL := bash
$(REPORT_TARGETS): .SHELLFLAGS := -eo pipefail -c

# SCAN CAPTURE AND SCAN HOPS
# Shift, capture and flow SDC, one openroad session each, at SS and FF
capture-report:
	@mkdir -p $(CAPTURE_OUT)
	CAPTURE_DESIGN=$(CAPTURE_DESIGN) CAPTURE_SPEF=$(CAPTURE_SPEF) CAPTURE_OUT=$(CAPTURE_OUT) \
	  $(REPORT_OPENROAD) scripts/report_capture.tcl 2>&1 | tee $(CAPTURE_OUT)/report_capture.log

# The earlier crossing exception ended at the whole first stage of every
# synchronizer, SI included. Added to a copy of the constraints in its
# widest form, from any register, it must cut the hold check of the scan
# hops into those first stages in shift.
WHOLE_CELL_EXCEPTION := set_false_path -hold -to [get_cells {u_ring.u_sync_*.first_q*}]

capture-report-negative:
	@mkdir -p $(CAPTURE_NEGATIVE_OUT)/constraints
	cp constraints/*.sdc $(CAPTURE_NEGATIVE_OUT)/constraints/
	echo '$(WHOLE_CELL_EXCEPTION)' >> $(CAPTURE_NEGATIVE_OUT)/constraints/sva_common.sdc
	! CAPTURE_DESIGN=$(CAPTURE_DESIGN) CAPTURE_SPEF=$(CAPTURE_SPEF) CAPTURE_OUT=$(CAPTURE_NEGATIVE_OUT) \
	  CAPTURE_CONSTRAINTS=$(CAPTURE_NEGATIVE_OUT)/constraints \
	  $(REPORT_OPENROAD) scripts/report_capture.tcl 2>&1 | tee $(CAPTURE_NEGATIVE_OUT)/report_capture.log
	grep -qE '^FAIL shift (SS|FF): u_ring\.u_sync_[a-z_]+\.first_q[^ ]*/SI \(from [^)]*\) has no hold check' \
	  $(CAPTURE_NEGATIVE_OUT)/report_capture.log
