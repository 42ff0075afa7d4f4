# ============================================================================
# layout_picture.tcl: README picture of the macros, pins and grid
# ============================================================================

# The cells and the layers below M6 are hidden, so that the SRAM array, the
# pins on M6 and M7 along each edge and the M8 supply straps stay visible.
read_db $::env(CHECK_DB)

set options {
  {Instances/* false} {Instances/Macro true}
  {Layers/* false} {Layers/M7 true} {Layers/M8 true}
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -resolution 0.35 {*}$arguments $::env(PICTURE)
