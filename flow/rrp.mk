# TOP LEVEL
# Everything but the reorder buffers, which are placed as two hardened partitions.
CONSTRAINTS_DIR = constraints
SCAN_CHAINS = 12

# PARTITIONS
# The reorder partition's abstract and timing views come from its own run (make DESIGN=rrp_reorder partition_views).
PARTITIONS = rrp_reorder
PARTITION_RESULTS ?= build/rrp_reorder
PARTITION_VIEWS ?= $(PARTITION_RESULTS)/views
PARTITION_INPUTS = $(PARTITION_VIEWS)/rrp_reorder.lef \
  $(foreach corner,SS TT FF,$(PARTITION_VIEWS)/rrp_reorder_$(corner).lib $(PARTITION_VIEWS)/rrp_reorder_$(corner).arrival)
export PARTITIONS PARTITION_VIEWS

# REGIONS
# The first global placement holds each unit in a region of the data flow (design plan, Floorplan): the bank
# write registers in a band under their partition, the write-back's queues and the registers in the opening
# between the partitions, and the dispatcher and lanes in the band below. Sizes put each at about 60%.
BANK_WRITE_DEPTH = 10
LANE_BAND_HEIGHT = 40
OPENING_NORTH_DEPTH = 24
DISPATCH_WIDTH = 48
REGION_VARS = BANK_WRITE_DEPTH LANE_BAND_HEIGHT OPENING_NORTH_DEPTH DISPATCH_WIDTH
export $(REGION_VARS)

# EQUIVALENCE
# Each partition is compared at its pins; its own run proves its inside.
EQUIV_BLACKBOXES = $(PARTITIONS)

# SIGN-OFF
OWN_CHECKS = clock_levels flat_timing check_floorplan equivalence checks

# FLOORPLAN CHECK
# Each partition counts at the top by the cells and memories it holds.
CHECK_FLOORPLAN_INPUTS = $(PARTITION_VIEWS)/rrp_reorder.lef $(PARTITION_RESULTS)/3_place.def $(PARTITION_RESULTS)/scan_chains.txt
CHECK_FLOORPLAN_ARGS = --aspect $(CORE_ASPECT_RATIO) --keepout $(KEEPOUT_SIZE) --macro-lef $(PARTITION_VIEWS)/rrp_reorder.lef \
  --partition-def $(PARTITION_RESULTS)/3_place.def --partition-chains $(PARTITION_RESULTS)/scan_chains.txt
