# last repairs on the routed patch
# The release met setup by 0.039 ns in the flow's own timing (0.027 ns at sign-off),
# and the patch is held to the same.
set fix_setup_margin 0.04
