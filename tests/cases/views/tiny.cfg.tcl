# Small block settings for the views check self-test

set top_module tiny
set macro_masters {}
set pin_layer Metal4
set pin_layer_horizontal Metal3
set supply_pin_layer TopMetal1
set pin_plan {
  {north 0.1 0.9 {clk d q}}
}
