# CLOCK WIRES
# The platform estimates clock wires at M1-like resistance. The trees are
# routed mostly on M5 and above, so the tree builder sizes against M5.
set_wire_rc -clock -layer M5
