# Top clock settings

# The clock trunk will run on M5 and above, so estimates take M5's
# resistance in place of the platform's clock wire value.
set_wire_rc -clock -layer M5

