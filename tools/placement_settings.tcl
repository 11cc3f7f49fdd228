# Placement settings of the router

# Keep registers where wire length and timing weights put them. Moved along
# long late paths, as the router's timing-driven placement otherwise does,
# they left the group buffer to merge paths about 2 ns longer after placement.
set ::placement_options {-skip_register_spreading}
