# The clock enters at the south-west corner, at the foot of the clock strip.
place_pin -pin_name clk -layer M5 -location [list $::env(CLOCK_PIN_X) 0.15] -pin_size {0.024 0.3}
