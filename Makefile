DESIGN ?= rrp
THREADS ?= 8

# LEVEL SETTINGS
# Each level's own scripts, sizes and margins; the defaults below are the top's.
include flow/$(DESIGN).mk
RESULTS_DIR ?= build/$(DESIGN)
REPORTS_DIR ?= $(RESULTS_DIR)/reports
LOGS_DIR ?= $(RESULTS_DIR)/logs
STAMPS_DIR ?= $(RESULTS_DIR)/stamps
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_DIR ?= rtl
SYNTH_DIR ?= $(RESULTS_DIR)
SYNTH_NETLIST ?= $(SYNTH_DIR)/1_synth.v
CONSTRAINTS_DIR ?= constraints
SDC_INPUTS ?= $(addprefix $(CONSTRAINTS_DIR)/,func.sdc shift.sdc capture.sdc common.tcl scan_enable.tcl)
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
PDN_SCRIPT ?= flow/pdn.tcl
CTS_SCRIPTS ?= flow/cts.tcl flow/clock_branch.tcl
OPENROAD ?= openroad
PYTHON ?= python3

# TOOLS
# The make include names the tools and holds the synthesis rule for $(SYNTH_NETLIST).
-include tools/tools.mk
include flow/views.mk
include flow/levels.mk
include flow/drop.mk
ifndef PNR_CMD
$(error PNR_CMD is not set: tools/tools.mk names the layout tool)
endif

# FLOORPLAN SETTINGS
CORE_UTILIZATION ?= 62
CHECK_UTILIZATION ?= $(CORE_UTILIZATION)
CORE_ASPECT_RATIO ?= 1.6
CORE_MARGIN ?= 1.08
# The core of the two-level outline (design plan, Floorplan); empty sizes the core from the netlist at
# CORE_UTILIZATION.
CORE_SIZE ?= 323.298 201.960
# Rows between the core's north edge and the partitions, for the return port's buffers.
NORTH_STRIP_ROWS ?= 14
KEEPOUT_SIZE ?= 35
FIFO_CHANNEL_WIDTH ?= 18
DFI_CLOCK_GAP ?= 16
# Channel 0's FIFO group starts this far west of the dfi_clk pin, as on the flat run 11 (design plan, Floorplan).
DFI_CLOCK_REACH ?= 270.4
BANK_CHANNEL_MIN ?= 35
MACRO_ROW_HALO ?= 2
TAP_DISTANCE ?= 25
IO_LAYER_HORIZONTAL ?= M4
IO_LAYER_VERTICAL ?= M5
TOP_STRAP_WIDTH ?= 2.0
TOP_STRAP_PITCH ?= 6.0
MID_STRAP_WIDTH ?= 0.544
MID_STRAP_PITCH ?= 2.7
MACRO_STRAP_PITCH ?= 1.08

# PLACEMENT SETTINGS
PLACE_DENSITY ?= 0.60
SCAN_CHAINS ?= 16

# CLOCK TREE SETTINGS
CTS_BUFFERS ?= BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
CTS_ROOT_BUFFER ?= BUFx16f_ASAP7_75t_SL
CTS_MAX_SKEW ?= 40
CTS_TRUNK_LAYERS ?= M6-M7
# The partitions' registers' mean arrival at SS against the top's, set by the branch step after the tree.
PARTITION_CLOCK_OFFSET ?= 0
# The DFI capture registers' leaves stand this far ahead of dfi_clk's mean.
DFI_CAPTURE_LEAD ?= 15

# REPAIR AND ROUTING SETTINGS
SETUP_MARGIN ?= 0
HOLD_MARGIN ?= 5
ECO_SETUP_MARGIN ?= 10
ECO_SLEW_MARGIN ?= $(SLEW_MARGIN)
SLEW_MARGIN ?= 20
ROUTING_ADJUSTMENT ?= 0.25
DROUTE_END_ITER ?= 64
SKEW_LIMIT ?= 60
INSERTION_LIMIT ?= 380
SLVT_LIMIT ?= 35
CLOCK_STAGE ?= 6_final

FLOORPLAN_VARS := DESIGN PARTITION_SIZE PARTITION_MARGIN_X PARTITION_MARGIN_Y BANK_CHANNEL_WIDTH BANK_DATA_PIN_SPAN BANK_DATA_PIN_OFFSET MEMORY_GAP CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN CORE_SIZE KEEPOUT_SIZE FIFO_CHANNEL_WIDTH DFI_CLOCK_GAP DFI_CLOCK_REACH NORTH_STRIP_ROWS \
  BANK_CHANNEL_MIN MACRO_ROW_HALO TAP_DISTANCE IO_LAYER_HORIZONTAL IO_LAYER_VERTICAL PLATFORM_DIR
PLACE_VARS := PLACE_DENSITY SCAN_CHAINS
CTS_VARS := CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_TRUNK_LAYERS PARTITION_CLOCK_OFFSET DFI_CAPTURE_LEAD
REPAIR_VARS := SETUP_MARGIN HOLD_MARGIN ECO_SETUP_MARGIN SLEW_MARGIN
ROUTE_VARS := ROUTING_ADJUSTMENT
export DESIGN THREADS RESULTS_DIR REPORTS_DIR PLATFORM_DIR RTL_DIR SYNTH_NETLIST CONSTRAINTS_DIR
export TOP_STRAP_WIDTH TOP_STRAP_PITCH PARTITION_VIEWS $(DFI_HOLD_VARS) MID_STRAP_WIDTH MID_STRAP_PITCH MACRO_STRAP_PITCH $(FLOORPLAN_VARS) $(PLACE_VARS) $(CTS_VARS) $(REPAIR_VARS) $(ROUTE_VARS) DROUTE_END_ITER ECO_SLEW_MARGIN SKEW_LIMIT INSERTION_LIMIT SLVT_LIMIT CLOCK_STAGE

LIBRARY := flow/setup.tcl flow/scan.tcl
RUN_LAYOUT = @mkdir -p $(LOGS_DIR) && echo "$(1): $(2)" && $(3) $(PNR_CMD) -threads $(THREADS) -no_splash -exit $(2) \
  > $(LOGS_DIR)/$(1).log 2>&1 || { tail -20 $(LOGS_DIR)/$(1).log; exit 1; }

.PHONY: all floorplan place cts global_route route final routed_reports dfi_margin gds power_sources doc_picture clock_report check_floorplan picture FORCE
all: place cts clock_report check_floorplan picture

define newline


endef

# CONTENT STAMPS
# A stamp holds the sums of a stage's inputs and settings and is rewritten only when they change, so a
# stage reruns on new content, never on a new date alone.
define stamp
	@mkdir -p $(STAMPS_DIR)
	@{ sha256sum $(1); printf '%s\n' $(foreach var,$(2),'$(var)=$($(var))'); } > $@.$$$$$$$$; \
	if cmp -s $@.$$$$$$$$ $@; then rm $@.$$$$$$$$; else mv $@.$$$$$$$$ $@; echo "changed: $(@F)"; fi
endef

# PARTITIONS
# The top reads each partition's abstract and timing views, which the partition's own run makes first. Its
# folders are named on the command line, since the top's exported settings would otherwise reach it.
PARTITION_MAKE = $(MAKE) --no-print-directory DESIGN=$(1) RESULTS_DIR=build/$(1) REPORTS_DIR=build/$(1)/reports \
  LOGS_DIR=build/$(1)/logs STAMPS_DIR=build/$(1)/stamps SYNTH_DIR=build/$(1) SYNTH_NETLIST=build/$(1)/1_synth.v
# PARTITION_BUILD= on the command line takes the views in PARTITION_VIEWS as they are, for a trial.
PARTITION_BUILD ?= yes
.PHONY: partitions
partitions:
	$(if $(PARTITION_BUILD),$(foreach partition,$(PARTITIONS),+$(call PARTITION_MAKE,$(partition)) partition_views$(newline)))

$(STAMPS_DIR)/floorplan.sha256: $(SYNTH_NETLIST) partitions FORCE
	$(call stamp,$(SYNTH_NETLIST) $(LIBRARY) $(FLOORPLAN_SCRIPT) $(LAYOUT_HOOK) $(PARTITION_INPUTS) $(wildcard $(RTL_DIR)/*.sv),$(FLOORPLAN_VARS) $(REGION_VARS))

$(STAMPS_DIR)/pdn.sha256: $(RESULTS_DIR)/2_1_floorplan.odb FORCE
	$(call stamp,$< flow/setup.tcl $(PARTITION_INPUTS) $(PDN_SCRIPT),TOP_STRAP_WIDTH TOP_STRAP_PITCH MID_STRAP_WIDTH MID_STRAP_PITCH MACRO_STRAP_PITCH)

$(STAMPS_DIR)/place.sha256: $(RESULTS_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< $(LIBRARY) $(PARTITION_INPUTS) flow/place.tcl flow/regions.tcl $(ECO_CONSTRAINTS) $(SDC_INPUTS),$(PLACE_VARS) $(REGION_VARS))

$(STAMPS_DIR)/cts.sha256: $(RESULTS_DIR)/3_place.odb FORCE
	$(call stamp,$< flow/setup.tcl $(PARTITION_INPUTS) $(CTS_SCRIPTS) $(SDC_INPUTS),$(CTS_VARS))

$(STAMPS_DIR)/cts_repair.sha256: $(RESULTS_DIR)/4_1_cts.odb FORCE
	$(call stamp,$< flow/setup.tcl $(PARTITION_INPUTS) flow/cts_repair.tcl flow/mode_hold.tcl $(ECO_CONSTRAINTS) $(SDC_INPUTS),$(REPAIR_VARS))

$(STAMPS_DIR)/global_route.sha256: $(RESULTS_DIR)/4_cts.odb FORCE
	$(call stamp,$< flow/setup.tcl $(PARTITION_INPUTS) flow/global_route.tcl $(ECO_CONSTRAINTS) $(SDC_INPUTS),$(REPAIR_VARS) $(ROUTE_VARS))

$(STAMPS_DIR)/detail_route.sha256: $(RESULTS_DIR)/5_1_grt.odb FORCE
	$(call stamp,$< flow/setup.tcl $(PARTITION_INPUTS) flow/detail_route.tcl,DROUTE_END_ITER)

$(STAMPS_DIR)/eco.sha256: $(RESULTS_DIR)/5_2_route.odb FORCE
	$(call stamp,$< flow/setup.tcl $(PARTITION_INPUTS) flow/eco.tcl $(ECO_HOOK) $(DFI_HOLD_SCRIPT) $(HELD_SCRIPT) $(ECO_CONSTRAINTS) $(SDC_INPUTS),$(REPAIR_VARS) ECO_SLEW_MARGIN ECO_SHIFT_HOLD_ARGS $(DFI_HOLD_VARS) $(HELD_VARS))

$(STAMPS_DIR)/final.sha256: $(RESULTS_DIR)/5_route.odb FORCE
	$(call stamp,$< flow/setup.tcl $(PARTITION_INPUTS) flow/final.tcl $(SDC_INPUTS),)

$(STAMPS_DIR)/clock_report.sha256: $(RESULTS_DIR)/$(CLOCK_STAGE).odb FORCE
	$(call stamp,$< flow/setup.tcl $(PARTITION_INPUTS) scripts/clock_report.tcl $(SDC_INPUTS),SKEW_LIMIT INSERTION_LIMIT SLVT_LIMIT CLOCK_STAGE)

$(STAMPS_DIR)/check_floorplan.sha256: $(RESULTS_DIR)/3_place.odb FORCE
	$(call stamp,$(RESULTS_DIR)/2_1_floorplan.def $(RESULTS_DIR)/3_place.def $(RESULTS_DIR)/scan_chains.txt scripts/check_floorplan.py signoff/pending $(CHECK_FLOORPLAN_INPUTS),$(FLOORPLAN_VARS) SCAN_CHAINS CHECK_UTILIZATION CHECK_FLOORPLAN_ARGS)

# STAGES
$(RESULTS_DIR)/2_1_floorplan.odb: $(STAMPS_DIR)/floorplan.sha256
	$(call RUN_LAYOUT,2_1_floorplan,$(FLOORPLAN_SCRIPT))

$(RESULTS_DIR)/2_floorplan.odb: $(STAMPS_DIR)/pdn.sha256
	$(call RUN_LAYOUT,2_2_pdn,$(PDN_SCRIPT))

$(RESULTS_DIR)/3_place.odb: $(STAMPS_DIR)/place.sha256
	$(call RUN_LAYOUT,3_place,flow/place.tcl)

$(RESULTS_DIR)/4_1_cts.odb: $(STAMPS_DIR)/cts.sha256
	$(call RUN_LAYOUT,4_1_cts,$(firstword $(CTS_SCRIPTS)))

$(RESULTS_DIR)/4_cts.odb: $(STAMPS_DIR)/cts_repair.sha256
	$(call RUN_LAYOUT,4_2_repair,flow/cts_repair.tcl)
	$(call RUN_LAYOUT,4_3_shift,flow/mode_hold.tcl,STAGE_IN=4_2_repair STAGE_OUT=4_cts)

$(RESULTS_DIR)/5_1_grt.odb: $(STAMPS_DIR)/global_route.sha256
	$(call RUN_LAYOUT,5_1_grt,flow/global_route.tcl)

$(RESULTS_DIR)/5_2_route.odb: $(STAMPS_DIR)/detail_route.sha256
	$(call RUN_LAYOUT,5_2_route,flow/detail_route.tcl)

# The second round loads shift beside func, as the tree repair does, so that routed hold in shift is
# repaired without loading shift and capture together. The DFI hold chains are sized first, so that
# both rounds repair on the final wires. A last stage, where the level names one, sizes the drivers of the
# trees that every mode holds by case analysis, which no repair before it sees switch.
$(RESULTS_DIR)/5_route.odb: $(STAMPS_DIR)/eco.sha256
ifeq ($(DFI_HOLD_SCRIPT),)
	$(call RUN_LAYOUT,5_3_eco,flow/eco.tcl,STAGE_IN=5_2_route STAGE_OUT=5_3_eco ECO_MODES="func capture")
	$(call RUN_LAYOUT,5_4_shift,flow/eco.tcl,STAGE_IN=5_3_eco STAGE_OUT=5_route ECO_MODES="func shift")
else ifeq ($(HELD_SCRIPT),)
	$(call RUN_LAYOUT,5_3_dfi,$(DFI_HOLD_SCRIPT),STAGE_IN=5_2_route STAGE_OUT=5_3_dfi)
	$(call RUN_LAYOUT,5_4_eco,flow/eco.tcl,STAGE_IN=5_3_dfi STAGE_OUT=5_4_eco ECO_MODES="func capture")
	$(call RUN_LAYOUT,5_5_shift,flow/eco.tcl,STAGE_IN=5_4_eco STAGE_OUT=5_route ECO_MODES="func shift")
else
	$(call RUN_LAYOUT,5_3_dfi,$(DFI_HOLD_SCRIPT),STAGE_IN=5_2_route STAGE_OUT=5_3_dfi)
	$(call RUN_LAYOUT,5_4_eco,flow/eco.tcl,STAGE_IN=5_3_dfi STAGE_OUT=5_4_eco ECO_MODES="func capture")
	$(call RUN_LAYOUT,5_5_shift,flow/eco.tcl,STAGE_IN=5_4_eco STAGE_OUT=5_5_shift ECO_MODES="func shift")
	$(call RUN_LAYOUT,5_6_held,$(firstword $(HELD_SCRIPT)),STAGE_IN=5_5_shift STAGE_OUT=5_route)
endif

$(RESULTS_DIR)/6_final.odb: $(STAMPS_DIR)/final.sha256
	$(call RUN_LAYOUT,6_final,flow/final.tcl)

# ROUTED REPORTS
# Slack of the final layout with its own parasitics, in a session for each mode and corner, and a
# session that counts unrouted nets and reruns the router's checker on the final layout.
REPORT_MODES ?= func shift capture
REPORT_CORNERS ?= SS FF
TIMING_REPORTS := $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(REPORTS_DIR)/6_report_$(mode)_$(corner).txt))
ROUTING_REPORT := $(REPORTS_DIR)/6_report_routing.txt
ROUTER_REPORTS := $(REPORTS_DIR)/5_2_route_drc.rpt $(REPORTS_DIR)/6_final_drc.rpt

$(STAMPS_DIR)/report.sha256: $(RESULTS_DIR)/6_final.odb FORCE
	$(call stamp,$< $(RESULTS_DIR)/6_final.spef $(PARTITION_INPUTS) flow/report.tcl flow/held_trees.tcl $(SDC_INPUTS),HELD_PORTS PARTITIONS)

$(ROUTING_REPORT): $(STAMPS_DIR)/report.sha256
	$(call RUN_LAYOUT,6_report_routing,flow/report.tcl,REPORT_TASK=routing REPORT_STAGE=6_final REPORT_FILE=$@)

$(REPORTS_DIR)/6_report_%.txt: $(STAMPS_DIR)/report.sha256
	$(call RUN_LAYOUT,6_report_$*,flow/report.tcl,REPORT_TASK=timing REPORT_STAGE=6_final REPORT_FILE=$@ \
	  REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)))

# The setup margin of the DFI read inputs at the slow corner, for the records. The gate does not read it.
$(REPORTS_DIR)/6_ports_dfi_SS.txt: $(STAMPS_DIR)/report.sha256
	$(call RUN_LAYOUT,6_ports_dfi_SS,flow/report.tcl,REPORT_TASK=ports REPORT_STAGE=6_final REPORT_FILE=$@ \
	  REPORT_MODE=func REPORT_CORNER=SS REPORT_PORTS='dfi_rd*')
dfi_margin: $(REPORTS_DIR)/6_ports_dfi_SS.txt

floorplan: $(RESULTS_DIR)/2_floorplan.odb
place: $(RESULTS_DIR)/3_place.odb
cts: $(RESULTS_DIR)/4_cts.odb
global_route: $(RESULTS_DIR)/5_1_grt.odb
route: $(RESULTS_DIR)/5_route.odb
final: $(RESULTS_DIR)/6_final.odb
routed_reports: $(TIMING_REPORTS) $(ROUTING_REPORT)

# REPORTS
$(REPORTS_DIR)/clock_report.txt: $(STAMPS_DIR)/clock_report.sha256
	$(call RUN_LAYOUT,clock_report,scripts/clock_report.tcl) || { mv $@ $@.missed; exit 1; }
	@cat $@
clock_report: $(REPORTS_DIR)/clock_report.txt

$(REPORTS_DIR)/check_floorplan.txt: $(STAMPS_DIR)/check_floorplan.sha256
	@mkdir -p $(REPORTS_DIR)
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS_DIR)/3_place.def --floorplan-def $(RESULTS_DIR)/2_1_floorplan.def --chains $(RESULTS_DIR)/scan_chains.txt \
	  --platform $(PLATFORM_DIR) --rtl $(RTL_DIR) --top $(DESIGN) --utilization $(CHECK_UTILIZATION) \
	  --chain-count $(SCAN_CHAINS) $(CHECK_FLOORPLAN_ARGS) --pending signoff/pending > $@.tmp \
	  || { cat $@.tmp; rm $@.tmp; exit 1; }
	@mv $@.tmp $@ && cat $@
check_floorplan: $(REPORTS_DIR)/check_floorplan.txt

# PICTURES
# The viewer writes the shapes of a stage's DEF, and scripts/picture.py draws cells by module, macros,
# pins, the keep-out and the top straps.
PICTURE_WIDTH ?= 2400
DOC_PICTURE ?= doc/images/rrp_levels.png
DOC_PICTURE_WIDTH ?= 1200
PICTURE_STAGES := 3_place 6_final

$(PICTURE_STAGES:%=$(STAMPS_DIR)/picture_%.sha256): $(STAMPS_DIR)/picture_%.sha256: $(RESULTS_DIR)/%.odb FORCE
	$(call stamp,$(RESULTS_DIR)/$*.def flow/picture.tcl,)

$(PICTURE_STAGES:%=$(RESULTS_DIR)/%_shapes.tsv): $(RESULTS_DIR)/%_shapes.tsv: $(STAMPS_DIR)/picture_%.sha256
	@mkdir -p $(LOGS_DIR)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS_DIR)/$*.def PICTURE_DATA=$@ \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(LOGS_DIR)/picture_$*.log 2>&1 || { tail -20 $(LOGS_DIR)/picture_$*.log; exit 1; }

$(PICTURE_STAGES:%=$(RESULTS_DIR)/%.png): $(RESULTS_DIR)/%.png: $(RESULTS_DIR)/%_shapes.tsv scripts/picture.py
	$(PYTHON) scripts/picture.py $< $@ --width $(PICTURE_WIDTH)
picture: $(PICTURE_STAGES:%=$(RESULTS_DIR)/%.png)

# The README's picture of both levels, committed, drawn narrower than the build's own: the top at
# DOC_PICTURE_STAGE with each partition's routed cells and memories drawn inside its instances.
DOC_PICTURE_STAGE ?= 6_final
PARTITION_SHAPES = $(foreach partition,$(PARTITIONS),build/$(partition)/6_final_shapes.tsv)
$(PARTITION_SHAPES): build/%/6_final_shapes.tsv: FORCE
	+$(call PARTITION_MAKE,$*) $@
doc_picture: $(RESULTS_DIR)/$(DOC_PICTURE_STAGE)_shapes.tsv $(PARTITION_SHAPES) scripts/picture.py
	$(PYTHON) scripts/picture.py $< $(DOC_PICTURE) --width $(DOC_PICTURE_WIDTH) \
	  $(foreach partition,$(PARTITIONS),--partition $(partition)=build/$(partition)/6_final_shapes.tsv)

# GDS
# The layout viewer merges the routed DEF with the kit's cell layouts. The memories are abstracts with no
# layout in the kit, so their cells stay empty.
KLAYOUT ?= klayout
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x256 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(RESULTS_DIR)/klayout.lyt: $(STAMPS_DIR)/final.sha256
	$(PYTHON_KLAYOUT) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(CELL_LEFS) --reference-dir $(RESULTS_DIR)

# At the top each partition's cell takes the GDS of its own run.
ifeq ($(PARTITIONS),)
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_def=$(RESULTS_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(RESULTS_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(LOGS_DIR)/6_gds.log 2>&1 || { tail -20 $(LOGS_DIR)/6_gds.log; exit 1; }
else
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb $(foreach partition,$(PARTITIONS),$(PARTITION_VIEWS)/$(partition).gds)
	$(PYTHON_KLAYOUT) scripts/merge_gds.py --def $(RESULTS_DIR)/6_final.def --top $(DESIGN) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) $(PARTITIONS:%=$(PARTITION_VIEWS)/%.lef) --gds $(CELL_GDS) \
	  --partition $(foreach partition,$(PARTITIONS),$(partition)=$(PARTITION_VIEWS)/$(partition).gds) --allow-empty 'fake.*' \
	  --out $@ > $(LOGS_DIR)/6_gds.log 2>&1 || { tail -20 $(LOGS_DIR)/6_gds.log; exit 1; }
endif
gds: $(RESULTS_DIR)/6_final.gds

# POWER SOURCES
# The bump feed points come from the grid script; the committed copy is what sign-off reads.
$(RESULTS_DIR)/power_sources_signoff.toml: $(RESULTS_DIR)/2_floorplan.odb
	{ echo "# Generated by flow/pdn.tcl (make power_sources) from the stand-in bump array over the M9 straps."; \
	  cat $(RESULTS_DIR)/power_sources.toml; } > $@
power_sources: $(RESULTS_DIR)/power_sources_signoff.toml
	@cmp -s $< signoff/power_sources.toml || { cp $< signoff/power_sources.toml; echo "changed: signoff/power_sources.toml"; }

.DELETE_ON_ERROR:

FORCE:

# SIGN-OFF
# Each level has its own configuration and its whole run writes to build/signoff/LEVEL, where the top's
# levels check finds the partition's verdict.
SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_JOBS ?= 2
# --record writes the run's figures to runs/signoff.csv, which the record check compares with.
SIGNOFF_ARGS ?=
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
FUNCTION_JOBS ?= 6

.PHONY: bench early routed_gate signoff signoff_level own_checks ci
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/$(DESIGN)_function -j $(FUNCTION_JOBS)

early: $(RESULTS_DIR)/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/3_place.def --out build/signoff/$(DESIGN)_early -j $(THREADS)

# The routed layout judged from the flow's own reports: negative slack, router violations and unrouted
# nets fail unless signoff/pending lists them, and so does a report that is missing or cannot be read.
routed_gate: routed_reports $(if $(PARTITIONS),$(FLAT_SUMMARY))
	@$(PYTHON) scripts/routed_gate.py --name $(DESIGN) --pending signoff/pending --modes "$(REPORT_MODES)" \
	  --corners "$(REPORT_CORNERS)" --timing $(TIMING_REPORTS) --routing $(ROUTING_REPORT) \
	  --router $(ROUTER_REPORTS) $(if $(PARTITIONS),--flat $(FLAT_SUMMARY)) > $(REPORTS_DIR)/routed_gate.txt; status=$$?; cat $(REPORTS_DIR)/routed_gate.txt; exit $$status

# LANE CHOICE PROOF
# Proves that channel 1 never takes decode lane 0 nor channel 0 lane 3 (runs/bench.rst).
.PHONY: lane_proof
lane_proof:
	sby -f -j 2 --prefix build/lane_proof/lane_choice tests/formal/lane_choice.sby

# The project's own checks of a level, and its whole sign-off run.
OWN_CHECKS ?= clock_report check_floorplan equivalence checks
own_checks: $(OWN_CHECKS)
SUPPLY_SOURCES ?= power_sources
# Checks that read the whole run's own results, such as its drop map, follow it whatever its verdict.
AFTER_SIGNOFF_CHECKS ?=
signoff_level: $(RESULTS_DIR)/6_final.gds $(SUPPLY_SOURCES) own_checks
	@status=0; $(SIGNOFF) run $(SIGNOFF_CONFIG) --out build/signoff/$(DESIGN) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(AFTER_SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# Every level from the partitions up, each with its own checks and whole run.
signoff:
	$(foreach partition,$(PARTITIONS),+$(call PARTITION_MAKE,$(partition)) signoff_level$(newline))
	+$(MAKE) --no-print-directory signoff_level

# The test command: the function checks and unit benches beside the flow at full size, the early checks
# and the floorplan check on the placed layout, then the routed gate beside the GDS, the equivalence
# proof, the simulation checks and the clock report, at each level from the partition up.
ci:
	scripts/ci.sh
