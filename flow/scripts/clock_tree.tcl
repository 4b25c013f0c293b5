# The platform's clock wire estimate is 51 ohm/um, while the tree is routed
# on M5 at 19 ohm/um. Estimating on M5 keeps the builder from inserting
# buffers for resistance that the routed tree does not have.
set_wire_rc -clock -layer M5
