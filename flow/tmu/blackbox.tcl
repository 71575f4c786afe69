# The front end records the partition's default parameter on each black-box instance, which the
# timer's netlist reader cannot parse, so it is dropped.
setparam -unset TEXEL_LANES t:tmu_pipe
