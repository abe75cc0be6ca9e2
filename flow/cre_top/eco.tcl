# Engineering changes on the routed database: not written yet.
# It will take the routed database with the extracted parasitics, make the edits or a
# timing repair, legalize with the unchanged cells locked, reroute the touched nets
# incrementally and save eco.odb beside the route.
error "the change step is not written yet"
