# TOP LEVEL
# Everything but the reorder buffers, which are placed as two hardened partitions.
CONSTRAINTS_DIR = constraints
SCAN_CHAINS = 16

# PARTITIONS
# The reorder partition's abstract and timing views come from its own run (make DESIGN=rrp_reorder partition_views).
PARTITIONS = rrp_reorder
PARTITION_RESULTS ?= build/rrp_reorder
PARTITION_VIEWS ?= $(PARTITION_RESULTS)/views
PARTITION_INPUTS = $(PARTITION_VIEWS)/rrp_reorder.lef $(PARTITION_VIEWS)/scan_chains.txt \
  $(foreach corner,SS TT FF,$(PARTITION_VIEWS)/rrp_reorder_$(corner).lib $(PARTITION_VIEWS)/rrp_reorder_$(corner).arrival)
export PARTITIONS PARTITION_VIEWS

# REGIONS
# The first global placement holds the bank write registers in a band under their partition, the
# registers, clock controller and APB bridge in the opening's north part, and the replay unit at the west
# edge beside its sch_rpl_ pins (design plan, Floorplan). The placer puts the rest by the data flow; finer
# regions for the lanes, queues and dispatcher overflowed at global route (run record "Top in the 62% outline").
BANK_WRITE_DEPTH = 12
OPENING_NORTH_DEPTH = 22
WEST_EDGE_WIDTH = 24
WEST_EDGE_DEPTH = 18
REGION_VARS = BANK_WRITE_DEPTH OPENING_NORTH_DEPTH WEST_EDGE_WIDTH WEST_EDGE_DEPTH
export $(REGION_VARS)

# DFI HOLD CHAINS
# The DFI inputs' hold chains are sized again on the routed layout's extracted wires, to the hold that
# every mode needs at FF with a small margin, from LVT delay cells (run record "Third outline").
DFI_HOLD_SCRIPT = flow/dfi_hold.tcl
DFI_HOLD_MARGIN = 10
DFI_HOLD_VARS = DFI_HOLD_MARGIN

# HELD TREES
# Every mode holds test_mode at its port and scan_en at its loads, so no repair sees their trees switch.
# The last routed stage lifts those holds and sizes the trees' drivers (run record "Held trees").
HELD_SCRIPT = flow/held_eco.tcl flow/held_trees.tcl
HELD_PORTS = test_mode scan_en
HELD_VARS = HELD_PORTS
export HELD_PORTS

# EQUIVALENCE
# Each partition is compared at its pins; its own run proves its inside. The top's scan segments drive the
# partitions' scan inputs, which the RTL takes straight from the scan pins, so with scan_en held low the
# compared netlist takes them from the pins again (chains 12 to 15, scan shift simulation).
EQUIV_BLACKBOXES = $(PARTITIONS)
EQUIV_RECONNECT = g_channel[0].u_reorder:scan_in=scan_in[13],scan_in[12] g_channel[1].u_reorder:scan_in=scan_in[15],scan_in[14]

# SIGN-OFF
OWN_CHECKS = clock_levels flat_timing partition_outputs check_floorplan equivalence checks routed_gate dfi_margin
AFTER_SIGNOFF_CHECKS = partition_pin_drop

# FLOORPLAN CHECK
# Each partition counts at the top by the cells and memories it holds.
CHECK_FLOORPLAN_INPUTS = $(PARTITION_VIEWS)/rrp_reorder.lef $(PARTITION_RESULTS)/2_1_floorplan.def $(PARTITION_RESULTS)/3_place.def \
  $(PARTITION_RESULTS)/scan_chains.txt $(RESULTS_DIR)/regions.txt
CHECK_FLOORPLAN_ARGS = --aspect $(CORE_ASPECT_RATIO) --keepout $(KEEPOUT_SIZE) --macro-lef $(PARTITION_VIEWS)/rrp_reorder.lef \
  --north-strip-rows $(NORTH_STRIP_ROWS) \
  --partition-def $(PARTITION_RESULTS)/3_place.def --partition-chains $(PARTITION_RESULTS)/scan_chains.txt \
  --partition-floorplan-def $(PARTITION_RESULTS)/2_1_floorplan.def --regions $(RESULTS_DIR)/regions.txt
