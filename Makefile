FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= $(CURDIR)/build/flow
NUM_CORES := 6
RESULTS = $(BUILD_DIR)/results/asap7/usrx/base
PLACED_DB ?= $(RESULTS)/3_place.odb

# The platform overwrites DONT_USE_CELLS in its own config, so the list goes
# on the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD_DIR) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: cases synth floorplan global-place place early check-floorplan ci four-state-reset divider-phase scan-flush

cases:
	python3 model/make_cases.py

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

global-place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place:
	$(ORFS) place

early:
	signoff run signoff/usrx.toml --early $(PLACED_DB)

check-floorplan:
	USRX_PLACED_DB=$(PLACED_DB) openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
		scripts/check_floorplan.tcl

ci:
	signoff run signoff/usrx.toml --only lock,design,bench,coverage,mutants
	$(MAKE) four-state-reset
	$(MAKE) divider-phase
	$(MAKE) global-place
	$(MAKE) early PLACED_DB=$(RESULTS)/3_3_place_gp.odb
	$(MAKE) check-floorplan PLACED_DB=$(RESULTS)/3_3_place_gp.odb

four-state-reset:
	scripts/four_state_reset.sh

divider-phase:
	scripts/divider_phase.sh

# Trials on the placed database
TRIAL_DIR ?= $(CURDIR)/build/trials
orfs_value = $$($(ORFS) -s print-$(1) | sed 's/^$(1): //')
TRIAL = USRX_PLACED_DB=$(PLACED_DB) USRX_TRIAL_DIR=$(TRIAL_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	USRX_SLOW_LIBS="$(call orfs_value,SLOW_LIB_FILES)" \
	openroad -no_init -no_splash -exit -threads 4

.PHONY: route-trial cts-trial cts-gate-leaves

route-trial:
	MIN_ROUTING_LAYER=$(call orfs_value,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call orfs_value,MAX_ROUTING_LAYER) \
		MIN_CLK_ROUTING_LAYER=$(call orfs_value,MIN_CLK_ROUTING_LAYER) $(TRIAL) flow/route_trial.tcl

cts-trial:
	$(TRIAL) flow/cts_trial.tcl

scan-flush:
	scripts/scan_flush.sh $(PLACED_DB)

cts-gate-leaves:
	$(TRIAL) flow/cts_gate_leaves.tcl
