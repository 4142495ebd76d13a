# Chipinge-SSCA build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK_HOME ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
RESULTS = $(WORK_HOME)/results/asap7/ssca/$(FLOW_VARIANT)

export TMPDIR = /tmp

.PHONY: synth floorplan place cts route eco eco-trial final signoff own-checks handoff cases check-place test early

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

# Detailed routing runs on jemalloc (flow/config.mk). It peaked at 40.9 GB on 8 threads in run r14, so the
# route step stops at once without the library, or on a machine with less memory and swap than that and a margin.
export JEMALLOC_LIB ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_MEMORY_GB = 45

route:
	@test -r $(JEMALLOC_LIB) || { echo "route: $(JEMALLOC_LIB) is missing (Debian's libjemalloc2)"; exit 1; }
	@awk -v need=$(ROUTE_MEMORY_GB) '/^(MemTotal|SwapTotal):/ { kb += $$2 } \
		END { if (kb < need * 1048576) { printf "route: detailed routing needs %d GB of memory and swap, this machine has %.0f GB\n", need, kb / 1048576; exit 1 } }' /proc/meminfo
	$(ORFS) route

# ECO on the routed database (flow/eco.tcl): threshold-voltage swaps against extracted parasitics, which need no
# new wires, and, with ECO_REROUTE=1, sizing and hold cells, whose nets are routed again in a process of its
# own (flow/eco.sh). Its result replaces the routed database that the final stage reads.
eco: route
	if [ ! -e $(RESULTS)/5_4_eco.odb ] || [ $(RESULTS)/5_3_fillcell.odb -nt $(RESULTS)/5_4_eco.odb ]; then \
		flow/eco.sh $(RESULTS) $(ORFS) || exit 1; \
		cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb; \
	fi

# The ECO's second stage run on a copy of the routed database (variant eco_trial), with ECO_REROUTE=1 and a
# setup margin wider than the routed block has, so that the stage has cells to size and add and nets to route.
# Its report is build/flow/reports/asap7/ssca/eco_trial/5_4_eco.rpt.
ECO_TRIAL_MARGIN ?= 40
ECO_TRIAL = $(WORK_HOME)/results/asap7/ssca/eco_trial

eco-trial: route
	rm -rf $(ECO_TRIAL) $(WORK_HOME)/reports/asap7/ssca/eco_trial $(WORK_HOME)/logs/asap7/ssca/eco_trial \
		$(WORK_HOME)/objects/asap7/ssca/eco_trial
	mkdir -p $(ECO_TRIAL)
	cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.sdc $(ECO_TRIAL)/
	flow/eco.sh $(ECO_TRIAL) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
		DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=eco_trial NUM_CORES=$(NUM_CORES) \
		ECO_REROUTE=1 ECO_SETUP_MARGIN=$(ECO_TRIAL_MARGIN)

final: eco
	$(ORFS) finish

OWN = build/own/$(FLOW_VARIANT)

# Sign-off, and beside it our own checks of what signoff does not measure (they read the same final database and
# write only under $(OWN); their output is printed after sign-off's). Every step runs, and the target fails if any
# failed.
signoff: final
	mkdir -p $(OWN)
	status=0; \
	$(MAKE) --no-print-directory own-checks > $(OWN)/own-checks.log 2>&1 & own=$$!; \
	signoff run signoff/ssca.toml -D variant=$(FLOW_VARIANT) || status=1; \
	wait $$own || { status=1; echo "own-checks: FAILED (log follows)"; }; \
	cat $(OWN)/own-checks.log; \
	exit $$status
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

own-checks:
	mkdir -p $(OWN)
	rm -f $(OWN)/lane_capture_*.rpt
	status=0; \
	for corner in slow fast; do \
		export CHECK_ODB=$(RESULTS)/6_final.odb CHECK_SPEF=$(RESULTS)/6_final.spef CHECK_CORNER=$$corner; \
		CHECK_REPORT=$(OWN)/clock_tree_$$corner.rpt $(OPENROAD) scripts/own/clock_tree.tcl || status=1; \
		for mode in func shift; do \
			CHECK_MODE=$$mode CHECK_REPORT=$(OWN)/lane_capture_$${corner}_$$mode.rpt \
				$(OPENROAD) scripts/own/lane_capture.tcl || status=1; \
		done; \
	done; \
	python3 scripts/own/lane_table.py --reports $(OWN) --odb $(RESULTS)/6_final.odb \
		--output $(OWN)/lane_table.rpt || status=1; \
	openroad -python -no_init -no_splash -exit scripts/check_floorplan.py --config flow/config.mk \
		--floorplan $(RESULTS)/2_1_floorplan.odb --placed $(RESULTS)/3_place.odb --final $(RESULTS)/6_final.odb \
		> $(OWN)/floorplan.rpt || status=1; \
	openroad -python -no_init -no_splash -exit scripts/own/cell_usage.py --odb $(RESULTS)/6_final.odb \
		--max-utilization 0.70 --report $(OWN)/cell_usage.rpt || status=1; \
	python3 tests/scan_shift/scan_shift.py --netlist $(RESULTS)/6_final.v --chains $(RESULTS)/scan_chains.txt \
		--work $(OWN)/scan_shift || status=1; \
	python3 tests/reset_sim/run_reset_sim.py $(RESULTS)/6_final.v --work $(OWN)/reset_sim || status=1; \
	exit $$status

# Hand-off views of one run's final database in build/handoff (flow/handoff), named after RUN. HANDOFF_JOBS=1
# runs one OpenROAD session at a time.
RUN ?= $(FLOW_VARIANT)

handoff:
	FLOW_HOME=$(FLOW_HOME) flow/handoff/handoff.sh $(RESULTS) build/handoff $(RUN)

cases:
	python3 model/make_cases.py --out tests/cases

test:
	signoff run signoff/ssca.toml --only lock,design,bench,mutants,coverage

early: place
	signoff run signoff/ssca.toml --early $(RESULTS)/3_place.odb

check-place: place
	for mode in flow func shift; do \
		CHECK_MODE=$$mode $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_$$mode || exit 1; \
	done
	openroad -python -no_init -no_splash -exit scripts/check_floorplan.py --config flow/config.mk \
		--floorplan $(RESULTS)/2_1_floorplan.odb --placed $(RESULTS)/3_place.odb
