# Top clock settings

# The clock trunk will run on M5 and above, so estimates take M5's
# resistance in place of the platform's clock wire value.
set_wire_rc -clock -layer M5

# Reset pins
# The constraints give the reset pins a bound of one core period and no input
# delay, and without an arrival the timer takes the synchronizers' first
# stages for unconstrained ends. A zero delay on each pin's own clock lets the
# flow time that bound as sign-off does. Hold stays false from both pins.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
