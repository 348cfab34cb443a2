# The platform estimates clock wires at 51 ohm/um. The tree is routed high, so it is built
# against M5 (19 ohm/um) to avoid a deeper tree than the routed clock needs.
set_wire_rc -clock -layer M5
