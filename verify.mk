# ============================================================================
# verify.mk
# Scan shift and four-state simulation targets
# ============================================================================

VERIFY_DIR        ?= build/verify
SCAN_CHAN_NETLIST ?= build/tda_chan/8_final.v
SCAN_TOP_DB       ?= build/tda_top/4_2_scan.odb

.PHONY: scan-shift scan-shift-fault

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
scan-shift:
	@mkdir -p $(VERIFY_DIR)
	$(PYTHON) scripts/scan_shift.py --level tda_chan --netlist $(SCAN_CHAN_NETLIST) \
	  --out $(VERIFY_DIR)/scan_chan
	$(PYTHON) scripts/scan_shift.py --level tda_top --db $(SCAN_TOP_DB) \
	  --partition $(SCAN_CHAN_NETLIST) --out $(VERIFY_DIR)/scan_top

# A bad input passes here when the check exits 1 and names exactly the
# expected failures: $(1) case, $(2) arguments, $(3) failures
define scan_fault
@status=0; \
$(PYTHON) scripts/scan_shift.py $(2) --out $(VERIFY_DIR)/scan_fault_$(1) \
  > $(VERIFY_DIR)/scan_fault_$(1).log 2>&1 || status=$$?; \
failed=$$(sed -n 's/^SCAN SHIFT FAIL  [a-z_]*  [0-9]* failed: //p' $(VERIFY_DIR)/scan_fault_$(1).log); \
if [ $$status -eq 1 ] && [ "$$failed" = "$(3)" ]; then \
  echo "scan-shift-fault: $(1) failed on $(3), as it must"; \
else \
  cat $(VERIFY_DIR)/scan_fault_$(1).log; \
  echo "scan-shift-fault: $(1) gave exit $$status and '$$failed' in place of '$(3)'"; \
  exit 1; \
fi
endef

# Crossed chains 1 and 2 of the partition, a bank SRAM enable joined to
# scan_en, and the reset of u_chan0 taken from the reset pipeline flop in
# place of the test-mode bypass
scan-shift-fault:
	@mkdir -p $(VERIFY_DIR)
	$(call scan_fault,crossed,--level tda_chan --netlist $(SCAN_CHAN_NETLIST) \
	  --swap-scan-in 1 2,trace; chain 1; chain 2)
	$(call scan_fault,enable,--level tda_chan --netlist $(SCAN_CHAN_NETLIST) \
	  --connect 'g_bank[0].u_engine.u_sram.u_sram' B_MEN scan_en,DR-5)
	$(call scan_fault,reset,--level tda_top --db $(SCAN_TOP_DB) --partition $(SCAN_CHAN_NETLIST) \
	  --connect u_chan0 rst_n 'u_reset_pipe.stage[1]',chain 0; chain 1; chain 2; chain 3; DR-7)

# ----------------------------------------------------------------------------
# Four-state simulation of the top's RTL
# ----------------------------------------------------------------------------
.PHONY: four-state four-state-fault

four-state:
	@mkdir -p $(VERIFY_DIR)
	$(PYTHON) scripts/four_state.py --out $(VERIFY_DIR)/four_state

# The APB slave loses the reset of apb_pslverr, which must then be reported
# unknown after presetn
four-state-fault:
	@mkdir -p $(VERIFY_DIR)/four_state_fault
	@sed "/^ *apb_pslverr <= 1'b0;/d" rtl/tda_apb.sv > $(VERIFY_DIR)/four_state_fault/tda_apb.sv
	@if [ $$(diff rtl/tda_apb.sv $(VERIFY_DIR)/four_state_fault/tda_apb.sv | grep -c '^<') -ne 1 ]; then \
	  echo "four-state-fault: the reset of apb_pslverr was not found in rtl/tda_apb.sv"; exit 1; \
	fi
	@status=0; \
	$(PYTHON) scripts/four_state.py --out $(VERIFY_DIR)/four_state_fault \
	  --replace rtl/tda_apb.sv $(VERIFY_DIR)/four_state_fault/tda_apb.sv \
	  > $(VERIFY_DIR)/four_state_fault.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] \
	  && grep -q "^FAIL  apb_pslverr  unknown" $(VERIFY_DIR)/four_state_fault.log \
	  && grep -q "^FOUR STATE FAIL  unknown values on apb_pslverr$$" $(VERIFY_DIR)/four_state_fault.log; then \
	  echo "four-state-fault: apb_pslverr without reset was reported unknown, as it must"; \
	else \
	  cat $(VERIFY_DIR)/four_state_fault.log; \
	  echo "four-state-fault: the check did not fail on apb_pslverr alone (exit $$status)"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# Restructured units against the frozen RTL
# ----------------------------------------------------------------------------
# Needs the repository's history, since the frozen units are read from it.
.PHONY: restructure-compare
restructure-compare:
	bash tests/compare/run.sh

# ----------------------------------------------------------------------------
# Closed-loop drift tracking of the RTL
# ----------------------------------------------------------------------------
# tda_track driven with the strips of 200 turns whose texture bends between
# the pixels, knots 1 and 2 pixels apart. It fails, because the measurement
# is not bounded on such texture (specification, section 4.4.1). The default
# run of the bench, with knots 8 pixels apart, is one of the benches of
# ci-units.
.PHONY: track-loop-unit
track-loop-unit:
	UNIT_BUILD=build/unit_between UNIT_PLUSARGS=+between bash scripts/unit_benches.sh tda_track_loop_tb
