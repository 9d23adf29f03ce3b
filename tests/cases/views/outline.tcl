# Outline of the small block
set outline_width 20.000
set outline_height 20.000
set outline_top_width 60.000
set outline_top_height 30.000
