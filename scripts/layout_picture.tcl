# =============================================================================
# layout_picture.tcl -- small layout picture of a database for runs/
# =============================================================================

# Usage: DATABASE=... PICTURE=... RESOLUTION=<um per pixel> QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl
read_db $::env(DATABASE)

# Supply nets hidden so that cells, macros and pins show
save_image -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
