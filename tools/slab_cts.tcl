# The slab's tree is held to 20 ps of skew, so the registers on port paths stay well within 30 ps of the mean.
lappend tree_options -max_skew 20
