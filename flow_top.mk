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
# The top's inputs from the partition and its flow-only exceptions join the
# stamps by content, so that a partition view written again with the same
# content, or a fresh checkout, redoes nothing. The top reads the partition by
# its views from the floorplan on, every stage that times the top reads its
# flow-only exceptions, and the top's GDS streams the partition's layout.
top_FLOORPLAN_FILES := $(CHAN_VIEWS)
top_STAGE_FILES     := flow/tda_top/flow.sdc
top_FINAL_FILES     := $(chan_DIR)/8_final.gds
$(eval $(call FLOW_LEVEL,top,tda_top))

$(top_DIR)/stamps/floorplan: $(CHAN_VIEWS)
$(top_DIR)/stamps/final: $(chan_DIR)/8_final.gds
