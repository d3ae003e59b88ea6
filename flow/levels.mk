# BOTH LEVELS
# The top's routed netlist linked with the partition's for both reorder instances, each level with its
# own parasitics, timed by the layout tool's timer.
LEVELS_DIR ?= build/levels
LEVELS_LOGS ?= $(LEVELS_DIR)/logs
LEVELS_STAMPS ?= $(LEVELS_DIR)/stamps
TOP_RESULTS ?= $(RESULTS_DIR)
PARTITION_RESULTS ?= build/rrp_reorder
LEVELS_STAGE ?= 6_final
LEVELS_TOP ?= rrp
LEVELS_PARTITION ?= rrp_reorder
LEVELS_PARTITION_CLOCK ?= clk
LEVELS_TOP_NETLIST ?= $(TOP_RESULTS)/$(LEVELS_STAGE).v
LEVELS_TOP_SPEF ?= $(TOP_RESULTS)/$(LEVELS_STAGE).spef
LEVELS_PARTITION_NETLIST ?= $(PARTITION_RESULTS)/$(LEVELS_STAGE).v
LEVELS_PARTITION_SPEF ?= $(PARTITION_RESULTS)/$(LEVELS_STAGE).spef
LEVELS_ARRIVALS ?= $(or $(PARTITION_VIEWS),$(PARTITION_RESULTS)/views)
LEVELS_CONSTRAINTS ?= constraints
LEVELS_PENDING ?= signoff/pending
LEVELS_MODES ?= func shift capture
LEVELS_CORNERS ?= SS FF
# Fixed, so that a run repeats whatever THREADS the layout steps use.
LEVELS_THREADS = 3
LEVELS_TIMER ?= $(PNR_CMD)
PYTHON ?= python3

# A trial arrival for the partitions' registers per corner, in ps and later when positive, timed without a
# new layout. Flat timing with any shift never passes.
LEVELS_PARTITION_SHIFT_SS ?= 0
LEVELS_PARTITION_SHIFT_FF ?= 0
LEVELS_SHIFT_VARS = $(foreach corner,$(LEVELS_CORNERS),LEVELS_PARTITION_SHIFT_$(corner))

# The partition's tree in the top may differ from its view by the slew at its clock pin, which the view
# takes as ideal (9.0 ps at SS on the trial top).
LEVELS_ARRIVAL_TOLERANCE ?= 15

LEVELS_INPUTS = $(strip $(LEVELS_TOP_NETLIST) $(LEVELS_TOP_SPEF) $(LEVELS_PARTITION_NETLIST) $(LEVELS_PARTITION_SPEF))
LEVELS_SDC = $(wildcard $(LEVELS_CONSTRAINTS)/*.sdc $(LEVELS_CONSTRAINTS)/*.tcl) /opt/signoff/sdc.tcl
LEVELS_VARS := LEVELS_TOP LEVELS_PARTITION LEVELS_THREADS LEVELS_TIMER PLATFORM_DIR LEVELS_PARTITION_CLOCK $(LEVELS_SHIFT_VARS)

LEVELS_COST = $(if $(wildcard /usr/bin/time),/usr/bin/time -v -o $(LEVELS_LOGS)/$(1).time)
RUN_LEVELS = mkdir -p $(LEVELS_LOGS) && echo "levels: $(1)" && \
  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LEVELS_THREADS) LEVELS_TOP=$(LEVELS_TOP) LEVELS_PARTITION=$(LEVELS_PARTITION) \
  LEVELS_TOP_NETLIST=$(LEVELS_TOP_NETLIST) LEVELS_TOP_SPEF=$(LEVELS_TOP_SPEF) LEVELS_PARTITION_NETLIST=$(LEVELS_PARTITION_NETLIST) \
  LEVELS_PARTITION_SPEF=$(LEVELS_PARTITION_SPEF) LEVELS_CONSTRAINTS=$(LEVELS_CONSTRAINTS) LEVELS_PARTITION_CLOCK=$(LEVELS_PARTITION_CLOCK) \
  $(foreach var,$(LEVELS_SHIFT_VARS),$(var)=$($(var))) $(2) \
  $(call LEVELS_COST,$(1)) $(LEVELS_TIMER) -threads $(LEVELS_THREADS) -no_splash -exit $(3) > $(LEVELS_LOGS)/$(1).log 2>&1

.PHONY: flat_timing clock_levels FORCE

# STAMPS
# A missing input is summed as missing, so the sessions run and report it rather than make stopping
# without a summary.
$(LEVELS_STAMPS)/flat_timing.sha256: FORCE
	@mkdir -p $(@D)
	$(call stamp,$(LEVELS_INPUTS) $(LEVELS_SDC) scripts/flat_timing.tcl,$(LEVELS_VARS))

$(LEVELS_STAMPS)/clock_levels.sha256: FORCE
	@mkdir -p $(@D)
	$(call stamp,$(LEVELS_INPUTS) $(LEVELS_SDC) $(LEVELS_ARRIVALS)/$(LEVELS_PARTITION)_*.arrival $(LEVELS_PENDING) \
	  scripts/flat_timing.tcl scripts/clock_levels.tcl,$(LEVELS_VARS) SKEW_LIMIT INSERTION_LIMIT LEVELS_ARRIVAL_TOLERANCE)

# FLAT TIMING
# One session for each mode and corner, with setup and hold. A session that fails leaves no report,
# which the summary counts as a failure, and runs again on the next call. The sessions run one at a
# time to hold the thread count.
FLAT_REPORTS = $(foreach mode,$(LEVELS_MODES),$(foreach corner,$(LEVELS_CORNERS),$(LEVELS_DIR)/flat_$(mode)_$(corner).txt))
FLAT_SUMMARY = $(LEVELS_DIR)/flat_summary.tsv

$(LEVELS_DIR)/flat_%.txt: $(LEVELS_STAMPS)/flat_timing.sha256
	@rm -f $@
	@$(call RUN_LEVELS,flat_$*,LEVELS_MODE=$(word 1,$(subst _, ,$*)) LEVELS_CORNERS=$(word 2,$(subst _, ,$*)) \
	  LEVELS_REPORT=$@,scripts/flat_timing.tcl) || { rm -f $@; tail -5 $(LEVELS_LOGS)/flat_$*.log; }

# Misses that signoff/pending lists as LEVELS_TOP-flat:MODE:CORNER:CHECK are shown but pass. The summary
# is written whatever the verdict, for the routed gate.
.NOTPARALLEL: $(FLAT_SUMMARY)
$(FLAT_SUMMARY): $(FLAT_REPORTS) FORCE
	@$(PYTHON) scripts/flat_timing.py --name $(LEVELS_TOP)-flat --pending $(LEVELS_PENDING) --modes $(LEVELS_MODES) \
	  --corners $(LEVELS_CORNERS) --reports $(LEVELS_DIR) --logs $(LEVELS_LOGS) --summary $@ \
	  > $(LEVELS_DIR)/flat_timing.txt || test -f $@

flat_timing: $(FLAT_SUMMARY)
	@cat $(LEVELS_DIR)/flat_timing.txt
	@tail -n 1 $(LEVELS_DIR)/flat_timing.txt | grep -qx 'FLAT TIMING \(PASS\|OPEN\)'

# CLOCK LEVELS
# Both corners in one func session. A session that fails writes a failing report and drops its stamp,
# so the next call runs it again. Misses that signoff/pending lists as LEVELS_TOP-clock-levels:CLOCK:CORNER:skew
# or :insertion are shown but pass.
$(LEVELS_DIR)/clock_levels.txt: $(LEVELS_STAMPS)/clock_levels.sha256
	@rm -f $@
	@$(call RUN_LEVELS,clock_levels,LEVELS_MODE=func LEVELS_CORNERS="$(LEVELS_CORNERS)" LEVELS_REPORT=$@ \
	  SKEW_LIMIT=$(SKEW_LIMIT) INSERTION_LIMIT=$(INSERTION_LIMIT) LEVELS_PENDING=$(LEVELS_PENDING) \
	  LEVELS_ARRIVALS=$(LEVELS_ARRIVALS) \
	  LEVELS_ARRIVAL_TOLERANCE=$(LEVELS_ARRIVAL_TOLERANCE),scripts/clock_levels.tcl) \
	  || { tail -5 $(LEVELS_LOGS)/clock_levels.log; rm -f $<; \
	  printf 'session failed, see %s\nCLOCK LEVELS FAIL\n' $(LEVELS_LOGS)/clock_levels.log > $@; }

clock_levels: $(LEVELS_DIR)/clock_levels.txt
	@cat $<
	@tail -n 1 $< | grep -qx 'CLOCK LEVELS \(PASS\|OPEN\)'

# PARTITION OUTPUTS
# Each partition output pin that reaches a top port, with its worst setup margin at SS in func in two
# readings: flat timing of both levels, and the top against the partitions' views in sign-off's timer.
# A margin under OUTPUTS_NEAR ps in either fails. The table is copied to runs/ for the records.
OUTPUTS_NEAR ?= 5
OUTPUTS_VIEWS_TIMER ?= sta
PARTITION_OUTPUTS = $(LEVELS_DIR)/partition_outputs.tsv
.PHONY: partition_outputs

$(LEVELS_DIR)/outputs_views.txt: LEVELS_TIMER = $(OUTPUTS_VIEWS_TIMER)
$(LEVELS_DIR)/outputs_%.txt: $(LEVELS_STAMPS)/flat_timing.sha256 scripts/partition_outputs.tcl
	@rm -f $@
	@$(call RUN_LEVELS,outputs_$*,LEVELS_MODE=func LEVELS_CORNERS=SS OUTPUTS_READING=$* OUTPUTS_REPORT=$@ LEVELS_REPORT=$@.session \
	  OUTPUTS_VIEWS=$(LEVELS_ARRIVALS),scripts/partition_outputs.tcl) || { rm -f $@; tail -5 $(LEVELS_LOGS)/outputs_$*.log; exit 1; }

$(PARTITION_OUTPUTS): $(LEVELS_DIR)/outputs_flat.txt $(LEVELS_DIR)/outputs_views.txt scripts/partition_outputs.py
	$(PYTHON) scripts/partition_outputs.py --flat $(LEVELS_DIR)/outputs_flat.txt --views $(LEVELS_DIR)/outputs_views.txt \
	  --near $(OUTPUTS_NEAR) --source "$(LEVELS_TOP_NETLIST) and $(LEVELS_PARTITION_NETLIST)" > $@.tmp || { rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

partition_outputs: $(PARTITION_OUTPUTS)
	@head -20 $(PARTITION_OUTPUTS)
