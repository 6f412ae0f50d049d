# ============================================================================
# eco.mk
# Patched tree of the full-scale pixel change and its benches
# ============================================================================

ECO_DIR     := build/eco
ECO_TREE    := $(ECO_DIR)/tree
ECO_PATCHES := eco/saturated_pixel.patch
ECO_CASES   := saturation_1_cmd.hex saturation_1_cells.hex
ECO_RUN     := test=saturation,seed=1

.PHONY: eco-tree eco-cases eco-cases-check eco-cases-check-fault eco-units eco-units-fault \
        eco-bench eco-bench-fault eco-bench-frozen-cases eco-latency eco-check

eco-check: eco-design-check eco-cases-check eco-cases-check-fault eco-units eco-units-fault eco-bench \
           eco-bench-fault eco-bench-frozen-cases eco-latency
	@echo "eco-check: every step passed"

# The ECO design files follow the frozen ones (eco/design_files.py)
.PHONY: eco-design-check
eco-design-check:
	$(PYTHON) eco/design_files.py --check

# ----------------------------------------------------------------------------
# Patched tree
# ----------------------------------------------------------------------------
# The committed files, the patch and the cases that the patched generator
# wrote. Every patch is tried first, so that a patch that does not apply
# exactly leaves no half-patched tree.
eco-tree:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(ECO_TREE)
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_TREE) --dry-run --batch --forward --fuzz=0 --quiet < $$patch \
	    || { echo "eco-tree: $$patch does not apply"; exit 1; }; \
	done
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_TREE) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch; \
	done
	cp $(addprefix eco/cases/,$(ECO_CASES)) $(ECO_TREE)/tests/cases/

# ----------------------------------------------------------------------------
# Cases of the patched generator
# ----------------------------------------------------------------------------
.PHONY: eco-generate

eco-generate: eco-tree
	rm -rf $(ECO_DIR)/cases
	mkdir -p $(ECO_DIR)/cases
	cp -r $(ECO_TREE)/model $(ECO_TREE)/tests $(ECO_DIR)/cases/
	rm -f $(ECO_DIR)/cases/tests/cases/*.hex
	$(PYTHON) $(ECO_DIR)/cases/tests/gen_cases.py --check-latency > $(ECO_DIR)/cases/gen_cases.log
	$(PYTHON) $(ECO_DIR)/cases/tests/gen_cordic.py > $(ECO_DIR)/cases/gen_cordic.log

# $(1) folder of the changed run's cases: the generator writes every case of
# the frozen tree, the changed run as in $(1) and every other run unchanged
define eco_compare_cases
status=0; \
generated=$(ECO_DIR)/cases/tests/cases; \
[ $$(ls $$generated/*.hex | wc -l) -eq $$(ls tests/cases/*.hex | wc -l) ] \
  || { echo "eco cases: the generator writes other cases than the frozen tree holds"; status=1; }; \
for frozen in tests/cases/*.hex; do \
  name=$$(basename $$frozen); \
  case " $(ECO_CASES) " in \
    *" $$name "*) reference=$(1)/$$name ;; \
    *) reference=$$frozen ;; \
  esac; \
  cmp -s $$generated/$$name $$reference || { echo "eco cases: $$name differs from $$reference"; status=1; }; \
done; \
exit $$status
endef

# Writes the changed run's cases into eco/ after a change of the generator
eco-cases: eco-generate
	cp $(addprefix $(ECO_DIR)/cases/tests/cases/,$(ECO_CASES)) eco/cases/

eco-cases-check: eco-generate
	@$(call eco_compare_cases,eco/cases)
	@echo "eco-cases-check: the saturation run equals the generator's, the other runs the frozen tree's"

# The first expected cell changed in its last digit in a copy must be reported
eco-cases-check-fault: eco-generate
	@mkdir -p $(ECO_DIR)/cases_fault
	@cp $(addprefix eco/cases/,$(ECO_CASES)) $(ECO_DIR)/cases_fault/
	@awk 'NR == 3 { last = substr($$0, length($$0)); $$0 = substr($$0, 1, length($$0) - 1) (last == "0" ? "1" : "0") } { print }' \
	  eco/cases/saturation_1_cells.hex > $(ECO_DIR)/cases_fault/saturation_1_cells.hex
	@status=0; \
	( $(call eco_compare_cases,$(ECO_DIR)/cases_fault) ) > $(ECO_DIR)/cases_fault.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && [ "$$(cat $(ECO_DIR)/cases_fault.log)" = \
	     "eco cases: saturation_1_cells.hex differs from $(ECO_DIR)/cases_fault/saturation_1_cells.hex" ]; then \
	  echo "eco-cases-check-fault: the changed cell word was reported, as it must"; \
	else \
	  cat $(ECO_DIR)/cases_fault.log; \
	  echo "eco-cases-check-fault: the changed cell word was not reported alone (exit $$status)"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# Bank unit testbench
# ----------------------------------------------------------------------------
eco-units: eco-tree
	cd $(ECO_TREE) && UNIT_BUILD=$(abspath $(ECO_DIR)/units) bash scripts/unit_benches.sh

# $(1) bank unit bench log: every error lies in a full-scale case, and the
# first is the saturation event of a full-scale pixel
define eco_unit_reason
grep -q "^BENCH FAIL" $(1) \
  && [ "$$(grep -m 1 '^ERROR' $(1) | sed 's/^ERROR cycle [0-9]* //')" = \
       "case full_scale_saturation: saturate_event expected 0 got 1" ] \
  && [ "$$(grep '^ERROR' $(1) | grep -c -v '^ERROR cycle [0-9]* case full_scale_')" = 0 ]
endef

# The patched bank bench on the frozen bank engine must fail in its full-scale
# cases alone, and the same judgement must reject the passing run
eco-units-fault: eco-units
	rm -rf $(ECO_DIR)/units_fault_tree
	mkdir -p $(ECO_DIR)/units_fault_tree
	cp -r $(ECO_TREE)/rtl $(ECO_TREE)/tests $(ECO_TREE)/scripts $(ECO_TREE)/design.json \
	  $(ECO_DIR)/units_fault_tree/
	cp rtl/tda_bank_engine.sv $(ECO_DIR)/units_fault_tree/rtl/
	@status=0; \
	( cd $(ECO_DIR)/units_fault_tree && UNIT_BUILD=$(abspath $(ECO_DIR)/units_fault) \
	  bash scripts/unit_benches.sh tda_bank_tb ) > $(ECO_DIR)/units_fault.log 2>&1 || status=$$?; \
	log=$(ECO_DIR)/units_fault/tda_bank_tb/run.log; \
	if [ $$status -ne 1 ] || ! ( $(call eco_unit_reason,$$log) ); then \
	  cat $(ECO_DIR)/units_fault.log; \
	  echo "eco-units-fault: the frozen bank engine did not fail in the full-scale cases alone"; \
	  exit 1; \
	fi; \
	if ( $(call eco_unit_reason,$(ECO_DIR)/units/tda_bank_tb/run.log) ); then \
	  echo "eco-units-fault: the judgement accepts the passing run"; exit 1; \
	fi; \
	grep -m 3 '^ERROR' $$log; \
	echo "eco-units-fault: the frozen bank engine failed in the full-scale cases, as it must"

# ----------------------------------------------------------------------------
# Top-level testbench through the sign-off command
# ----------------------------------------------------------------------------
# $(1) design file, $(2) configuration written here, for --only runs
define eco_config
mkdir -p $(dir $(2)); \
printf '%s\n' 'include = "signoff/tda_chan.limits.toml"' 'design  = "$(1)"' '' \
  '[[macro]]' 'name = "RM_IHPSG13_2P_512x32_c2_bm_bist"' '' \
  '[[macro]]' 'name = "RM_IHPSG13_1P_512x64_c2_bm_bist"' > $(2)
endef

# Every run of the patched bench on the patched RTL
eco-bench: eco-tree
	@$(call eco_config,designs/tda_chan_eco.json,$(ECO_DIR)/bench/tda_chan_eco_bench.toml)
	$(SIGNOFF) run $(ECO_DIR)/bench/tda_chan_eco_bench.toml -j 4 --only design,bench \
	  --out $(ECO_DIR)/bench/out 2>&1 | tee $(ECO_DIR)/bench/signoff.log
	@grep -q "^PASS  design" $(ECO_DIR)/bench/signoff.log
	@grep -q "^PASS  bench" $(ECO_DIR)/bench/signoff.log
	@echo "eco-bench: every run passed on the patched RTL"

# $(1) folder of the sign-off run, $(2) its log: the saturation run alone
# fails, first on the two STATUS reads whose saturated bits full-scale pixels
# set, then on cells only, and no strip of the full-scale stream counts
define eco_bench_reason
run=$(1)/bench/run.$(ECO_RUN).log; \
[ -f $$run ] \
  && [ "$$(grep -c '^ *fail ' $(2))" = 1 ] \
  && grep -q "^ *fail run/$(ECO_RUN): BENCH FAIL" $(2) \
  && [ "$$(grep -m 2 '^ERROR' $$run | sed 's/^ERROR t=[0-9.]* ns cycle=[0-9]* //' | tr '\n' ';')" = \
       "APB read 004: got 000000f1, expected 00000061 under mask ffffffff;APB read 004: got 000000f1, expected 00000001 under mask ffffffff;" ] \
  && [ "$$(grep '^ERROR' $$run | tail -n +3 | grep -c -v -E 'unexpected cell|missing cell|expected cells missing')" = 0 ] \
  && grep -q '^INFO stream strips counted 0 over 2000 cycles' $$run
endef

# The same runs on the frozen RTL must fail in the saturation run alone, and
# the same judgement must reject the passing sign-off run of eco-bench
eco-bench-fault: eco-bench
	@mkdir -p $(ECO_DIR)/fault
	$(PYTHON) eco/bench_variant.py designs/tda_chan_eco.json $(ECO_DIR)/fault/tda_chan_frozen_rtl.json \
	  --frozen-rtl
	@$(call eco_config,$(ECO_DIR)/fault/tda_chan_frozen_rtl.json,$(ECO_DIR)/fault/tda_chan_frozen_rtl.toml)
	@status=0; \
	$(SIGNOFF) run $(ECO_DIR)/fault/tda_chan_frozen_rtl.toml -j 4 --only bench \
	  --out $(ECO_DIR)/fault/out > $(ECO_DIR)/fault/signoff.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! ( $(call eco_bench_reason,$(ECO_DIR)/fault/out,$(ECO_DIR)/fault/signoff.log) ); then \
	  cat $(ECO_DIR)/fault/signoff.log; \
	  echo "eco-bench-fault: the frozen RTL did not fail for the full-scale pixels alone (exit $$status)"; \
	  exit 1; \
	fi; \
	if ( $(call eco_bench_reason,$(ECO_DIR)/bench/out,$(ECO_DIR)/bench/signoff.log) ); then \
	  echo "eco-bench-fault: the judgement accepts the passing run"; exit 1; \
	fi; \
	grep -E '^(FAIL|SIGNOFF)|^ *fail ' $(ECO_DIR)/fault/signoff.log | cut -c 1-160; \
	grep -m 3 '^ERROR' $(ECO_DIR)/fault/out/bench/run.$(ECO_RUN).log; \
	grep -E '^INFO (cells|stream)' $(ECO_DIR)/fault/out/bench/run.$(ECO_RUN).log; \
	echo "eco-bench-fault: the frozen RTL failed on the full-scale pixels, as it must"

# The frozen tree's runs and cases on the patched RTL
eco-bench-frozen-cases: eco-tree
	@mkdir -p $(ECO_DIR)/frozen_cases
	$(PYTHON) eco/bench_variant.py designs/tda_chan_eco.json $(ECO_DIR)/frozen_cases/tda_chan_frozen_cases.json \
	  --runs-from designs/tda_chan.json
	@$(call eco_config,$(ECO_DIR)/frozen_cases/tda_chan_frozen_cases.json,$(ECO_DIR)/frozen_cases/tda_chan_frozen_cases.toml)
	$(SIGNOFF) run $(ECO_DIR)/frozen_cases/tda_chan_frozen_cases.toml -j 4 --only bench \
	  --out $(ECO_DIR)/frozen_cases/out 2>&1 | tee $(ECO_DIR)/frozen_cases/signoff.log
	@grep -q "^PASS  bench" $(ECO_DIR)/frozen_cases/signoff.log
	@echo "eco-bench-frozen-cases: every frozen run passed on the patched RTL"

# ----------------------------------------------------------------------------
# Pixel latency of the patched RTL
# ----------------------------------------------------------------------------
eco-latency: eco-tree
	cd $(ECO_TREE) && $(PYTHON) scripts/pixel_latency.py --limit 12 --build $(abspath $(ECO_DIR)/latency)
