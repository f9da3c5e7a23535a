# laypnr's repairs may take out a port's buffer that does not pay for itself, and the sign-off wants a
# buffer at every port that switches
set_opt_config -keep_port_buffers 1
