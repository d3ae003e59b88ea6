# TOOLS
SYNTH_CMD ?= gatesyn
PNR_CMD ?= laypnr
SIM_CMD ?= poppy
EQUIV_CMD ?= eqcheck
THREADS ?= 4

# SYNTHESIS
SYNTH_DIR ?= build/rrp
STAMPS_DIR ?= $(SYNTH_DIR)/stamps
SYNTH_ARGS ?=
SYNTH_RTL := rtl/rrp_pkg.sv $(filter-out rtl/rrp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_INPUTS = $(SYNTH_RTL) tools/synth.tcl $(sort $(wildcard $(CONSTRAINTS_DIR)/*.sdc $(CONSTRAINTS_DIR)/*.tcl))

# The stamp holds the inputs' checksums and is rewritten only when one changes, so dates alone never rebuild.
# It is written through a file of the writing process, since the test command checks it from two make calls at once.
$(STAMPS_DIR)/synth.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); echo "DESIGN=$(DESIGN) SYNTH_ARGS=$(SYNTH_ARGS)"; } > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; fi

$(SYNTH_DIR)/1_synth.v: $(STAMPS_DIR)/synth.sha256
	@mkdir -p $(@D)
	DESIGN=$(DESIGN) CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) THREADS=$(THREADS) RESULTS_DIR=$(SYNTH_DIR) \
	  $(SYNTH_CMD) tools/synth.tcl $(SYNTH_ARGS) > $(SYNTH_DIR)/1_synth.log 2>&1

.PHONY: synth FORCE
synth: $(SYNTH_DIR)/1_synth.v

FORCE:

# UNIT COUNTS
# One synthesis run with the unit borders kept for grouping, counted per top-level unit (design plan, section Size).
UNITS_DIR ?= build/units

.PHONY: unit_counts
unit_counts:
	@mkdir -p $(UNITS_DIR)
	THREADS=$(THREADS) RESULTS_DIR=$(UNITS_DIR) $(SYNTH_CMD) tools/synth_units.tcl $(SYNTH_ARGS) > $(UNITS_DIR)/1_synth.log 2>&1
	python3 scripts/unit_counts.py $(UNITS_DIR)/1_synth.v > $(UNITS_DIR)/unit_counts.txt
	@cat $(UNITS_DIR)/unit_counts.txt

# HOOKS
# The routed repair uses the layout tool's own command. The top's layout settings turn off its noise cures.
ECO_HOOK ?= tools/hooks/eco.tcl
LAYOUT_HOOK := $(if $(PARTITIONS),tools/hooks/top_layout.tcl)
# The top's shift round pads no hold end that already meets the margin: that round cannot time capture,
# and at the top the DFI capture registers' inputs share a gate with the dfi reset's test-mode bypass,
# whose capture-mode bound such padding can break. The partition is routed without this setting.
ECO_SHIFT_HOLD_ARGS := $(if $(PARTITIONS),-hold_missed_only)
export ECO_HOOK LAYOUT_HOOK ECO_SHIFT_HOLD_ARGS

# CHECKS
-include tools/checks.mk
-include tools/eqcheck.mk
-include tools/unit.mk
