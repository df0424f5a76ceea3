# Functional ECO base_frame (release 1.2) on release 1.1's routed database
#
# Release 1.1 is built as before in build/flow. The patch is applied to a copy
# of the RTL, model, bench and cases, which is synthesized with release 1.1's
# synthesis script as the reference of equiv. The gate-level change is a stage
# on build/flow/5_3_eco.odb, and the final database and views of the ECO go to
# a folder of their own.

RELEASE_FLOW := build/flow
ECO_BUILD := build/eco/base_frame
ECO_SRC := $(ECO_BUILD)/src
ECO_FLOW := $(ECO_BUILD)/flow
ECO_VIEWS := $(ECO_BUILD)/views
ECO_PATCH := eco/base_frame/base_frame.patch
ECO_CONFIG := signoff/lra_tile_base_frame.toml
ECO_RECORDS := $(ECO_BUILD)/inputs
eco_record = $(ECO_RECORDS)/$(1).sha256

.PHONY: eco-src eco-synth eco-stage eco-final eco-views eco-bench eco-extra eco-mutants eco-coverage eco-signoff eco-checks

$(ECO_RECORDS)/%.sha256: FORCE
	+@mkdir -p $(@D)
	+@{ sha256sum $(inputs_$*) </dev/null && printf '%s\n' $(foreach name,$(settings_$*),'$(name)=$($(name))'); } >$@.new \
	  || { rm -f $@.new; exit 1; }
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Patched copy
# The copy holds the release's files with the patch applied, and its
# design.json names them from the project's root.
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py) $(shell find tests/cases -type f)) design.json
inputs_eco_src = $(ECO_COPIED) $(ECO_PATCH) scripts/eco_design.py

eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(call eco_record,eco_src)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s <$(ECO_PATCH)
	$(PYTHON) scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC)

# Reference netlist of the patched RTL, from release 1.1's synthesis script.
# The flow's own rules make it in a make of their own with the copy's RTL and
# build folder, and redo it when the copy's content changes.
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
ECO_SUBMAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS)

eco-synth: eco-src
	$(ECO_SUBMAKE) FLOW_RTL="$(ECO_RTL)" synth

# Gate-level change on release 1.1's routed, filled and repaired database
ECO_STAGE_TCL := eco/base_frame/eco_stage.tcl
ECO_PICTURE_TCL := eco/base_frame/eco_picture.tcl
ECO_CROSSING_PY := eco/base_frame/crossing_nets.py
inputs_eco_stage = $(ECO_STAGE_TCL) $(ECO_PICTURE_TCL) $(ECO_CROSSING_PY) $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/scan_procs.tcl \
  $(FLOW_SCRIPTS)/scan_hold.tcl $(FLOW_SCRIPTS)/report.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC) \
  $(RELEASE_FLOW)/5_3_eco.odb $(RELEASE_FLOW)/5_3_eco.spef $(RELEASE_FLOW)/4_scan_chains.txt
settings_eco_stage = $(FLOW_STAGE_SETTINGS)

eco-stage: $(ECO_FLOW)/5_4_base_frame.odb

$(ECO_FLOW)/5_4_base_frame.odb: $(RELEASE_FLOW)/5_3_eco.odb $(call eco_record,eco_stage)
	mkdir -p $(ECO_FLOW)/logs
	export FLOW_INPUT=$< FLOW_OUTPUT=$@ ECO_CHAINS_IN=$(RELEASE_FLOW)/4_scan_chains.txt \
	  ECO_CHAINS_OUT=$(ECO_FLOW)/4_scan_chains.txt; \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) $(ECO_STAGE_TCL) 2>&1 | tee $(ECO_FLOW)/logs/5_4_base_frame.log; \
	  test $${PIPESTATUS[0]} -eq 0
	export FLOW_INPUT=$@ ECO_IMAGE=$(ECO_FLOW)/5_4_base_frame_zoom.png QT_QPA_PLATFORM=offscreen; \
	  $(OPENROAD) -exit -no_init -threads 4 $(ECO_PICTURE_TCL) 2>&1 | tee $(ECO_FLOW)/logs/5_4_base_frame_zoom.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Final database, GDS and hand-off views of the ECO, by the release's rules
eco-final: eco-stage
	$(ECO_SUBMAKE) FLOW_FINAL_INPUT=$(ECO_FLOW)/5_4_base_frame.odb final

eco-views: eco-final
	$(ECO_SUBMAKE) FLOW_FINAL_INPUT=$(ECO_FLOW)/5_4_base_frame.odb views

# Sign-off of the ECO
eco-bench: eco-src
	$(CI_NICE) signoff run $(ECO_CONFIG) --only lock,design,bench -j $(BENCH_JOBS) --out $(ECO_BUILD)/signoff/bench

eco-extra: eco-src
	$(CI_NICE) bash tests/extra/run.sh --design $(ECO_SRC)/design.json --cases-root $(ECO_SRC) --work $(ECO_BUILD)/extra \
	  --jobs $(UNIT_JOBS)

eco-mutants: eco-src
	$(CI_NICE) signoff run $(ECO_CONFIG) --only mutants -j $(MUTANTS_JOBS) --out $(ECO_BUILD)/signoff/mutants

eco-coverage: eco-src
	$(CI_NICE) signoff run $(ECO_CONFIG) --only coverage -j $(COVERAGE_JOBS) --out $(ECO_BUILD)/signoff/coverage

# Project checks on the ECO's final database, chain record, views and RTL
ECO_CHECKS = CHECK_FLOW=$(ECO_FLOW) CHECK_BUILD=$(ECO_BUILD)/checks CHECK_VIEWS_DIR=$(ECO_VIEWS) \
  CHECK_PLACED=$(RELEASE_FLOW)/3_place.odb CHECK_SYNTH=$(RELEASE_FLOW)/1_synth.v CHECK_DESIGN_JSON=$(ECO_SRC)/design.json

eco-checks:
	$(MAKE) --no-print-directory checks check-selftest $(ECO_CHECKS)

# Whole sign-off of the ECO configuration, then its own checks
eco-signoff: eco-synth eco-views
	status=0; \
	flock $(SIGNOFF_LOCK) signoff run $(ECO_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(ECO_BUILD)/signoff/lra_tile_base_frame || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status
