# ============================================================================
# Makefile
# Build, test, sign-off and hand-off targets
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON      ?= python3
SIGNOFF     ?= signoff
JOBS        ?= 8
# --record renews runs/signoff.csv from a whole run of make signoff
SIGNOFF_RECORD ?=

export TMPDIR := /tmp

.PHONY: all ci ci-function ci-units ci-flow ci-early ci-floorplan ci-latency model signoff views clean

all: ci

-include flow.mk
-include flow_top.mk
-include model/model.mk
-include verify.mk
-include timing.mk
-include eco.mk
-include eco_flow.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: ci-function ci-units ci-flow ci-early ci-floorplan ci-latency
	@echo "ci: every step passed"

ci-function:
	$(SIGNOFF) run signoff/tda_top.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/ci/top_function
	$(SIGNOFF) run signoff/tda_chan.toml -j $(JOBS) --only lock,design,bench --out build/ci/chan_function

ci-units:
	UNIT_BUILD=build/ci/unit bash scripts/unit_benches.sh

# The copy between the clocks alone
.PHONY: copy-cdc copy-cdc-fault
copy-cdc:
	UNIT_BUILD=build/unit bash scripts/unit_benches.sh tda_copy_cdc_tb

# The copy of 7bb463f commits a word mixed from the held word and the reset
# word, and the bench must report it in both directions. Needs the
# repository's history.
COPY_FAULT_DIR := build/unit/copy_cdc_fault
copy-cdc-fault:
	@mkdir -p $(COPY_FAULT_DIR)
	git show 7bb463f:rtl/tda_copy_cdc.sv > $(COPY_FAULT_DIR)/tda_copy_cdc.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tda_copy_cdc_tb \
	  --Mdir $(COPY_FAULT_DIR) -o tda_copy_cdc_tb rtl/tda_sync.sv $(COPY_FAULT_DIR)/tda_copy_cdc.sv \
	  tests/tda_copy_cdc_tb.sv > $(COPY_FAULT_DIR)/build.log 2>&1
	@status=0; \
	$(COPY_FAULT_DIR)/tda_copy_cdc_tb > $(COPY_FAULT_DIR)/run.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^BENCH FAIL" $(COPY_FAULT_DIR)/run.log \
	  && grep -q "^ERROR .* configuration landed .*, mixed from two words" $(COPY_FAULT_DIR)/run.log \
	  && grep -q "^ERROR .* status landed .*, mixed from two words" $(COPY_FAULT_DIR)/run.log; then \
	  echo "copy-cdc-fault: the copy of 7bb463f landed mixed words in both directions, as it must"; \
	else \
	  cat $(COPY_FAULT_DIR)/run.log; \
	  echo "copy-cdc-fault: the bench did not report mixed words on the copy of 7bb463f (exit $$status)"; \
	  exit 1; \
	fi

ci-flow: chan-gpl-check chan-gpl-check-fault

ci-early: chan-gpl-check top-synth
	$(SIGNOFF) run signoff/tda_chan.toml -j $(JOBS) --early build/tda_chan/4_2_scan.odb --out build/ci/chan_early
	$(SIGNOFF) run signoff/tda_top.toml -j $(JOBS) --early build/tda_top/1_synth.v --out build/ci/top_early

ci-floorplan: chan-check-floorplan chan-check-fault

# Pixel latency, with a limit that the design must miss as the bad input
ci-latency: latency latency-fault

.PHONY: latency latency-fault
latency:
	$(PYTHON) scripts/pixel_latency.py --limit 12

latency-fault:
	@if $(PYTHON) scripts/pixel_latency.py --limit 10 > build/latency/fault.log 2>&1; then \
	  echo "latency check passed a 10-cycle limit"; exit 1; \
	elif grep -q "^LATENCY FAIL [0-9]* cycles against the limit of 10" build/latency/fault.log; then \
	  echo "latency check failed on a 10-cycle limit, as it must"; \
	else \
	  cat build/latency/fault.log; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------
# Every level from its RTL to GDS, the late change as an ECO on the
# partition's database, the sign-off command at every level, then the
# project's own checks. The partition levels run side by side, then the top
# levels, whose levels check reads the partitions' reports. Each step runs
# even after one fails, and the target fails at the end unless every level's
# last log gives SIGNOFF PASS and every check passes. SIGNOFF_LEVELS names
# the levels that are run again: a partition level whose log stands from the
# same build can be left out while the top is still being built.
SIGNOFF_CHECKS := chan-check-floorplan top-check-floorplan scan-shift four-state latency \
                  flat-timing clock-insertion $(ECO_SIGNOFF_CHECKS)
# Checks that read the levels' sign-off reports run after them
SIGNOFF_REPORT_CHECKS := ir-share
SIGNOFF_ALL    := tda_chan tda_chan_eco tda_top tda_top_eco
SIGNOFF_LEVELS ?= $(SIGNOFF_ALL)

.PHONY: signoff-partitions
signoff-partitions: chan-final chan-views chan-eco
	@mkdir -p build/signoff
	@for level in $(filter tda_chan%,$(SIGNOFF_LEVELS)); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) $(SIGNOFF_RECORD) > build/signoff/$$level.log 2>&1 & \
	done; wait
	@for level in $(filter tda_chan%,$(SIGNOFF_LEVELS)); do tail -n 1 build/signoff/$$level.log; done

# The top levels are signed off in the background while the checks that need
# only the databases run
signoff: signoff-partitions top-final top-eco
	@failed=""; \
	for level in $(filter tda_top%,$(SIGNOFF_LEVELS)); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) $(SIGNOFF_RECORD) > build/signoff/$$level.log 2>&1 & \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > build/signoff/$$check.log 2>&1 || failed="$$failed $$check"; \
	  echo "$$check: $$(tail -n 1 build/signoff/$$check.log)"; \
	done; \
	wait; \
	for check in $(SIGNOFF_REPORT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > build/signoff/$$check.log 2>&1 || failed="$$failed $$check"; \
	  echo "$$check: $$(tail -n 1 build/signoff/$$check.log)"; \
	done; \
	for level in $(SIGNOFF_ALL); do \
	  tail -n 1 build/signoff/$$level.log 2>/dev/null || echo "$$level: no sign-off log"; \
	  grep -q "^SIGNOFF PASS" build/signoff/$$level.log 2>/dev/null || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

# ----------------------------------------------------------------------------
# Hand-off views of both levels and of the ECO partition
# ----------------------------------------------------------------------------
# Each timing view is written in a session with one corner loaded. The top
# with the ECO partition keeps the top's own views and netlist, since its
# layout is the top's, and takes its GDS from the reassembly.
VIEW_OUT := build/views

views: top-final top-eco
	@rm -rf $(VIEW_OUT)
	@mkdir -p $(VIEW_OUT)/tda_chan $(VIEW_OUT)/tda_chan_eco $(VIEW_OUT)/tda_top $(VIEW_OUT)/tda_top_eco
	@for corner in slow fast typ; do \
	  LEVEL=tda_top VIEW_DB=build/tda_top/8_final.odb VIEW_DIR=$(VIEW_OUT)/tda_top VIEW_CORNER=$$corner \
	    openroad -exit -no_init flow/common/views.tcl > $(VIEW_OUT)/tda_top/views_$$corner.log 2>&1 || exit 1; \
	done
	@for level in tda_chan tda_chan_eco tda_top; do \
	  cp build/$$level/8_final.gds $(VIEW_OUT)/$$level/$${level%_eco}.gds; \
	  cp build/$$level/8_final.v $(VIEW_OUT)/$$level/$${level%_eco}.v; \
	  for corner in slow fast; do cp build/$$level/8_final_$$corner.spef $(VIEW_OUT)/$$level/$${level%_eco}_$$corner.spef; done; \
	done
	@for level in tda_chan tda_chan_eco; do \
	  cp build/$$level/views/tda_chan.lef build/$$level/views/tda_chan_*.lib $(VIEW_OUT)/$$level/; \
	  cp constraints/tda_chan_func.sdc constraints/tda_chan_shift.sdc $(VIEW_OUT)/$$level/; \
	done
	@cp constraints/tda_top_func.sdc constraints/tda_top_shift.sdc $(VIEW_OUT)/tda_top/
	@cp build/tda_top_eco/8_final.gds $(VIEW_OUT)/tda_top_eco/tda_top.gds
	@for view in tda_top.lef tda_top_slow.lib tda_top_fast.lib tda_top_typ.lib tda_top.v tda_top_slow.spef \
	             tda_top_fast.spef tda_top_func.sdc tda_top_shift.sdc; do \
	  cp $(VIEW_OUT)/tda_top/$$view $(VIEW_OUT)/tda_top_eco/; \
	done
	@echo "views: written to $(VIEW_OUT)"

clean:
	rm -rf build/tda_chan build/tda_top build/ci build/signoff
