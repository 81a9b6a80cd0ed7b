read_db $::env(PICTURE_ODB)

# Cells, SRAMs (by their Metal4 supply columns), pads and the top-metal grid. The lower metals
# would hide the cells at this scale.
save_image -width 900 \
  -display_option {Layers/* false} \
  -display_option {Layers/Metal4 true} \
  -display_option {Layers/TopMetal1 true} \
  -display_option {Layers/TopMetal2 true} \
  $::env(PICTURE_PNG)
