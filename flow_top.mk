# ============================================================================
# flow_top.mk
# Top-level make rules and partition views
# ============================================================================

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
# The views are written from the partition's final database with its
# extraction of each corner. CHAN_VIEW_STAGE=4_place starts the top early.
CHAN_VIEW_STAGE ?= 8_final
CHAN_VIEW_DB    := $(chan_DIR)/$(CHAN_VIEW_STAGE).odb
CHAN_VIEW_DIR   := $(chan_DIR)/views
CHAN_VIEW_FILES := flow/common/views.tcl flow/common/kit.tcl $(chan_CONFIG) $(chan_SDC)
CHAN_VIEWS      := $(CHAN_VIEW_DIR)/tda_chan.lef \
                   $(foreach corner,slow fast typ,$(CHAN_VIEW_DIR)/tda_chan_$(corner).lib)

.PHONY: chan-views
chan-views: $(CHAN_VIEWS)

# The final stage writes its database, extraction and GDS in one step
$(chan_DIR)/8_final.odb: $(chan_DIR)/8_final.gds

# One session per corner, the slow one with the abstract
$(CHAN_VIEW_DIR)/tda_chan.lef $(CHAN_VIEW_DIR)/tda_chan_slow.lib &: $(CHAN_VIEW_DB) $(CHAN_VIEW_FILES)
	@VIEW_DB=$< VIEW_DIR=$(CHAN_VIEW_DIR) VIEW_CORNER=slow \
	  $(chan_RUN) views_slow $(FLOW_OPENROAD) flow/common/views.tcl

$(CHAN_VIEW_DIR)/tda_chan_%.lib: $(CHAN_VIEW_DB) $(CHAN_VIEW_FILES)
	@VIEW_DB=$< VIEW_DIR=$(CHAN_VIEW_DIR) VIEW_CORNER=$* \
	  $(chan_RUN) views_$* $(FLOW_OPENROAD) flow/common/views.tcl

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
# The top's GDS streams the partition's layout, so the final stage is redone
# when that changes
top_FINAL_FILES := $(chan_DIR)/8_final.gds
$(eval $(call FLOW_LEVEL,top,tda_top))

# The top reads the partition by its views from the floorplan on
$(top_DIR)/2_floorplan.odb: $(CHAN_VIEWS)

# Every stage that times the top reads its flow-only exceptions
$(foreach stage,2_floorplan 4_2_scan 4_place 5_cts 6_grt,$(top_DIR)/$(stage).odb): flow/tda_top/flow.sdc

# The top's GDS holds the partition's layout
$(top_DIR)/8_final.gds: $(chan_DIR)/8_final.gds
