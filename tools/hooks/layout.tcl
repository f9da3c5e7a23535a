# laypnr's repairs may take out a port's buffer that does not pay for itself, and the sign-off wants a
# buffer at every port that switches
set_opt_config -keep_port_buffers 1

# the partition's abstract: -bloat_occupied_layers closes the west edge's pins too, so the abstract is
# closed inside and keeps the shapes within 5 um of its edges, which leaves every pin open to the top
set abstract_options {-edge_detail 5}
