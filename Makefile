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

# Timing ECO on the routed database, in a flow variant of its own: setup and
# hold repair at the slow corner, hold repair at the fast one, routing of the
# changed nets, then the flow's final report and GDS of that variant
ECO_RESULTS = $(BUILD_DIR)/results/asap7/usrx/eco
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 2
ECO_RUN = $(ORFS) FLOW_VARIANT=eco USRX_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	USRX_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl

.PHONY: eco

eco:
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_0_slow.odb $(ECO_RESULTS)/6_0_fast.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_routed.odb
	cp $(RESULTS)/6_final.spef $(ECO_RESULTS)/6_0_routed.spef
	for name in 6_0_routed 6_1_fill 6_final; do cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/$$name.sdc || exit 1; done
	for phase in slow fast route; do \
		corner=$$(case $$phase in fast) echo fast;; *) echo slow;; esac); \
		$(ECO_RUN) CORNERS=$$corner USRX_ECO_PHASE=$$phase RUN_LOG_NAME_STEM=6_0_eco_$$phase run; \
		test -f $(ECO_RESULTS)/$$(case $$phase in route) echo 6_1_fill;; *) echo 6_0_$$phase;; esac).odb || exit 1; \
	done
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Hand-off views of the final database: GDS, LEF, one timing model per corner
# (each corner in a session of its own, since a session with both gives the
# fast model the slow corner's clock latency), netlist, SPEF and both modes' SDC
VIEWS_VARIANT ?= base
VIEWS_RESULTS = $(BUILD_DIR)/results/asap7/usrx/$(VIEWS_VARIANT)
VIEWS_DIR ?= $(CURDIR)/build/views

.PHONY: views

views:
	rm -f $(VIEWS_RESULTS)/usrx.lef $(VIEWS_RESULTS)/usrx_slow.lib $(VIEWS_RESULTS)/usrx_fast.lib
	for corner in slow fast; do $(ORFS) FLOW_VARIANT=$(VIEWS_VARIANT) CORNERS=$$corner do-generate_abstract || exit 1; done
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/usrx.gds
	cp $(VIEWS_RESULTS)/usrx.lef $(VIEWS_RESULTS)/usrx_slow.lib $(VIEWS_RESULTS)/usrx_fast.lib $(VIEWS_DIR)/
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_DIR)/usrx.v
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS_DIR)/usrx.spef
	mkdir -p $(VIEWS_DIR)/sdc
	cp sdc/usrx_common.sdc sdc/usrx_func.sdc sdc/usrx_shift.sdc $(VIEWS_DIR)/sdc/

# Full build and sign-off
# Every stage from synthesis to GDS, the timing ECO on the routed database,
# the sign-off command on the ECO's database, then the project's own checks on
# it. Each check runs even when one before it failed, and the target fails if
# any did.
FINAL_DB = $(ECO_RESULTS)/6_final.odb

.PHONY: finish signoff

finish:
	$(ORFS) finish

signoff: finish
	$(MAKE) eco
	status=0; \
	signoff run signoff/usrx.toml -D variant=eco || status=1; \
	$(MAKE) four-state-reset || status=1; \
	$(MAKE) divider-phase || status=1; \
	$(MAKE) scan-flush PLACED_DB=$(FINAL_DB) || status=1; \
	$(MAKE) check-floorplan PLACED_DB=$(FINAL_DB) || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef || status=1; \
	$(MAKE) views VIEWS_VARIANT=eco || status=1; \
	exit $$status
