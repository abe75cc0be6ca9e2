# Settings of the ECO's top: those of the top, with this level's own build folder
source [file join [file dirname [info script]] ../cre_top/setup.tcl]

# Routing of the touched nets. The top's capacity held back per layer (0.65 on Metal2, 0.5 on Metal3) was
# chosen to shorten the full detailed route, not for room: with every other wire routed and kept, the global
# router held the ECO's nets to that share and overflowed where the new cells sit among the table strips'
# wires. The change stage keeps the shares of the layers above.
set route_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set eco_route_scope [flow_env ECO_ROUTE_SCOPE touched]
