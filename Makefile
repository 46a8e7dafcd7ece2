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

.PHONY: route-trial

route-trial:
	MIN_ROUTING_LAYER=$(call orfs_value,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call orfs_value,MAX_ROUTING_LAYER) \
		MIN_CLK_ROUTING_LAYER=$(call orfs_value,MIN_CLK_ROUTING_LAYER) $(TRIAL) flow/route_trial.tcl

scan-flush:
	scripts/scan_flush.sh $(PLACED_DB)

# Clock tree step without timing repair, on a copy of the placement in its own
# flow variant, followed by the slow-corner clock report
CTS_VARIANT ?= cts-trial
VARIANT_RESULTS = $(BUILD_DIR)/results/asap7/usrx/$(CTS_VARIANT)

.PHONY: cts-variant clock-report

cts-variant:
	mkdir -p $(VARIANT_RESULTS)
	cp $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(VARIANT_RESULTS)/
	$(ORFS) FLOW_VARIANT=$(CTS_VARIANT) USRX_CTS_REPAIR=0 do-4_1_cts
	$(MAKE) clock-report CLOCK_DB=$(VARIANT_RESULTS)/4_1_cts.odb CLOCK_CORNERS=slow \
		CLOCK_REPORT_DIR=$(BUILD_DIR)/reports/asap7/usrx/$(CTS_VARIANT)

# Clock report of a database, one session per corner
CLOCK_DB ?= $(RESULTS)/6_final.odb
CLOCK_SPEF ?=
CLOCK_LAYER ?= M7
CLOCK_CORNERS ?= slow fast
CLOCK_REPORT_DIR ?= $(CURDIR)/build/clock_report

clock-report:
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
		libs="$$($(ORFS) -s print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES | sed 's/^[A-Z_]*: //')"; \
		USRX_DB=$(CLOCK_DB) USRX_CORNER=$$corner USRX_LIBS="$$libs" USRX_SPEF=$(CLOCK_SPEF) USRX_CLOCK_LAYER=$(CLOCK_LAYER) \
		USRX_REPORT=$(CLOCK_REPORT_DIR)/clock_$$corner.txt PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		openroad -no_init -no_splash -exit -threads 4 scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

# Full build and sign-off
# Every stage from synthesis to GDS, the sign-off command, then the project's
# own checks on the final database. Each check runs even when one before it
# failed, and the target fails if any did.
FINAL_DB = $(RESULTS)/6_final.odb

.PHONY: finish signoff

finish:
	$(ORFS) finish

signoff: finish
	status=0; \
	signoff run signoff/usrx.toml || status=1; \
	$(MAKE) four-state-reset || status=1; \
	$(MAKE) divider-phase || status=1; \
	$(MAKE) scan-flush PLACED_DB=$(FINAL_DB) || status=1; \
	$(MAKE) check-floorplan PLACED_DB=$(FINAL_DB) || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(RESULTS)/6_final.spef || status=1; \
	exit $$status
