# Clock tree: not written yet.
# It will load the placed database, build the tree within the kit's fanout limit of 8
# (cluster size 8 at the leaves, a buffer distance at the root, -max_skew bounding skew),
# set ::clock_tree_built 1 and read the constraints again so that port budgets follow the
# tree, then repair setup and hold (0.1 ns hold margin into the SRAMs) and save clock.odb.
# The partitions' latency comes from their timing views, and the top's tree is balanced to it.
error "the clock tree step is not written yet"
