# ============================================================================
# eco_flow.mk
# Partition ECO and the top reassembled with it
# ============================================================================

ECO_TREE               ?= build/eco/tree
CHAN_ECO_DIR           := build/tda_chan_eco
CHAN_ECO_START         := $(chan_DIR)/8_final.odb
CHAN_ECO_THREADS       ?= 4
CHAN_ECO_ROUTE_THREADS ?= 8
CHAN_ECO_REACH         ?= 400
CHAN_ECO_ENV           := LEVEL=tda_chan ECO_DIR=$(CHAN_ECO_DIR) ECO_TREE=$(ECO_TREE) ECO_START=$(CHAN_ECO_START) \
                          ECO_THREADS=$(CHAN_ECO_THREADS) ECO_ROUTE_THREADS=$(CHAN_ECO_ROUTE_THREADS)
CHAN_ECO_RUN           := $(CHAN_ECO_ENV) flow/common/run.sh $(notdir $(CHAN_ECO_DIR))
CHAN_ECO_VIEWS         := $(CHAN_ECO_DIR)/views/tda_chan.lef \
                          $(foreach corner,slow fast typ,$(CHAN_ECO_DIR)/views/tda_chan_$(corner).lib)

TOP_ECO_DIR            := build/tda_top_eco
TOP_ECO_START          := $(top_DIR)/8_final.odb
TOP_ECO_ENV            := LEVEL=tda_top CHAN_ECO_DIR=$(CHAN_ECO_DIR) TOP_ECO_START=$(TOP_ECO_START) \
                          ECO_THREADS=$(CHAN_ECO_THREADS)

# Levels and checks that a sign-off through the ECO adds
ECO_SIGNOFF_LEVELS     := tda_chan_eco tda_top_eco
ECO_SIGNOFF_CHECKS     := chan-eco-check flat-timing-eco

.PHONY: chan-eco chan-eco-stages chan-eco-views chan-eco-check chan-eco-check-fault chan-eco-image \
        top-eco top-eco-stages top-eco-check-fault flat-timing-eco signoff-eco

# ----------------------------------------------------------------------------
# Partition ECO
# ----------------------------------------------------------------------------
# The patched tree is made first, so that the stages see its files
chan-eco: eco-tree
	@$(MAKE) --no-print-directory chan-eco-stages

chan-eco-stages: $(CHAN_ECO_DIR)/8_final.gds $(CHAN_ECO_VIEWS) $(CHAN_ECO_DIR)/reports/check.txt \
                 $(CHAN_ECO_DIR)/reports/cost.txt $(CHAN_ECO_DIR)/reports/eco_area.png

# Synthesis of the patched tree with the project's own script and settings.
# It runs in a folder that links the tree's sources, so that the tree stays
# exactly as patched.
$(CHAN_ECO_DIR)/stamps/synth: FORCE
	@$(FLOW_PYTHON) flow/common/stamp.py --config flow/tda_chan/config.tcl $@ --prefixes kit_ design_ synth_ \
	  --files $(sort $(wildcard $(ECO_TREE)/rtl/*.sv)) $(ECO_TREE)/designs/tda_chan.json \
	  $(ECO_TREE)/flow/common/synth.tcl $(ECO_TREE)/flow/tda_chan/config.tcl $(FLOW_COMMON)

$(CHAN_ECO_DIR)/1_synth.v: $(CHAN_ECO_DIR)/stamps/synth
	@rm -rf $(CHAN_ECO_DIR)/synth
	@mkdir -p $(CHAN_ECO_DIR)/synth
	@for part in rtl designs flow; do ln -s $(abspath $(ECO_TREE))/$$part $(CHAN_ECO_DIR)/synth/$$part; done
	@cd $(CHAN_ECO_DIR)/synth && LEVEL=tda_chan flow/common/run.sh tda_chan 1_synth \
	  env TMPDIR=/tmp $(FLOW_YOSYS) -c flow/common/synth.tcl
	@cp $(CHAN_ECO_DIR)/synth/build/tda_chan/1_synth.v $@
	@mkdir -p $(CHAN_ECO_DIR)/reports
	@cp $(CHAN_ECO_DIR)/synth/build/tda_chan/reports/synth_stat.txt $(CHAN_ECO_DIR)/reports/

# Changed registers by module, and the new netlist for the patch
$(CHAN_ECO_DIR)/1_synth.json: $(CHAN_ECO_DIR)/1_synth.v flow/eco/compare.tcl
	@$(CHAN_ECO_RUN) 1_compare env TMPDIR=/tmp $(FLOW_YOSYS) -c flow/eco/compare.tcl

# Patch onto the spare cells of the signed-off database
$(CHAN_ECO_DIR)/patch/patch.tcl: $(CHAN_ECO_DIR)/1_synth.json $(CHAN_ECO_START) flow/eco/patch.py \
                                 flow/eco/netlist.py
	@$(CHAN_ECO_RUN) 2_patch $(FLOW_ODBPY) flow/eco/patch.py --db $(CHAN_ECO_START) \
	  --netlist $(CHAN_ECO_DIR)/1_synth.json --out $(CHAN_ECO_DIR)/patch --reach $(CHAN_ECO_REACH)

# Edits, placement of added cells and incremental routing
$(CHAN_ECO_DIR)/8_1_route.odb: $(CHAN_ECO_DIR)/patch/patch.tcl flow/eco/route.tcl $(chan_SDC) $(FLOW_SESSION)
	@$(CHAN_ECO_RUN) 3_route $(FLOW_OPENROAD) flow/eco/route.tcl

# Netlist, GDS, extraction and figures
$(CHAN_ECO_DIR)/8_final.gds: $(CHAN_ECO_DIR)/8_1_route.odb flow/eco/final.tcl flow/common/extract.tcl \
                             flow/common/gds.py
	@$(CHAN_ECO_RUN) 4_final $(FLOW_OPENROAD) flow/eco/final.tcl

$(CHAN_ECO_DIR)/8_final.odb $(CHAN_ECO_DIR)/8_final.v: $(CHAN_ECO_DIR)/8_final.gds

# Cells, wire and slack against the signed-off database
$(CHAN_ECO_DIR)/reports/cost.txt: $(CHAN_ECO_DIR)/8_final.gds flow/eco/cost.py
	@$(CHAN_ECO_RUN) 4_cost $(FLOW_ODBPY) flow/eco/cost.py --start $(CHAN_ECO_START) \
	  --eco $(CHAN_ECO_DIR)/8_final.odb --reports $(CHAN_ECO_DIR)/reports

# Views, one session for each corner
chan-eco-views: $(CHAN_ECO_VIEWS)

$(CHAN_ECO_DIR)/views/tda_chan.lef $(CHAN_ECO_DIR)/views/tda_chan_slow.lib &: $(CHAN_ECO_DIR)/8_final.odb \
                                                                             $(CHAN_VIEW_FILES)
	@VIEW_DB=$< VIEW_DIR=$(CHAN_ECO_DIR)/views VIEW_CORNER=slow \
	  $(CHAN_ECO_RUN) 5_views_slow $(FLOW_OPENROAD) flow/common/views.tcl

$(CHAN_ECO_DIR)/views/tda_chan_%.lib: $(CHAN_ECO_DIR)/8_final.odb $(CHAN_VIEW_FILES)
	@VIEW_DB=$< VIEW_DIR=$(CHAN_ECO_DIR)/views VIEW_CORNER=$* \
	  $(CHAN_ECO_RUN) 5_views_$* $(FLOW_OPENROAD) flow/common/views.tcl

# Picture of the changed area
$(CHAN_ECO_DIR)/reports/eco_area.png: $(CHAN_ECO_DIR)/8_final.odb flow/eco/image.tcl
	@IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen $(CHAN_ECO_RUN) 6_image openroad -gui -exit -no_init flow/eco/image.tcl

chan-eco-image: $(CHAN_ECO_DIR)/reports/eco_area.png

# ----------------------------------------------------------------------------
# Checks of the partition ECO
# ----------------------------------------------------------------------------
# Every compare point of the ECO database against the new netlist
chan-eco-check: $(CHAN_ECO_DIR)/reports/check.txt

$(CHAN_ECO_DIR)/reports/check.txt: $(CHAN_ECO_DIR)/8_final.odb $(CHAN_ECO_DIR)/1_synth.json flow/eco/check.py \
                                   flow/eco/netlist.py
	@$(CHAN_ECO_RUN) 7_check $(FLOW_ODBPY) flow/eco/check.py --db $(CHAN_ECO_DIR)/8_final.odb \
	  --netlist $(CHAN_ECO_DIR)/1_synth.json
	@grep "^ECO CHECK" $(CHAN_ECO_DIR)/logs/7_check.log | tee $@

# The signed-off database, which lacks the change, must fail the same check
chan-eco-check-fault: $(CHAN_ECO_DIR)/1_synth.json
	@if $(FLOW_ODBPY) flow/eco/check.py --db $(CHAN_ECO_START) --netlist $< \
	    > $(CHAN_ECO_DIR)/logs/7_check_fault.log 2>&1; then \
	  echo "chan-eco-check-fault: the signed-off database passed against the new netlist"; exit 1; \
	elif grep -qE "^ECO CHECK FAIL: [1-9][0-9]* compare points differ" $(CHAN_ECO_DIR)/logs/7_check_fault.log; then \
	  grep -E "^differs|^ECO CHECK" $(CHAN_ECO_DIR)/logs/7_check_fault.log | head -5; \
	  echo "chan-eco-check-fault: the signed-off database failed on the changed points, as it must"; \
	else \
	  tail -20 $(CHAN_ECO_DIR)/logs/7_check_fault.log; \
	  echo "chan-eco-check-fault: the check failed for another reason"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Reassembled top
# ----------------------------------------------------------------------------
# The top's final database stays as it is. Its GDS is streamed again with the
# ECO partition's layout, and its timing reads the ECO partition's views.
top-eco: chan-eco
	@$(MAKE) --no-print-directory top-eco-stages

top-eco-stages: $(TOP_ECO_DIR)/8_final.gds

$(TOP_ECO_DIR)/8_final.gds: $(top_DIR)/8_final.gds $(CHAN_ECO_DIR)/8_final.gds $(CHAN_ECO_VIEWS) \
                            flow/eco/top.tcl flow/common/gds.py
	@ECO_DIR=$(TOP_ECO_DIR) CHAN_ECO_LEF=$(CHAN_ECO_DIR)/views/tda_chan.lef $(TOP_ECO_ENV) \
	  flow/common/run.sh $(notdir $(TOP_ECO_DIR)) top_eco $(FLOW_OPENROAD) flow/eco/top.tcl

# A partition abstract whose first pin is moved by one track must stop the
# reassembly
top-eco-check-fault: $(CHAN_ECO_VIEWS)
	@mkdir -p $(TOP_ECO_DIR)/fault
	@awk '/^ *PIN / && !pin { pin = 1 } pin == 1 && /^ *RECT / { $$2 += 0.48; $$4 += 0.48; pin = 2 } { print }' \
	  $(CHAN_ECO_DIR)/views/tda_chan.lef > $(TOP_ECO_DIR)/fault/tda_chan.lef
	@if ECO_DIR=$(TOP_ECO_DIR)/fault CHAN_ECO_LEF=$(TOP_ECO_DIR)/fault/tda_chan.lef $(TOP_ECO_ENV) \
	    flow/common/run.sh $(notdir $(TOP_ECO_DIR)) top_eco_fault $(FLOW_OPENROAD) flow/eco/top.tcl > /dev/null; then \
	  echo "top-eco-check-fault: a partition with a moved pin was reassembled"; exit 1; \
	elif grep -q "^TOP ECO FAIL: pin .* differs from the top's master" $(TOP_ECO_DIR)/logs/top_eco_fault.log; then \
	  grep "^TOP ECO FAIL" $(TOP_ECO_DIR)/logs/top_eco_fault.log | cut -c 1-120; \
	  echo "top-eco-check-fault: the moved pin stopped the reassembly, as it must"; \
	else \
	  tail -20 $(TOP_ECO_DIR)/logs/top_eco_fault.log; \
	  echo "top-eco-check-fault: the reassembly failed for another reason"; exit 1; \
	fi

# Flat timing of the top with the ECO partition, every hop in both
# directions, in both modes at both corners
flat-timing-eco: $(CHAN_ECO_DIR)/8_final.gds
	@$(MAKE) --no-print-directory flat-timing FLAT_CHAN_NETLIST=$(CHAN_ECO_DIR)/8_final.v \
	  FLAT_CHAN_SPEF=$(CHAN_ECO_DIR)/8_final_CORNER.spef FLAT_DIR=build/flat_eco FLAT_THREADS=$(CHAN_ECO_THREADS)

# ----------------------------------------------------------------------------
# Sign-off through the ECO
# ----------------------------------------------------------------------------
signoff-eco: top-eco
	@failed=""; \
	mkdir -p build/signoff; \
	for level in $(ECO_SIGNOFF_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) 2>&1 | tee build/signoff/$$level.log || true; \
	  grep -q "^SIGNOFF PASS" build/signoff/$$level.log || failed="$$failed $$level"; \
	done; \
	for check in $(ECO_SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-eco: failed:$$failed"; exit 1; fi; \
	echo "signoff-eco: every ECO level and check passed"
