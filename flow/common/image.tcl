# ============================================================================
# image.tcl
# Layout picture of a stage database
# ============================================================================

source flow/common/setup.tcl
flow_read_views
read_db $::env(IMAGE_DB)

# Cells, macros and pins; rows and supply nets hidden
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Rows/CoreSite false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
