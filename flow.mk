# ============================================================================
# flow.mk
# Make rules of the implementation flow, by level and stage
# ============================================================================

FLOW_PYTHON   ?= python3
FLOW_OPENROAD ?= openroad -exit -no_init
FLOW_ODBPY    ?= openroad -python -exit
FLOW_YOSYS    ?= yosys
FLOW_KLAYOUT  ?= klayout

FLOW_COMMON   := flow/common/kit.tcl flow/common/settings.py flow/common/run.sh
FLOW_SESSION  := $(FLOW_COMMON) flow/common/setup.tcl

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
# $(1) short name of the targets, $(2) level. Each stage output depends on a
# content stamp of its inputs; the stamp rule always runs but rewrites the
# stamp only when the content of an input or a setting has changed. A level
# adds inputs by content, never by date: $(1)_STAGE_FILES to every stage that
# times the level, $(1)_FLOORPLAN_FILES to the floorplan and
# $(1)_FINAL_FILES to the final stage.
define FLOW_LEVEL

$(1)_DIR    := build/$(2)
$(1)_CONFIG := flow/$(2)/config.tcl
$(1)_SDC    ?= constraints/$(2)_func.sdc
$(1)_SHIFT  ?= constraints/$(2)_shift.sdc
$(1)_RUN    := LEVEL=$(2) flow/common/run.sh $(2)
$(1)_STAMP  := $(FLOW_PYTHON) flow/common/stamp.py --config $$($(1)_CONFIG)

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-gpl $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final
$(1)-synth:     $$($(1)_DIR)/1_synth.v
$(1)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(1)-pdn:       $$($(1)_DIR)/3_pdn.odb
$(1)-gpl:       $$($(1)_DIR)/4_2_scan.odb
$(1)-place:     $$($(1)_DIR)/4_place.odb
$(1)-cts:       $$($(1)_DIR)/5_cts.odb
$(1)-grt:       $$($(1)_DIR)/6_grt.odb
$(1)-route:     $$($(1)_DIR)/7_route.odb
$(1)-final:     $$($(1)_DIR)/8_final.gds

# Synthesis
$$($(1)_DIR)/stamps/synth: FORCE
	@$$($(1)_STAMP) $$@ --prefixes kit_ design_ synth_ --rtl \
	  --files $$(sort $$(wildcard rtl/*.sv)) $(FLOW_COMMON) flow/common/synth.tcl

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/stamps/synth
	@$$($(1)_RUN) 1_synth env TMPDIR=/tmp $(FLOW_YOSYS) -c flow/common/synth.tcl

# Floorplan: netlist preparation with scan flops, then outline, SRAMs and pins
$$($(1)_DIR)/stamps/floorplan: $$($(1)_DIR)/1_synth.v FORCE
	@$$($(1)_STAMP) $$@ --prefixes kit_ design_ floorplan_ place_spare scan_ \
	  --files $$< $$($(1)_SDC) $$($(1)_STAGE_FILES) $(FLOW_SESSION) flow/common/netlist.tcl \
	  flow/common/tracks.tcl flow/$(2)/floorplan.py $$($(1)_FLOORPLAN_FILES)

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/stamps/floorplan
	@$$($(1)_RUN) 2_1_netlist $(FLOW_OPENROAD) flow/common/netlist.tcl
	@$$($(1)_RUN) 2_2_floorplan $(FLOW_ODBPY) flow/$(2)/floorplan.py

# Power grid
$$($(1)_DIR)/stamps/pdn: $$($(1)_DIR)/2_floorplan.odb FORCE
	@$$($(1)_STAMP) $$@ --prefixes kit_ design_ pdn_ \
	  --files $$< $(FLOW_SESSION) flow/common/pdn.tcl flow/$(2)/pdn_grid.tcl

$$($(1)_DIR)/3_pdn.odb: $$($(1)_DIR)/stamps/pdn
	@$$($(1)_RUN) 3_pdn $(FLOW_OPENROAD) flow/common/pdn.tcl

# Global placement, spare cells and scan chains
$$($(1)_DIR)/stamps/gpl: $$($(1)_DIR)/3_pdn.odb FORCE
	@$$($(1)_STAMP) $$@ --prefixes kit_ design_ place_ scan_ \
	  --files $$< $$($(1)_SDC) $$($(1)_STAGE_FILES) $(FLOW_SESSION) flow/common/place.tcl \
	  flow/common/spares.py flow/common/scan.py

$$($(1)_DIR)/4_2_scan.odb: $$($(1)_DIR)/stamps/gpl
	@$$($(1)_RUN) 4_1_gpl $(FLOW_OPENROAD) flow/common/place.tcl
	@$$($(1)_RUN) 4_1_spares $(FLOW_ODBPY) flow/common/spares.py \
	  $$($(1)_DIR)/4_1_gpl.odb $$($(1)_DIR)/4_1_spares.odb
	@$$($(1)_RUN) 4_2_scan $(FLOW_ODBPY) flow/common/scan.py \
	  $$($(1)_DIR)/4_1_spares.odb $$($(1)_DIR)/4_2_scan.odb

# Repair and legal placement
$$($(1)_DIR)/stamps/place: $$($(1)_DIR)/4_2_scan.odb FORCE
	@$$($(1)_STAMP) $$@ --prefixes kit_ design_ place_port_ place_repair_ \
	  --files $$< $$($(1)_SDC) $$($(1)_STAGE_FILES) $(FLOW_SESSION) flow/common/place_detail.tcl \
	  flow/common/chains.tcl flow/common/image.tcl

$$($(1)_DIR)/4_place.odb: $$($(1)_DIR)/stamps/place
	@$$($(1)_RUN) 4_3_place $(FLOW_OPENROAD) flow/common/place_detail.tcl
	@IMAGE_DB=$$@ IMAGE_PNG=$$($(1)_DIR)/reports/4_place.png IMAGE_RESOLUTION=1.5 \
	  QT_QPA_PLATFORM=offscreen $$($(1)_RUN) 4_4_image $(FLOW_OPENROAD) flow/common/image.tcl

# Clock tree and repair against the built tree
$$($(1)_DIR)/stamps/cts: $$($(1)_DIR)/4_place.odb FORCE
	@$$($(1)_STAMP) $$@ --prefixes kit_ design_ cts_ \
	  --files $$< $$($(1)_SDC) $$($(1)_STAGE_FILES) $(FLOW_SESSION) flow/common/cts.tcl \
	  flow/common/cts_repair.tcl $$(wildcard flow/$(2)/clock_tree.tcl)

$$($(1)_DIR)/5_cts.odb: $$($(1)_DIR)/stamps/cts
	@$$($(1)_RUN) 5_1_cts $(FLOW_OPENROAD) flow/common/cts.tcl
	@$$($(1)_RUN) 5_2_cts_repair $(FLOW_OPENROAD) flow/common/cts_repair.tcl

# Global routing
$$($(1)_DIR)/stamps/grt: $$($(1)_DIR)/5_cts.odb FORCE
	@$$($(1)_STAMP) $$@ --prefixes kit_ design_ cts_ route_ \
	  --files $$< $$($(1)_SDC) $$($(1)_STAGE_FILES) $(FLOW_SESSION) flow/common/grt.tcl flow/common/chains.tcl \
	  $$(wildcard flow/$(2)/partition_antennas.tcl)

$$($(1)_DIR)/6_grt.odb: $$($(1)_DIR)/stamps/grt
	@$$($(1)_RUN) 6_grt $(FLOW_OPENROAD) flow/common/grt.tcl

# Detailed routing, then repair on extracted parasitics and routing again
$$($(1)_DIR)/stamps/route: $$($(1)_DIR)/6_grt.odb FORCE
	@$$($(1)_STAMP) $$@ --prefixes kit_ design_ route_ repair_ \
	  --files $$< $$($(1)_SDC) $$($(1)_STAGE_FILES) $(FLOW_SESSION) flow/common/route.tcl \
	  flow/common/route_repair.tcl flow/common/extract.tcl $$(wildcard flow/$(2)/route_round.tcl)

$$($(1)_DIR)/7_route.odb: $$($(1)_DIR)/stamps/route
	@$$($(1)_RUN) 7_1_route $(FLOW_OPENROAD) flow/common/route.tcl
	@$$($(1)_RUN) 7_2_route_repair $(FLOW_OPENROAD) flow/common/route_repair.tcl
	@$$(if $$(wildcard flow/$(2)/route_round.tcl),REPAIR_ROUND=2 $$($(1)_RUN) 7_3_route_round $(FLOW_OPENROAD) flow/$(2)/route_round.tcl)
	@$$(if $$(wildcard flow/$(2)/route_round.tcl),REPAIR_ROUND=3 $$($(1)_RUN) 7_4_route_round $(FLOW_OPENROAD) flow/$(2)/route_round.tcl)
	@$$(if $$(wildcard flow/$(2)/route_round.tcl),REPAIR_ROUND=4 $$($(1)_RUN) 7_5_route_round $(FLOW_OPENROAD) flow/$(2)/route_round.tcl)

# Scripted ECO of the last violations on the routed database, for a level
# that has one (route_eco.tcl); its stamp is its own, so that a change of the
# ECO redoes the ECO and not the route
$(1)_ROUTED := $$(if $$(wildcard flow/$(2)/route_eco.tcl),$$($(1)_DIR)/7_eco.odb,$$($(1)_DIR)/7_route.odb)

$$($(1)_DIR)/stamps/closure: $$($(1)_DIR)/7_route.odb FORCE
	@$$($(1)_STAMP) $$@ --prefixes kit_ design_ route_ repair_ closure_ \
	  --files $$< $$($(1)_SDC) $$($(1)_STAGE_FILES) $(FLOW_SESSION) flow/common/extract.tcl \
	  $$(wildcard flow/$(2)/route_eco.tcl)

$$($(1)_DIR)/7_eco.odb: $$($(1)_DIR)/stamps/closure
	@$$($(1)_RUN) 7_6_route_eco $(FLOW_OPENROAD) flow/$(2)/route_eco.tcl

# Filler, views and GDS
$$($(1)_DIR)/stamps/final: $$($(1)_ROUTED) FORCE
	@$$($(1)_STAMP) $$@ --prefixes kit_ design_ final_ \
	  --files $$< $$($(1)_SDC) $$($(1)_STAGE_FILES) $(FLOW_SESSION) flow/common/final.tcl \
	  flow/common/extract.tcl flow/common/gds.py $$($(1)_FINAL_FILES)

$$($(1)_DIR)/8_final.gds: $$($(1)_DIR)/stamps/final
	@ROUTED_DB=$$($(1)_ROUTED) $$($(1)_RUN) 8_final $(FLOW_OPENROAD) flow/common/final.tcl

# ----------------------------------------------------------------------------
# Checks on the placed level
# ----------------------------------------------------------------------------
.PHONY: $(1)-gpl-check $(1)-gpl-check-fault $(1)-check-floorplan $(1)-check-fault

# Unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies, in each mode, on the placed level
$(1)-gpl-check: $$($(1)_DIR)/4_place.odb
	@CHECK_SDC=$$($(1)_SDC) $$($(1)_RUN) check_gpl_func $(FLOW_OPENROAD) flow/common/check_gpl.tcl
	@CHECK_SDC=$$($(1)_SHIFT) $$($(1)_RUN) check_gpl_shift $(FLOW_OPENROAD) flow/common/check_gpl.tcl

# The same check on a copy of the functional SDC that names a missing port
# must fail
$(1)-gpl-check-fault: $$($(1)_DIR)/4_place.odb
	@mkdir -p $$($(1)_DIR)/fault
	@cp $$($(1)_SDC) $$($(1)_DIR)/fault/missing_port.sdc
	@echo 'set_input_delay -clock clk 1.0 [get_ports no_such_port]' >> $$($(1)_DIR)/fault/missing_port.sdc
	@if CHECK_SDC=$$($(1)_DIR)/fault/missing_port.sdc $$($(1)_RUN) check_gpl_fault \
	    $(FLOW_OPENROAD) flow/common/check_gpl.tcl > /dev/null; then \
	  echo "gpl check passed an SDC that names a missing port"; exit 1; \
	elif grep -q "no_such_port" $$($(1)_DIR)/logs/check_gpl_fault.log; then \
	  echo "gpl check failed on the missing port, as it must"; \
	else \
	  echo "gpl check failed for another reason"; exit 1; \
	fi

# The project's floorplan and scan check
$(1)-check-floorplan: $$($(1)_DIR)/4_2_scan.odb
	@LEVEL=$(2) $(FLOW_ODBPY) scripts/check_floorplan.py --level $(2) \
	  --db $$($(1)_DIR)/4_2_scan.odb --config $$($(1)_CONFIG)

# The checker must fail on settings that turn the north SRAMs upside down
$(1)-check-fault: $$($(1)_DIR)/4_2_scan.odb
	@mkdir -p $$($(1)_DIR)/fault
	@sed 's/^set floorplan_north_orient .*/set floorplan_north_orient MX/' $$($(1)_CONFIG) \
	  > $$($(1)_DIR)/fault/config.tcl
	@if LEVEL=$(2) $(FLOW_ODBPY) scripts/check_floorplan.py --level $(2) \
	    --db $$($(1)_DIR)/4_2_scan.odb --config $$($(1)_DIR)/fault/config.tcl \
	    > $$($(1)_DIR)/fault/check_floorplan.log 2>&1; then \
	  echo "floorplan check passed a wrong orientation"; exit 1; \
	elif grep -q "^FAIL *orientation" $$($(1)_DIR)/fault/check_floorplan.log; then \
	  echo "floorplan check failed on the orientation, as it must"; \
	else \
	  cat $$($(1)_DIR)/fault/check_floorplan.log; echo "floorplan check failed for another reason"; exit 1; \
	fi

endef

.PHONY: FORCE
FORCE:

$(eval $(call FLOW_LEVEL,chan,tda_chan))
