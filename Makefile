# ============================================================================
# Makefile
# Build, test, sign-off and hand-off targets
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON      ?= python3
SIGNOFF     ?= signoff
JOBS        ?= 8

export TMPDIR := /tmp

.PHONY: all ci ci-function ci-flow ci-early ci-floorplan model signoff views clean

all: ci

-include flow.mk
-include flow_top.mk
-include model/model.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: ci-function ci-flow ci-early ci-floorplan
	@echo "ci: every step passed"

ci-function:
	$(SIGNOFF) run signoff/tda_top.toml -j $(JOBS) --only lock,design,bench,mutants --out build/ci/top_function
	$(SIGNOFF) run signoff/tda_chan.toml -j $(JOBS) --only lock,design,bench --out build/ci/chan_function

ci-flow: chan-gpl-check

ci-early: chan-gpl-check top-synth
	$(SIGNOFF) run signoff/tda_chan.toml -j $(JOBS) --early build/tda_chan/4_place.odb --out build/ci/chan_early
	$(SIGNOFF) run signoff/tda_top.toml -j $(JOBS) --early build/tda_top/1_synth.v --out build/ci/top_early

ci-floorplan: chan-gpl-check
	$(PYTHON) scripts/check_floorplan.py --level tda_chan
	$(MAKE) chan-check-fault

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------
signoff: chan-final top-final
	$(SIGNOFF) run signoff/tda_chan.toml -j $(JOBS)
	$(SIGNOFF) run signoff/tda_top.toml -j $(JOBS)

clean:
	rm -rf build/tda_chan build/tda_top build/ci build/signoff
