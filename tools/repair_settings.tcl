# The repair goes by the worst end, and the partition's input-to-output path
# misses by more than any register path, so the other ends are closed as
# well. Area is cheap at this utilization.
set_opt_config -close_reachable 1 -area_per_period 10

# The repair at the top's global route buffered 23,675 nets over and into
# the partitions against crosstalk, which no limit asks for (27,776 buffers),
# and the routes overflowed after it. Those cures are off.
set_signoff_parts -noise_cures 0

# Sign-off wants a buffer at each port that switches, so repair keeps those
# that stand. Read after placement, this leaves ru_axis_tlast without one,
# since the placer's port buffering passes it by.
set_opt_config -keep_port_buffers 1
