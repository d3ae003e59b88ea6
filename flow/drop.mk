# DROP AT THE PARTITIONS' SUPPLY PINS
# The top's grid holds each partition's supply pins within 1.2% of the supply, and the partition takes
# the rest of the 2% from its pins. The figure is read from the drop map of the top's whole sign-off run
# and its final DEF; a miss fails unless signoff/pending lists PIN_DROP_KEY.
PIN_DROP_PCT ?= 1.2
PIN_DROP_MAP ?= build/signoff/$(DESIGN)/ir
PIN_DROP_DEF ?= $(RESULTS_DIR)/6_final.def
PIN_DROP_KEY ?= $(DESIGN)-partition-pin-drop
PIN_DROP_REPORT ?= $(REPORTS_DIR)/partition_pin_drop.txt

.PHONY: partition_pin_drop drop_estimate
partition_pin_drop:
	@mkdir -p $(dir $(PIN_DROP_REPORT))
	@status=0; for partition in $(PARTITIONS); do \
	  $(PYTHON) scripts/partition_pin_drop.py --map-dir $(PIN_DROP_MAP) --def $(PIN_DROP_DEF) \
	    --lef $(PARTITION_VIEWS)/$$partition.lef --macro $$partition --limit-pct $(PIN_DROP_PCT) \
	    --pending signoff/pending --key $(PIN_DROP_KEY) || status=1; \
	done > $(PIN_DROP_REPORT); cat $(PIN_DROP_REPORT); exit $$status

# DROP ESTIMATE BEFORE THE LAYOUT RUN
# The floorplan's grid with its cells placed plainly. Each partition draws its own whole run's power at
# its supply pins (channel 0's workload), and the FIFO memories and the top's own cells draw their
# share of the flat block's run 11 (270 mW in all). The cells' share is 270 mW less the ten FIFO
# memories (80.1 mW) and two partitions (112.6 mW), spread over the cells by area.
DROP_ESTIMATE_DIR ?= build/drop_estimate
DROP_PARTITION_MW ?= 56.3
DROP_FIFO_MW ?= 8.0
DROP_CELL_MW ?= 77.3
DROP_PLACE_DENSITY ?= 0.60
DROP_THREADS = 2

DROP_TIMER = $(if $(wildcard /usr/bin/time),/usr/bin/time -f "$(1): %e s wall %M kB peak" -o $(DROP_ESTIMATE_DIR)/$(1).time)
DROP_SESSION = PLATFORM_DIR=$(PLATFORM_DIR) DROP_DIR=$(DROP_ESTIMATE_DIR) DROP_NET=$(1) $(2) \
  DROP_LEFS="$(foreach partition,$(PARTITIONS),$(PARTITION_VIEWS)/$(partition).lef)" \
  DROP_MASTER_MW="$(foreach partition,$(PARTITIONS),$(partition) $(DROP_PARTITION_MW)) fakeregfile_64x64 $(DROP_FIFO_MW)" \
  DROP_CELL_MW=$(DROP_CELL_MW) DROP_SOURCES_TOML=$(RESULTS_DIR)/power_sources.toml \
  $(call DROP_TIMER,$(1)) $(OPENROAD) -no_splash -threads $(DROP_THREADS) -exit flow/drop_estimate.tcl \
  > $(DROP_ESTIMATE_DIR)/$(1).log 2>&1 || { tail -20 $(DROP_ESTIMATE_DIR)/$(1).log; exit 1; }

drop_estimate: $(RESULTS_DIR)/2_floorplan.odb
	@mkdir -p $(DROP_ESTIMATE_DIR)
	$(call DROP_SESSION,VDD,DROP_DEF=$(RESULTS_DIR)/2_floorplan.def DROP_PLACE_DENSITY=$(DROP_PLACE_DENSITY) \
	  DROP_PLACED_DEF=$(DROP_ESTIMATE_DIR)/placed.def)
	$(call DROP_SESSION,VSS,DROP_DEF=$(DROP_ESTIMATE_DIR)/placed.def)
	@grep -h "^worst" $(DROP_ESTIMATE_DIR)/VDD.log $(DROP_ESTIMATE_DIR)/VSS.log
	@for partition in $(PARTITIONS); do \
	  $(PYTHON) scripts/partition_pin_drop.py --map-dir $(DROP_ESTIMATE_DIR) --def $(DROP_ESTIMATE_DIR)/placed.def \
	    --lef $(PARTITION_VIEWS)/$$partition.lef --macro $$partition --limit-pct $(PIN_DROP_PCT) || exit 1; \
	done
