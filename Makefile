FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= $(CURDIR)/build/flow
NUM_CORES := 14
VARIANT ?= base
RESULTS = $(BUILD_DIR)/results/asap7/usrx/$(VARIANT)
PLACED_DB ?= $(RESULTS)/3_place.odb

# The platform overwrites DONT_USE_CELLS in its own config, so the list goes
# on the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Detailed route runs on jemalloc, which hands memory back between the
# router's batches: its peak on this block fell from 45.7 to 43.6 GB.
ROUTE_ALLOCATOR ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

# The flow's own makefile runs one step at a time, also under make ci's lanes.
ORFS_ANY = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD_DIR) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"
ORFS = $(ORFS_ANY) FLOW_VARIANT=$(VARIANT)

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

# CI runs the logic checks and the flow to global placement side by side,
# each lane with its own threads, and fails when either lane fails.
.PHONY: ci-logic ci-flow ci-early ci-place skip-io-place

ci:
	$(MAKE) -j 2 --output-sync=line ci-logic ci-flow

ci-logic:
	signoff run signoff/usrx.toml --only lock,design,bench,coverage,mutants -j 6
	$(MAKE) four-state-reset
	$(MAKE) divider-phase

# The early sign-off check reads the first global placement, whose scan
# chains are stitched, beside the rest of placement and the floorplan check.
ci-flow:
	$(MAKE) skip-io-place NUM_CORES=8
	$(MAKE) -j 2 --output-sync=line ci-early ci-place

skip-io-place:
	$(ORFS) $(RESULTS)/3_1_place_gp_skip_io.odb

ci-early:
	$(MAKE) early PLACED_DB=$(RESULTS)/3_1_place_gp_skip_io.odb

ci-place:
	$(MAKE) global-place NUM_CORES=12
	$(MAKE) check-floorplan PLACED_DB=$(RESULTS)/3_3_place_gp.odb NUM_CORES=8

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
	$(ORFS_ANY) FLOW_VARIANT=$(CTS_VARIANT) USRX_CTS_REPAIR=0 do-4_1_cts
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

# Timing ECO on the routed database, in a flow variant of its own: repeaters
# on long SRAM clock branches, threshold-voltage swaps for hold at the fast
# corner and then for setup and hold at the slow one (a swap keeps the cell's
# footprint and pins, so it needs no routing), setup and hold repair at the
# slow corner, hold repair at the fast one, routing of the nets that the
# repairs changed, if any, then the flow's final report and GDS of that
# variant. The report leaves the supply drop to sign-off's ir check, which
# decides it (13 of its 18 minutes on this block).
ECO_RESULTS = $(BUILD_DIR)/results/asap7/usrx/eco
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 5
ECO_RUN = $(ORFS_ANY) FLOW_VARIANT=eco USRX_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	USRX_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl

.PHONY: eco eco-route-whole

eco:
	mkdir -p $(ECO_RESULTS)
	rm -f $(addprefix $(ECO_RESULTS)/,6_0_branch.odb 6_0_vt_fast.odb 6_0_vt_swaps.txt 6_0_vt_slow.odb 6_0_slow.odb \
		6_0_fast.odb 6_1_fill.odb)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_routed.odb
	cp $(RESULTS)/6_final.spef $(ECO_RESULTS)/6_0_routed.spef
	for name in 6_0_routed 6_1_fill 6_final; do cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/$$name.sdc || exit 1; done
	for phase in branch vt_fast vt_slow slow fast; do \
		corner=$$(case $$phase in *fast) echo fast;; *) echo slow;; esac); \
		$(ECO_RUN) CORNERS=$$corner USRX_ECO_PHASE=$$phase RUN_LOG_NAME_STEM=6_0_eco_$$phase run; \
		test -f $(ECO_RESULTS)/6_0_$$phase.odb || exit 1; \
	done
	$(MAKE) eco-route-whole
	$(ORFS_ANY) FLOW_VARIANT=eco PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= do-6_report do-gds

# A route that stops on pins without access (DRT-1231) runs again, up to
# ECO_ROUTE_TRIES times, with the nets of every such pin found so far routed
# anew.
ECO_LOGS = $(BUILD_DIR)/logs/asap7/usrx/eco
ECO_REWIRE = $(ECO_RESULTS)/6_0_rewire.txt
ECO_ROUTE_TRIES ?= 5

eco-route-whole:
	test -f $(ROUTE_ALLOCATOR)
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_REWIRE)
	touch $(ECO_REWIRE)
	for try in $$(seq $(ECO_ROUTE_TRIES)); do \
		LD_PRELOAD=$(ROUTE_ALLOCATOR) $(ECO_RUN) CORNERS=slow USRX_ECO_PHASE=route USRX_ECO_REWIRE_FILE=$(ECO_REWIRE) \
			RUN_LOG_NAME_STEM=6_0_eco_route_$$try run && break; \
		count=$$(wc -l < $(ECO_REWIRE)); \
		sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(ECO_LOGS)/6_0_eco_route_$$try.log \
			| cat $(ECO_REWIRE) - | sort -u > $(ECO_REWIRE).next; \
		mv $(ECO_REWIRE).next $(ECO_REWIRE); \
		test $$(wc -l < $(ECO_REWIRE)) -gt $$count || exit 1; \
	done
	test -f $(ECO_RESULTS)/6_1_fill.odb

# Trial of an ECO route with the unchanged nets held, not part of make eco:
# the ECO's repaired database with every unchanged net held as fixed special
# wiring, the changed nets routed alone, their wiring spliced back into the
# ECO's DEF, then a check of the spliced database around the new routes. The
# router does not hold new wires to corner spacing and the end-of-line rules
# against special wiring, so the nets that the check names (the new route and
# the net beside it) are routed again in the next pass, with everything else
# held, until the check finds nothing. A pass that leaves router violations
# releases the held nets that they name to the next pass. Then fill.
HELD_VARIANT ?= eco_held
HELD_RESULTS = $(BUILD_DIR)/results/asap7/usrx/$(HELD_VARIANT)
HELD_PASSES ?= 6
HELD_ITERATIONS ?= 6
HELD_ROUTE = $(ORFS_ANY) FLOW_VARIANT=$(HELD_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl

.PHONY: eco-route-held

eco-route-held:
	mkdir -p $(HELD_RESULTS)
	rm -f $(HELD_RESULTS)/6_0_fast.def $(HELD_RESULTS)/6_0_route_* $(HELD_RESULTS)/6_0_check_* \
		$(HELD_RESULTS)/6_0_patched.def $(HELD_RESULTS)/6_1_fill.odb
	test $(HELD_RESULTS) = $(ECO_RESULTS) || cp $(ECO_RESULTS)/6_1_fill.sdc $(HELD_RESULTS)/
	USRX_DB=$(ECO_RESULTS)/6_0_fast.odb USRX_DEF=$(HELD_RESULTS)/6_0_fast.def \
		openroad -no_init -no_splash -exit -threads 1 scripts/write_def.tcl
	results=$(HELD_RESULTS); input=$$results/6_0_fast.def; release=; routed=; count=0; fresh=0; check=0; pass=1; \
	while :; do \
		if test $$pass -gt $(HELD_PASSES); then echo "ECO route: not clean after $(HELD_PASSES) passes"; exit 1; fi; \
		$(HELD_ROUTE) USRX_ECO_PHASE=route USRX_ECO_PASS=$$pass USRX_ECO_INPUT=$$input USRX_ECO_RELEASE=$$release \
			USRX_ECO_ITERATIONS=$(HELD_ITERATIONS) RUN_LOG_NAME_STEM=6_0_eco_route_$$pass run; \
		test -f $$results/6_0_route_$$pass.def || exit 1; \
		routed="$$routed $$results/6_0_route_$$pass.def"; count=$$((count + 1)); \
		if test -f $$results/6_0_route_$$pass.clean; then \
			check=$$((check + 1)); \
			python3 flow/def_splice.py $$results/6_0_fast.def $$results/6_0_patched.def $$routed \
				--fresh $$fresh --names $$results/6_0_check_$$check.in || exit 1; \
			fresh=$$count; \
			$(HELD_ROUTE) USRX_ECO_PHASE=check USRX_ECO_CHECK=$$check RUN_LOG_NAME_STEM=6_0_eco_check_$$check run; \
			test -f $$results/6_0_check_$$check.out || exit 1; \
			test -s $$results/6_0_check_$$check.out || break; \
			input=$$results/6_0_patched.def; release=$$results/6_0_check_$$check.out; \
		else \
			input=$$results/6_0_route_$$pass.def; release=; \
		fi; \
		pass=$$((pass + 1)); \
	done
	$(HELD_ROUTE) USRX_ECO_PHASE=fill RUN_LOG_NAME_STEM=6_0_eco_fill run
	test -f $(HELD_RESULTS)/6_1_fill.odb

# Hand-off views of the final database: GDS, LEF, one timing model per corner,
# netlist, SPEF and a self-contained SDC per mode. The SDC is resolved on the
# database first. Each timing model is then written from the functional one,
# less its driving cells, in a session of its own (with both corners loaded,
# the fast model gets the slow corner's clock to output). The views are read
# back at the end.
VIEWS_VARIANT ?= base
VIEWS_RESULTS ?= $(BUILD_DIR)/results/asap7/usrx/$(VIEWS_VARIANT)
VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_CHECK_DIR ?= $(CURDIR)/build/check_views
VIEWS_SESSION = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 USRX_DB=$(VIEWS_RESULTS)/6_final.odb \
	USRX_SPEF=$(VIEWS_RESULTS)/6_final.spef openroad -no_init -no_splash -exit -threads 4

.PHONY: views check-views

views:
	mkdir -p $(VIEWS_DIR)/sdc
	rm -f $(VIEWS_DIR)/usrx.* $(VIEWS_DIR)/usrx_*.lib $(VIEWS_DIR)/sdc/*.sdc
	slow_libs="$(call orfs_value,SLOW_LIB_FILES)"; typ_libs="$(call orfs_value,TYP_LIB_FILES)"; \
	fast_libs="$(call orfs_value,FAST_LIB_FILES)"; \
	for mode in func shift; do \
		USRX_SLOW_LIBS="$$slow_libs" USRX_FAST_LIBS="$$fast_libs" USRX_MODE=$$mode \
		USRX_SDC_OUT=$(VIEWS_DIR)/sdc/usrx_$$mode.sdc $(VIEWS_SESSION) scripts/handoff_sdc.tcl || exit 1; \
	done; \
	for corner in slow typ fast; do \
		libs=$$(case $$corner in slow) echo "$$slow_libs";; typ) echo "$$typ_libs";; *) echo "$$fast_libs";; esac); \
		lef=$$(test $$corner = slow && echo $(VIEWS_DIR)/usrx.lef); \
		USRX_LIBS="$$libs" USRX_CORNER=$$corner USRX_SDC=$(VIEWS_DIR)/sdc/usrx_func.sdc \
		USRX_MODEL_OUT=$(VIEWS_DIR)/usrx_$$corner.lib USRX_LEF_OUT=$$lef $(VIEWS_SESSION) scripts/write_views.tcl || exit 1; \
	done
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/usrx.gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_DIR)/usrx.v
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS_DIR)/usrx.spef
	$(MAKE) check-views VIEWS_DIR=$(VIEWS_DIR)

# Read-back of the views: pins against each other and the pin plan, the
# abstract's obstructions and supplies, each SDC alone, and each timing model
# against the block's own STA at its corner
check-views:
	USRX_LEFS="$(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
	USRX_SLOW_LIBS="$(call orfs_value,SLOW_LIB_FILES)" USRX_TYP_LIBS="$(call orfs_value,TYP_LIB_FILES)" \
	USRX_FAST_LIBS="$(call orfs_value,FAST_LIB_FILES)" \
		python3 scripts/check_views.py $(VIEWS_DIR) --work $(VIEWS_CHECK_DIR)

# The flow's drop analysis against sign-off's ir check, pin by pin: once as
# the flow's final report runs it, once with sign-off's power, corner and
# M8/M9 resistance. Both compares read the last sign-off run's power and ir
# folders.
IR_DIR ?= $(CURDIR)/build/ir_compare
SIGNOFF_DIR ?= $(CURDIR)/build/signoff/usrx
IR_SESSION = openroad -no_init -no_splash -exit -threads 2 scripts/ir_compare.tcl
SRAM_MW = python3 -c 'import tomllib; power = tomllib.load(open("signoff/usrx.limits.toml", "rb"))["power"]; \
	print(" ".join(f"{name} {mw}" for name, mw in power["macro_mw"].items()))'

.PHONY: ir-compare

ir-compare:
	USRX_DB=$(FINAL_DB) USRX_SDC=$(ECO_RESULTS)/6_final.sdc USRX_SPEF=$(ECO_RESULTS)/6_final.spef \
	USRX_CORNERS="$(call orfs_value,CORNERS)" USRX_SLOW_LIBS="$(call orfs_value,SLOW_LIB_FILES)" \
	USRX_FAST_LIBS="$(call orfs_value,FAST_LIB_FILES)" \
	USRX_NET_VOLTAGES="$(call orfs_value,PWR_NETS_VOLTAGES) $(call orfs_value,GND_NETS_VOLTAGES)" \
	USRX_IR_DIR=$(IR_DIR)/flow $(IR_SESSION)
	USRX_DB=$(FINAL_DB) USRX_IR_POWER=$(SIGNOFF_DIR)/power/instances.tsv USRX_MACRO_MW="$$($(SRAM_MW))" \
	USRX_LAYER_OHMS="M8 0.401 M9 0.401" USRX_NET_VOLTAGES="VDD 0.7 VSS 0.0" \
	USRX_IR_DIR=$(IR_DIR)/signoff_like $(IR_SESSION)
	python3 scripts/ir_compare.py $(IR_DIR)/flow 0.63 $(SIGNOFF_DIR)/ir 0.7 --out $(IR_DIR)/flow_signoff
	python3 scripts/ir_compare.py $(IR_DIR)/signoff_like 0.7 $(SIGNOFF_DIR)/ir 0.7 --names rerun signoff \
		--out $(IR_DIR)/rerun_signoff

# Full build and sign-off
# Every stage from synthesis to GDS, the timing ECO on the routed database,
# the sign-off command on the ECO's database, then the project's own checks on
# it. Each check runs even when one before it failed, and the target fails if
# any did.
FINAL_DB = $(ECO_RESULTS)/6_final.odb

.PHONY: finish signoff

# Clock tree, then hold repair in one session per corner: with both corners
# loaded the divided clocks take the slow latency at the fast corner too
HOLD_MARGIN ?= 5
HOLD_RUN = $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/repair_hold.tcl USRX_HOLD_MARGIN=$(HOLD_MARGIN)

.PHONY: cts cts-hold global-route

cts:
	$(ORFS) $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc
	$(ORFS) do-4_1_cts
	$(MAKE) cts-hold

cts-hold:
	$(HOLD_RUN) CORNERS=slow USRX_REPAIR_INPUT=4_1_cts.odb USRX_REPAIR_OUTPUT=4_2_hold_slow.odb \
		RUN_LOG_NAME_STEM=4_2_hold_slow run
	$(HOLD_RUN) CORNERS=fast USRX_REPAIR_INPUT=4_2_hold_slow.odb USRX_REPAIR_OUTPUT=4_cts.odb \
		RUN_LOG_NAME_STEM=4_3_hold_fast run

# Global route with its own repair at the slow corner alone
global-route: cts
	$(ORFS) CORNERS=slow do-5_1_grt

# The supply drop analysis is left to the ECO's final report.
finish: global-route
	test -f $(ROUTE_ALLOCATOR)
	LD_PRELOAD=$(ROUTE_ALLOCATOR) $(ORFS) PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= finish

# The sign-off run and the project's own checks run side by side, the own
# checks at a lower priority: the sign-off run is the longer of the two.
SIGNOFF_CORES ?= 13

.PHONY: signoff-run own-checks nice-own-checks

signoff: finish
	$(MAKE) eco
	$(MAKE) -k -j 2 --output-sync=target signoff-run nice-own-checks

signoff-run:
	signoff run signoff/usrx.toml -D variant=eco -j $(SIGNOFF_CORES) --record

nice-own-checks:
	nice -n 10 $(MAKE) own-checks

own-checks:
	status=0; \
	$(MAKE) four-state-reset || status=1; \
	$(MAKE) divider-phase || status=1; \
	$(MAKE) scan-flush PLACED_DB=$(FINAL_DB) || status=1; \
	$(MAKE) check-floorplan PLACED_DB=$(FINAL_DB) || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef || status=1; \
	$(MAKE) views VIEWS_VARIANT=eco || status=1; \
	exit $$status

# Worst setup path at SS and worst hold path at FF, in each mode, from the
# timing reports of a sign-off run
WORST_PATHS ?= $(CURDIR)/build/worst_paths.txt
WORST_PATH_REPORTS = func/SS/setup shift/SS/setup func/FF/hold shift/FF/hold

.PHONY: worst-paths

worst-paths:
	mkdir -p $(dir $(WORST_PATHS))
	for report in $(WORST_PATH_REPORTS); do \
		python3 scripts/path_excerpt.py $(SIGNOFF_DIR)/timing/$$report.rpt && echo || exit 1; \
	done > $(WORST_PATHS).part
	mv $(WORST_PATHS).part $(WORST_PATHS)
