# Partition clock settings

# The clock will be routed on M4 and M5, whose resistance is far below the
# platform's clock wire value (51 ohm/um), so estimates take M5's.
set_wire_rc -clock -layer M5
