# NOISE CURES OFF
# The repair buffers nets that run into or over the hardened partitions against crosstalk from switching
# neighbours, which no sign-off limit asks for. At the first top floorplan this added most of 10,382 buffers
# at global route and the route overflowed, so these cures are turned off for the top. Kept in the database.
set_signoff_parts -noise_cures 0
