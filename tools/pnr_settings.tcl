# Router settings that the flow's hooks source where they start repairs

# The sign-off wants a buffer between every port and the logic behind it, and
# the repairs otherwise take out port buffers that do not pay for themselves.
set_opt_config -keep_port_buffers 1
