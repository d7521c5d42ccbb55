# Settings of the cluster's low-power version over flow/tc_cluster/setup.tcl

# repair after the tree
# The low-power slice spends its whole 410 ps budget on req_valid, which the
# changed slice met with 100 ps to spare, so the 59 ps of the HB2xp67 port
# cell left the cluster 26 ps of setup there. The pin asks 49 ps of hold at
# FF, against 88 ps at the data pins, so req_valid takes the plain buffer.
set plain_port_inputs {req_valid*}

# Setup repair tied a gate of its own to l2_req_ready ahead of the port's
# buffer in the first whole run, which sign-off's port buffer check failed,
# as it did in the square. The net between each port and its buffer keeps
# out of repair.
set keep_port_nets 1
