# NOISE CURES OFF
# The repair buffers nets that run into or over the hardened partitions against crosstalk from switching
# neighbours, which no sign-off limit asks for. At the first top floorplan this added most of 10,382 buffers
# at global route and the route overflowed, so these cures are turned off for the top. Kept in the database.
set_signoff_parts -noise_cures 0

# REACHABLE ENDS
# Setup repair goes by the worst end. Where it takes that end to be out of reach (a slot_ok output whose
# wire the top's placement made long), it stops early and leaves ends that sizing alone would close,
# such as the lanes' syndrome registers; with this setting it closes those and holds the worst.
# Kept in the database, so every repair of the top's stages reads it.
set_opt_config -close_reachable 1
