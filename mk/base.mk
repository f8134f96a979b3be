# Not included by the Makefile. These targets run at commit 270ef78 (see the README).
# RELEASE 1.1 BASE
# The ECO starts from release 1.1 as its own commit builds it: a clone of
# that commit in build/base/src, with its flow run there at 12 threads, at
# which the stages repeat exactly. The variables that this Makefile exports
# are cleared, so that the clone's make takes its own.
BASE_COMMIT := 06e6b826ea1c73ec6e940f6c7314c23671d2b416
BASE_DIR ?= build/base
BASE_SRC := $(BASE_DIR)/src
BASE_FLOW := $(BASE_SRC)/build/flow
BASE_THREADS := 12
BASE_MAKE := env -u MAKEFLAGS -u MAKELEVEL -u RTL_FILES -u FLOW_SDC -u SCAN_SDC -u FLOW_BUILD -u CHECK_SDC -u THREADS \
	$(MAKE) --no-print-directory -C $(BASE_SRC)

.PHONY: base base-check base-check-negative

base: $(BASE_FLOW)/final.gds

$(BASE_DIR)/commit: FORCE
	@mkdir -p $(BASE_DIR)
	@echo $(BASE_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BASE_SRC)/.git/HEAD: $(BASE_DIR)/commit
	rm -rf $(BASE_SRC)
	git clone -q --no-local --no-checkout "$(CURDIR)" $(BASE_SRC)
	git -C $(BASE_SRC) -c advice.detachedHead=false checkout -q $(BASE_COMMIT)

# The whole flow and the views, timed stage by stage in the clone's logs
$(BASE_FLOW)/final.gds: $(BASE_SRC)/.git/HEAD
	@mkdir -p $(BASE_DIR)/logs
	@start=$$SECONDS; \
	$(BASE_MAKE) gds THREADS=$(BASE_THREADS) 2>&1 | tee $(BASE_DIR)/logs/gds.log; \
	echo "base gds $$((SECONDS - start)) s" | tee $(BASE_DIR)/times.txt
	@start=$$SECONDS; \
	$(BASE_MAKE) views-build 2>&1 | tee $(BASE_DIR)/logs/views.log; \
	echo "base views $$((SECONDS - start)) s" | tee -a $(BASE_DIR)/times.txt

# The rebuilt base against release 1.1: the views that commit holds, and the
# stage reports and layout digests of run 13 (eco/base_figures.txt)
base-check: $(BASE_FLOW)/final.gds
	$(BASE_MAKE) views-check
	$(PYTHON) eco/base_figures.py $(BASE_FLOW) > $(BASE_DIR)/figures.txt
	diff eco/base_figures.txt $(BASE_DIR)/figures.txt
	@echo "base-check: PASS, views and figures equal release 1.1's"

# One report line changed must fail the figure comparison.
base-check-negative: $(BASE_FLOW)/final.gds
	sed -e 's/^\(9_eco.rpt: hold_buffers\|7_cts.rpt: hold_buffers\) \([0-9]*\)/\1 9\2/' eco/base_figures.txt > $(BASE_DIR)/bad_figures.txt
	! cmp -s eco/base_figures.txt $(BASE_DIR)/bad_figures.txt
	$(PYTHON) eco/base_figures.py $(BASE_FLOW) > $(BASE_DIR)/figures.txt
	! diff -q $(BASE_DIR)/bad_figures.txt $(BASE_DIR)/figures.txt
	@echo "base-check-negative: PASS, a changed hold buffer count is seen"
