# BOTH LEVELS
# The top's routed netlist linked with the partition's for both reorder instances, each level with its
# own parasitics. The layout tool links the two netlists but cannot give read_spef -path an instance
# whose name holds brackets, so these sessions run on the plain timer.
LEVELS_DIR ?= build/levels
LEVELS_LOGS ?= $(LEVELS_DIR)/logs
LEVELS_STAMPS ?= $(LEVELS_DIR)/stamps
TOP_RESULTS ?= build/rrp
PARTITION_RESULTS ?= build/rrp_reorder
LEVELS_STAGE ?= 6_final
LEVELS_TOP ?= rrp
LEVELS_PARTITION ?= rrp_reorder
LEVELS_TOP_NETLIST ?= $(TOP_RESULTS)/$(LEVELS_STAGE).v
LEVELS_TOP_SPEF ?= $(TOP_RESULTS)/$(LEVELS_STAGE).spef
# Empty partition files time a flat layout, whose partitions are already part of the top netlist.
LEVELS_PARTITION_NETLIST ?= $(PARTITION_RESULTS)/$(LEVELS_STAGE).v
LEVELS_PARTITION_SPEF ?= $(PARTITION_RESULTS)/$(LEVELS_STAGE).spef
LEVELS_CONSTRAINTS ?= constraints
LEVELS_MODES ?= func shift capture
LEVELS_CORNERS ?= SS FF
# Fixed, so that a run repeats whatever THREADS the layout steps use. Each session takes up to 6 GB.
LEVELS_THREADS = 4
STA ?= sta
PYTHON ?= python3

LEVELS_INPUTS = $(strip $(LEVELS_TOP_NETLIST) $(LEVELS_TOP_SPEF) $(LEVELS_PARTITION_NETLIST) $(LEVELS_PARTITION_SPEF))
LEVELS_SDC = $(wildcard $(LEVELS_CONSTRAINTS)/*.sdc $(LEVELS_CONSTRAINTS)/*.tcl) /opt/signoff/sdc.tcl
LEVELS_VARS := LEVELS_TOP LEVELS_PARTITION LEVELS_THREADS PLATFORM_DIR

LEVELS_TIMER = $(if $(wildcard /usr/bin/time),/usr/bin/time -f "$(1): %e s wall %M kB peak" -o $(LEVELS_LOGS)/$(1).time)
RUN_LEVELS = mkdir -p $(LEVELS_LOGS) && echo "levels: $(1)" && \
  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LEVELS_THREADS) LEVELS_TOP=$(LEVELS_TOP) LEVELS_PARTITION=$(LEVELS_PARTITION) \
  LEVELS_TOP_NETLIST=$(LEVELS_TOP_NETLIST) LEVELS_TOP_SPEF=$(LEVELS_TOP_SPEF) LEVELS_PARTITION_NETLIST=$(LEVELS_PARTITION_NETLIST) \
  LEVELS_PARTITION_SPEF=$(LEVELS_PARTITION_SPEF) LEVELS_CONSTRAINTS=$(LEVELS_CONSTRAINTS) $(2) \
  $(call LEVELS_TIMER,$(1)) $(STA) -no_splash -exit $(3) > $(LEVELS_LOGS)/$(1).log 2>&1

.PHONY: flat_timing clock_levels FORCE

# STAMPS
# A missing input is summed as missing, so the sessions run and report it rather than make stopping
# without a summary.
$(LEVELS_STAMPS)/flat_timing.sha256: FORCE
	@mkdir -p $(@D)
	$(call stamp,$(LEVELS_INPUTS) $(LEVELS_SDC) scripts/flat_timing.tcl,$(LEVELS_VARS))

$(LEVELS_STAMPS)/clock_levels.sha256: FORCE
	@mkdir -p $(@D)
	$(call stamp,$(LEVELS_INPUTS) $(LEVELS_SDC) scripts/flat_timing.tcl scripts/clock_levels.tcl,$(LEVELS_VARS) SKEW_LIMIT INSERTION_LIMIT)

# FLAT TIMING
# One session for each mode and corner: setup at SS, hold at FF. A session that fails leaves no report,
# which the summary counts as a failure, and runs again on the next call.
FLAT_REPORTS = $(foreach mode,$(LEVELS_MODES),$(foreach corner,$(LEVELS_CORNERS),$(LEVELS_DIR)/flat_$(mode)_$(corner).txt))

$(LEVELS_DIR)/flat_%.txt: $(LEVELS_STAMPS)/flat_timing.sha256
	@rm -f $@
	@$(call RUN_LEVELS,flat_$*,LEVELS_MODE=$(word 1,$(subst _, ,$*)) LEVELS_CORNERS=$(word 2,$(subst _, ,$*)) \
	  LEVELS_REPORT=$@,scripts/flat_timing.tcl) || { rm -f $@; tail -5 $(LEVELS_LOGS)/flat_$*.log; }

flat_timing: $(FLAT_REPORTS)
	@$(PYTHON) scripts/flat_timing.py --modes $(LEVELS_MODES) --corners $(LEVELS_CORNERS) --reports $(LEVELS_DIR) \
	  --logs $(LEVELS_LOGS) --inputs $(LEVELS_INPUTS) $(LEVELS_MODES:%=$(LEVELS_CONSTRAINTS)/%.sdc) \
	  > $(LEVELS_DIR)/flat_timing.txt; status=$$?; cat $(LEVELS_DIR)/flat_timing.txt; exit $$status

# CLOCK LEVELS
# Both corners in one func session. A session that fails writes a failing report and drops its stamp,
# so the next call runs it again.
$(LEVELS_DIR)/clock_levels.txt: $(LEVELS_STAMPS)/clock_levels.sha256
	@rm -f $@
	@$(call RUN_LEVELS,clock_levels,LEVELS_MODE=func LEVELS_CORNERS="$(LEVELS_CORNERS)" LEVELS_REPORT=$@ \
	  SKEW_LIMIT=$(SKEW_LIMIT) INSERTION_LIMIT=$(INSERTION_LIMIT),scripts/clock_levels.tcl) \
	  || { tail -5 $(LEVELS_LOGS)/clock_levels.log; rm -f $<; \
	  printf 'session failed, see %s\nCLOCK LEVELS FAIL\n' $(LEVELS_LOGS)/clock_levels.log > $@; }

clock_levels: $(LEVELS_DIR)/clock_levels.txt
	@cat $<
	@test "$$(tail -n 1 $<)" = "CLOCK LEVELS PASS"
