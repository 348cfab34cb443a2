# The platform estimates clock wires at 51 ohm/um, well above the routing layers' own figures,
# so the tree is built against M5 (19 ohm/um) to keep it no deeper than the routed clock needs.
set_wire_rc -clock -layer M5
