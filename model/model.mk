# ============================================================================
# model.mk
# Bank pipeline model, CORDIC accuracy and drain sweep
# ============================================================================

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODELS        := bank_pipeline
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CFLAGS  := -O2 -mcx16
RUMUR         := rumur

.PHONY: model model-fault cordic-accuracy cordic-accuracy-fault drain-sweep
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

# ============================================================================
# Verifiers
# ============================================================================

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m $(MODEL_DIR)/model.mk
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --counterexample-trace diff --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m $(MODEL_DIR)/model.mk
	$(RUMUR) --threads $(MODEL_THREADS) --counterexample-trace diff --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread

# ============================================================================
# Models, every one must pass within the time limit
# ============================================================================

model: $(MODELS:%=model-run-%)

model-run-%: $(MODEL_BUILD)/%.verifier
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  tail -n 80 $(MODEL_BUILD)/$*.log; echo "$*: FAIL, exit status $$status"; exit 1; fi; \
	echo "$*: PASS, $$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//')"

# ============================================================================
# Fault variant
# ============================================================================

# The bank pipeline with one-deep forwarding must fail on a read that misses
# the write made two edges earlier. The target passes only on that failure.
$(MODEL_BUILD)/bank_pipeline_one_forward.m: $(MODEL_DIR)/bank_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  FORWARD_DEPTH     : 2;/  FORWARD_DEPTH     : 1;/' $< > $@
	grep -q '^  FORWARD_DEPTH     : 1;' $@

model-fault: $(MODEL_BUILD)/bank_pipeline_one_forward.verifier
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/bank_pipeline_one_forward.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "bank_pipeline_one_forward: FAIL, ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	sed -n '/error trace for the error/,/End of the error trace/p' $(MODEL_BUILD)/bank_pipeline_one_forward.log; \
	if [ $$status -ne 0 ] && grep -q "reads the reference cell" $(MODEL_BUILD)/bank_pipeline_one_forward.log; then \
	  echo "bank_pipeline_one_forward: PASS, counterexample found"; \
	else \
	  echo "bank_pipeline_one_forward: FAIL, no counterexample (exit status $$status)"; exit 1; fi

# ============================================================================
# Closed-loop drift tracking
# ============================================================================

PYTHON      ?= python3
TRACK_BUILD := build/track
TRACK_ENV   := OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4

.PHONY: track-loop track-loop-fault track-loop-between

track-loop:
	@mkdir -p $(TRACK_BUILD)
	$(TRACK_ENV) $(PYTHON) $(MODEL_DIR)/track_loop.py --table $(TRACK_BUILD)/errors.txt

# Knots between the stored samples, on which the closed loop is not bounded
# (specification, section 4.4.1): this target fails
track-loop-between:
	@mkdir -p $(TRACK_BUILD)
	$(TRACK_ENV) $(PYTHON) $(MODEL_DIR)/track_loop.py --texture between --table $(TRACK_BUILD)/between.txt

# The exact shift at one lag per turn, handed to the tracker as V with E = 0,
# must pass, and the same run with its sign inverted must fail on the bound.
# The target passes only then.
track-loop-fault:
	@mkdir -p $(TRACK_BUILD)
	@status=0; $(TRACK_ENV) $(PYTHON) $(MODEL_DIR)/track_loop.py --peak nearest --drift 1 \
	  > $(TRACK_BUILD)/exact.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "^TRACK PASS" $(TRACK_BUILD)/exact.log; then \
	  cat $(TRACK_BUILD)/exact.log; echo "track-loop-fault: FAIL, the exact peak does not pass"; exit 1; fi
	@status=0; $(TRACK_ENV) $(PYTHON) $(MODEL_DIR)/track_loop.py --peak nearest --drift 1 --fault sign \
	  > $(TRACK_BUILD)/sign.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^TRACK FAIL max error [0-9.]* cells beyond bound" $(TRACK_BUILD)/sign.log; then \
	  echo "track-loop-fault: PASS, exact peak $$(grep '^TRACK PASS' $(TRACK_BUILD)/exact.log | cut -d' ' -f3-)"; \
	  echo "track-loop-fault: PASS, inverted peak $$(grep '^TRACK FAIL' $(TRACK_BUILD)/sign.log | cut -d' ' -f3-)"; \
	else \
	  cat $(TRACK_BUILD)/sign.log; echo "track-loop-fault: FAIL, the inverted peak is not caught (exit status $$status)"; exit 1; fi

# Two wafers whose samples are the same in every strip and whose drifts are
# 1/4 and 1/8 lag per turn: texture linear between the stored samples, and
# the same texture through a warp that bends it between them (specification,
# section 4.4.1). Passes when the samples and corrections match and the
# offsets part by 3.141 cells in 200 updates.
.PHONY: track-twin track-twin-fault
track-twin:
	@mkdir -p $(TRACK_BUILD)
	$(TRACK_ENV) $(PYTHON) $(MODEL_DIR)/track_twin.py

# The same run must fail with the warp dropped (the samples differ), with one
# warp folded (not monotone) and with one noise seed changed
track-twin-fault:
	@mkdir -p $(TRACK_BUILD)
	@for fault in identity fold seed; do \
	  case $$fault in \
	    identity) expect="TWIN FAIL [1-9][0-9]* strips";; \
	    fold)     expect="TWIN FAIL could not run.*not monotone";; \
	    seed)     expect="TWIN FAIL 1 strips";; \
	  esac; \
	  status=0; $(TRACK_ENV) $(PYTHON) $(MODEL_DIR)/track_twin.py --fault $$fault \
	    > $(TRACK_BUILD)/twin_$$fault.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^$$expect" $(TRACK_BUILD)/twin_$$fault.log; then \
	    echo "track-twin-fault: PASS, $$fault: $$(grep '^TWIN FAIL' $(TRACK_BUILD)/twin_$$fault.log | cut -d' ' -f3-)"; \
	  else \
	    cat $(TRACK_BUILD)/twin_$$fault.log; echo "track-twin-fault: FAIL, fault $$fault is not caught (exit status $$status)"; exit 1; fi; \
	done

# Every peak candidate through the same scenarios, three runs at a time, each
# on one thread so that the table repeats
CANDIDATE_ENV       := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1
CANDIDATE_PROCESSES := 3

.PHONY: track-candidates track-candidates-review track-candidates-bins

track-candidates:
	@mkdir -p $(TRACK_BUILD)
	$(CANDIDATE_ENV) $(PYTHON) $(MODEL_DIR)/track_candidates.py \
	  --processes $(CANDIDATE_PROCESSES) --table $(TRACK_BUILD)/candidates.txt

# The segment-fit candidates and direct-wide-every through textures of low
# contrast, gradients, a brightness step, PIXEL_STEP 256 and 2,000 updates.
# It fails when segment-mean's V, E or adv differ from the reference's own in
# any turn.
track-candidates-review:
	@mkdir -p $(TRACK_BUILD)
	$(CANDIDATE_ENV) $(PYTHON) $(MODEL_DIR)/track_candidates.py --review \
	  --processes $(CANDIDATE_PROCESSES) --table $(TRACK_BUILD)/review.txt

# The revised and the first measurement on turns of 8, 64 and 256 bins, in
# about 13 minutes on three processes. A turn is stretched by 15 cycles for
# every bin beyond 8 so that its correlated strips end before the transit.
TRACK_BINS           := 8,64,256
TRACK_BINS_SCENARIOS := knots,low-contrast,smooth,noisy,brightness

track-candidates-bins:
	@mkdir -p $(TRACK_BUILD)
	$(CANDIDATE_ENV) $(PYTHON) $(MODEL_DIR)/track_candidates.py --review \
	  --candidates direct-wide-every,segment-mean --scenarios $(TRACK_BINS_SCENARIOS) \
	  --bins $(TRACK_BINS) --processes $(CANDIDATE_PROCESSES) --table $(TRACK_BUILD)/bins.txt

# ============================================================================
# CORDIC accuracy
# ============================================================================

# Position error of the bit-exact CORDIC against radius x cos and sin, every
# angle at the largest radius and random radii, against 1/8 cell
cordic-accuracy:
	@mkdir -p $(MODEL_BUILD)
	cd $(MODEL_DIR) && $(PYTHON) cordic_accuracy.py

# With 18 iterations the residual angle alone moves a point at the largest
# radius by about a quarter cell, so the check must fail
cordic-accuracy-fault:
	@mkdir -p $(MODEL_BUILD)
	@status=0; (cd $(MODEL_DIR) && $(PYTHON) cordic_accuracy.py --iterations 18) \
	  > $(MODEL_BUILD)/cordic_accuracy_fault.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^CORDIC ACCURACY FAIL max" $(MODEL_BUILD)/cordic_accuracy_fault.log; then \
	  echo "cordic-accuracy-fault: 18 iterations fail, as they must"; \
	else \
	  cat $(MODEL_BUILD)/cordic_accuracy_fault.log; \
	  echo "cordic-accuracy-fault: 18 iterations gave exit $$status without a FAIL line"; exit 1; \
	fi

# ============================================================================
# Drain coverage sweep
# ============================================================================

SWEEP_PROCESSES := 4

drain-sweep:
	@mkdir -p $(MODEL_BUILD)
	cd $(MODEL_DIR) && $(PYTHON) drain_sweep.py --processes $(SWEEP_PROCESSES) \
	  | tee $(CURDIR)/$(MODEL_BUILD)/drain_sweep.log
