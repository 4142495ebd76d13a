# Chipinge-SSCA build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK_HOME ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
RESULTS = $(WORK_HOME)/results/asap7/ssca/$(FLOW_VARIANT)

export TMPDIR = /tmp

.PHONY: synth floorplan place cts route final signoff cases check-place test early

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

signoff: final
	signoff run signoff/ssca.toml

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
