# REORDER PARTITION
# One hardened reorder buffer, placed twice at the top (R0 in the north-west, MY in the north-east).
CONSTRAINTS_DIR = constraints/rrp_reorder
SDC_INPUTS = $(addprefix $(CONSTRAINTS_DIR)/,func.sdc shift.sdc capture.sdc common.tcl)
FLOORPLAN_SCRIPT = flow/floorplan_rrp_reorder.tcl
PDN_SCRIPT = flow/pdn_rrp_reorder.tcl
CTS_SCRIPTS = flow/cts_rrp_reorder.tcl
# A partition holds no partition of its own, and no mode holds a tree that the top's held-tree stage
# sizes. Both are set here, since a top's make passes its own down in the environment.
PARTITIONS =
HELD_PORTS =
export PARTITIONS HELD_PORTS

# The partition is laid out with 4 threads whatever the caller asks, so that every build repeats the
# signed-off layout (run record "Partition outputs").
override THREADS := 4

# FLOORPLAN
# 140.832 x 114.48 um puts the six memories and about 3,100 um2 of cells at 64% (design plan, Levels).
PARTITION_SIZE = 140.832 114.48
PARTITION_MARGIN_X = 0.432
PARTITION_MARGIN_Y = 0.54
BANK_CHANNEL_WIDTH = 44
BANK_DATA_PIN_SPAN = 80
BANK_DATA_PIN_OFFSET = 5
MEMORY_GAP = 2
IO_LAYER_HORIZONTAL = M4
IO_LAYER_VERTICAL = M5

# GRID
# M7 straps are the supply pins; the pitch leaves M7 tracks for the partition's own routing.
MID_STRAP_WIDTH = 0.544
MID_STRAP_PITCH = 5.4

# PLACEMENT AND SCAN
# Cells fill 52.8% of the free area. At the top's 0.60 the placer packs the slot table's logic south of
# the banks tight enough that the detailed route does not converge, and 0.55 spreads it (run record
# "Resets and error log").
PLACE_DENSITY = 0.55
SCAN_CHAINS = 2

# REPAIR
# Hold inside the partition was 4 to 6 ps worse in flat timing than alone, so the margin is twice the top's.
HOLD_MARGIN = 10
# The ports that cross the top get tighter budgets in every repair from placement on, so that placement already
# puts their registers where the top's wires need them (run records "Partition outputs", "Resets and error log").
ECO_CONSTRAINTS = constraints/rrp_reorder/repair_outputs.tcl
export ECO_CONSTRAINTS

# VIEWS
# The timing views hold the functional and the scan arcs, from constraints with scan_en free. The top's
# constraints derate the partition's arcs, so the views are left as written.
VIEWS_TIMING_SDC = views.sdc
VIEWS_DERATE =

# EQUIVALENCE
EQUIV_CLOCKS = clk
EQUIV_CONSTANTS = scan_en=0

# FLOORPLAN CHECK
# The check reads the floorplan stage after the scan swap and with its taps. The outline was sized for
# 3,119 um2 of synthesized cells at 64%, and the netlist with the 32-entry log buffer fills the frozen
# outline to 69.15% there (run record "Resets and error log").
CHECK_UTILIZATION = 69.15
# The inner channel is 10.7 um, under the top's 14 um rule for rows beside a memory, and the check's
# own tap rule shows that its rows got taps.
CHECK_FLOORPLAN_INPUTS = $(RESULTS_DIR)/2_1_floorplan.def
CHECK_FLOORPLAN_ARGS = --size $(PARTITION_SIZE) --bank-channel $(BANK_CHANNEL_MIN) --edge-gap 10 \
  --floorplan-def $(RESULTS_DIR)/2_1_floorplan.def

# SIGN-OFF
# The partition is fed over its M7 supply pins, so it has no bump feed points of its own.
SUPPLY_SOURCES =
OWN_CHECKS = check_floorplan equivalence scan_sim
