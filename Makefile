# lra_tile: reference model, bench, protocol models, flow and sign-off
SHELL := /bin/bash
NUM_CORES ?= 8
PYTHON ?= python3
UNIT_JOBS ?= 4
BENCH_JOBS ?= $(NUM_CORES)
MUTANTS_JOBS ?= $(NUM_CORES)
COVERAGE_JOBS ?= $(NUM_CORES)
CI_NICE ?=
SIGNOFF_CONFIG := signoff/lra_tile.toml

.PHONY: all picture unit-picture ci ci-targets test-model test-unit test-extra cases model bench mutants coverage early check-floorplan signoff ir-sources \
  power-groups hop-gap signoff-gap release-signoff

all: place

include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
include eco/base_frame/base_frame.mk
include eco/reset_fill/reset_fill.mk
include scripts/round_trip.mk

# Reference model and bench cases
test-model:
	$(CI_NICE) $(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# Unit benches of the arithmetic units and the rank-vector file
test-unit:
	BUILD_DIR=$(abspath build/unit) JOBS=$(UNIT_JOBS) $(CI_NICE) bash tests/unit/run.sh

# The runs that only the second build of the bench holds, built and run on their own
test-extra:
	$(CI_NICE) bash tests/extra/run.sh --work build/extra --jobs $(UNIT_JOBS)

# Protocol models, outside CI
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	bash murphi/run.sh

# Sign-off groups used while the design is open
bench:
	$(CI_NICE) signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(BENCH_JOBS) --out build/signoff/bench

mutants:
	$(CI_NICE) signoff run $(SIGNOFF_CONFIG) --only mutants -j $(MUTANTS_JOBS) --out build/signoff/mutants

coverage:
	$(CI_NICE) signoff run $(SIGNOFF_CONFIG) --only coverage -j $(COVERAGE_JOBS) --out build/signoff/coverage

early: $(FLOW_PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED) --out build/signoff/early

check-floorplan: $(FLOW_PLACED)
	$(FLOW_CHECK_FLOORPLAN)

# Picture of the placed block, copied by hand into doc/ for the README
picture: $(FLOW_PLACED)
	FLOW_INPUT=$(FLOW_PLACED) FLOW_IMAGE=$(FLOW_BUILD)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/scripts/picture.tcl

# Picture of the final database coloured by unit, clock tree and hold buffers
unit-picture: $(FLOW_BUILD)/6_final.odb
	FLOW_INPUT=$< FLOW_IMAGE=$(FLOW_BUILD)/6_final_units.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/scripts/unit_picture.tcl

# CI
# The flow chain and the function checks run side by side. Synthesis is on
# one core for most of its three minutes and sets the pace, so the function
# checks take the other cores at a lower priority and are done long before
# placement ends. FLOW_THREADS stays at 8 because the stage records hold it.
# All targets stay in one make, so that a failing check stops the flow at the
# next stage. Mutants run on 3 cores: at 8, beside a detailed route, one
# mutant's bench failed to start with "Text file busy" (runs/ci_time.rst),
# and at 3 they still end long before placement.
# CI places without the timing-driven steps (FLOW_PLACE_TIMING=0, flow/flow.mk):
# early and check-floorplan judge constraints, taps, the floorplan and the scan
# chains, not slack, and those steps took 20 of CI's 27 minutes
# (runs/ci_time.rst). make place, make signoff and the product keep them.
# eco-bench and reset-fill-bench apply the patches of the ECOs base_frame and
# reset_fill to copies and run each configuration's lock, design and bench
# checks on its copy.
CI_JOBS ?= 7
CI_SETTINGS = CI_NICE="nice -n 5" UNIT_JOBS=2 BENCH_JOBS=2 MUTANTS_JOBS=3 COVERAGE_JOBS=3 \
  FLOW_PLACE_TIMING=0

ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-targets $(CI_SETTINGS)

ci-targets: early check-floorplan test-model test-unit test-extra bench mutants coverage eco-bench eco-extra \
  reset-fill-bench reset-fill-extra

# Feed points of the ir check where the top's M8 straps cross the M7 supply
# pins, printed for the [power] table of signoff/lra_tile.toml
ir-sources: $(FLOW_BUILD)/6_final.odb
	openroad -python -no_splash -exit -no_init scripts/ir_sources.py $<

# Power by group, unit and threshold voltage, and the hold buffers by the
# paths they serve, from the final database and the sign-off's power table
power-groups: $(FLOW_BUILD)/6_final.odb
	POWER_DB=$(FLOW_BUILD)/6_final.odb POWER_TABLE=build/signoff/lra_tile/power/instances.tsv \
	  POWER_REPORT=build/signoff/lra_tile/report.json POWER_OUTPUT=$(FLOW_BUILD)/power_groups.txt \
	  openroad -exit -no_init -threads 4 scripts/power_groups.tcl

# Hold slack of every scan hop, as the clock-tree and global-route stages
# estimate it and as the sign-off's extraction gives it
HOP_GAP_CHAINS ?= $(FLOW_BUILD)/4_scan_chains.txt

hop-gap: $(FLOW_BUILD)/6_final.odb
	HOP_GAP_CTS=$(FLOW_BUILD)/4_cts.odb HOP_GAP_GRT=$(FLOW_BUILD)/5_1_grt.odb HOP_GAP_FINAL=$(FLOW_BUILD)/6_final.odb \
	  HOP_GAP_SPEF_FAST=build/signoff/lra_tile/parasitics/FF.spef \
	  HOP_GAP_SPEF_SLOW=build/signoff/lra_tile/parasitics/SS.spef \
	  HOP_GAP_CHAINS=$(HOP_GAP_CHAINS) HOP_GAP_OUTPUT=$(FLOW_BUILD)/hop_gap FLOW_THREADS=4 \
	  openroad -exit -no_init -threads 4 $(FLOW_SCRIPTS)/hop_gap.tcl

# Setup and hold slack of the ECO stage's timing against the sign-off's, by
# endpoint. GAP_SDC_FIRST=1 reads the SDC before the parasitics, as the flow
# did before release 1.1.
GAP_SDC_FIRST ?= 0

signoff-gap: $(FLOW_BUILD)/5_3_eco.odb
	GAP_DB=$(FLOW_BUILD)/5_3_eco.odb GAP_SPEF=$(FLOW_BUILD)/5_3_eco.spef \
	  GAP_TIMING=build/signoff/lra_tile/timing/func GAP_SDC_FIRST=$(GAP_SDC_FIRST) \
	  GAP_OUTPUT=$(FLOW_BUILD)/signoff_gap.tsv FLOW_THREADS=4 \
	  openroad -exit -no_init -threads 4 scripts/signoff_gap.tcl

# The whole sign-off of release 1.1 and then of the ECOs base_frame and
# reset_fill, each followed by the project's own checks, which run even when
# the sign-off fails; the target fails if any does. They run in turn: an ECO
# stage's detailed route takes 30 GB, and beside the release's sign-off it was
# killed for want of memory (runs/release_v12.rst).
SIGNOFF_ARGS ?=
SIGNOFF_LOCK := build/signoff.lock

signoff:
	status=0; \
	$(MAKE) --no-print-directory release-signoff || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory reset-fill-signoff || status=1; \
	exit $$status

release-signoff: final views
	status=0; \
	flock $(SIGNOFF_LOCK) signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/lra_tile || status=1; \
	make --no-print-directory checks check-selftest || status=1; \
	exit $$status
