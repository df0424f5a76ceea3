# Functional ECO reset_fill (release 1.3) on release 1.2's routed database
#
# Release 1.1 and the ECO base_frame are built as before in build/flow and
# build/eco/base_frame. The copy holds release 1.1's files with both patches
# applied in turn, and is synthesized with release 1.1's synthesis script as
# the reference of equiv. The gate-level change is a stage on base_frame's
# 5_4_base_frame.odb, and the final database and views go to a folder of
# their own.

RESET_FILL_BUILD := build/eco/reset_fill
RESET_FILL_SRC := $(RESET_FILL_BUILD)/src
RESET_FILL_FLOW := $(RESET_FILL_BUILD)/flow
RESET_FILL_VIEWS := $(RESET_FILL_BUILD)/views
RESET_FILL_PATCH := eco/reset_fill/reset_fill.patch
RESET_FILL_CONFIG := signoff/lra_tile_reset_fill.toml
RESET_FILL_RECORDS := $(RESET_FILL_BUILD)/inputs
reset_fill_record = $(RESET_FILL_RECORDS)/$(1).sha256

.PHONY: reset-fill-src reset-fill-synth reset-fill-stage reset-fill-final reset-fill-views reset-fill-bench reset-fill-extra \
  reset-fill-mutants reset-fill-coverage reset-fill-signoff reset-fill-checks

$(RESET_FILL_RECORDS)/%.sha256: FORCE
	+@mkdir -p $(@D)
	+@{ sha256sum $(inputs_$*) </dev/null && printf '%s\n' $(foreach name,$(settings_$*),'$(name)=$($(name))'); } >$@.new \
	  || { rm -f $@.new; exit 1; }
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Patched copy
inputs_reset_fill_src = $(ECO_COPIED) $(ECO_PATCH) $(RESET_FILL_PATCH) scripts/eco_design.py

reset-fill-src: $(RESET_FILL_SRC)/design.json

$(RESET_FILL_SRC)/design.json: $(call reset_fill_record,reset_fill_src)
	rm -rf $(RESET_FILL_SRC)
	mkdir -p $(RESET_FILL_SRC)
	cp -r --parents $(ECO_COPIED) $(RESET_FILL_SRC)/
	patch -d $(RESET_FILL_SRC) -p1 --no-backup-if-mismatch -s <$(ECO_PATCH)
	patch -d $(RESET_FILL_SRC) -p1 --no-backup-if-mismatch -s <$(RESET_FILL_PATCH)
	$(PYTHON) scripts/eco_design.py $(RESET_FILL_SRC)/design.json $(RESET_FILL_SRC)

# Reference netlist of the patched RTL, from release 1.1's synthesis script
RESET_FILL_RTL = $(sort $(wildcard $(RESET_FILL_SRC)/rtl/*.sv))
RESET_FILL_SUBMAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(RESET_FILL_FLOW) VIEWS_DIR=$(RESET_FILL_VIEWS)

reset-fill-synth: reset-fill-src
	$(RESET_FILL_SUBMAKE) FLOW_RTL="$(RESET_FILL_RTL)" synth

# Gate-level change on release 1.2's routed database
# The ECO adds no register, so base_frame's chain record stands and is copied.
# The stage writes its database before extraction and its report after, so a
# failed run removes the database, which would otherwise pass for a finished
# one. ECO_FROM=route or report in the environment restarts the stage from
# the database of the step before (eco_stage.tcl).
RESET_FILL_START := $(ECO_FLOW)/5_4_base_frame.odb
RESET_FILL_STAGE_TCL := eco/reset_fill/eco_stage.tcl
RESET_FILL_PICTURE_TCL := eco/reset_fill/eco_picture.tcl
inputs_reset_fill_stage = $(RESET_FILL_STAGE_TCL) eco/reset_fill/eco_procs.tcl $(RESET_FILL_PICTURE_TCL) \
  $(ECO_CROSSING_PY) $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/report.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC) \
  $(RESET_FILL_START) $(ECO_FLOW)/5_4_base_frame.spef $(ECO_FLOW)/4_scan_chains.txt
settings_reset_fill_stage = $(FLOW_STAGE_SETTINGS)

reset-fill-stage: $(RESET_FILL_FLOW)/5_5_reset_fill.odb

$(RESET_FILL_FLOW)/5_5_reset_fill.odb: $(RESET_FILL_START) $(call reset_fill_record,reset_fill_stage)
	mkdir -p $(RESET_FILL_FLOW)/logs
	cp $(ECO_FLOW)/4_scan_chains.txt $(RESET_FILL_FLOW)/4_scan_chains.txt
	export FLOW_INPUT=$< FLOW_OUTPUT=$@; \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) $(RESET_FILL_STAGE_TCL) 2>&1 | tee $(RESET_FILL_FLOW)/logs/5_5_reset_fill.log; \
	  test $${PIPESTATUS[0]} -eq 0 || { rm -f $@; exit 1; }
	export FLOW_INPUT=$@ ECO_IMAGE=$(RESET_FILL_FLOW)/5_5_reset_fill_zoom.png QT_QPA_PLATFORM=offscreen; \
	  $(OPENROAD) -exit -no_init -threads 4 $(RESET_FILL_PICTURE_TCL) 2>&1 | tee $(RESET_FILL_FLOW)/logs/5_5_reset_fill_zoom.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Final database, GDS and hand-off views of the ECO, by the release's rules
reset-fill-final: reset-fill-stage
	$(RESET_FILL_SUBMAKE) FLOW_FINAL_INPUT=$(RESET_FILL_FLOW)/5_5_reset_fill.odb final

reset-fill-views: reset-fill-final
	$(RESET_FILL_SUBMAKE) FLOW_FINAL_INPUT=$(RESET_FILL_FLOW)/5_5_reset_fill.odb views

# Sign-off of the ECO
reset-fill-bench: reset-fill-src
	$(CI_NICE) signoff run $(RESET_FILL_CONFIG) --only lock,design,bench -j $(BENCH_JOBS) --out $(RESET_FILL_BUILD)/signoff/bench

reset-fill-extra: reset-fill-src
	$(CI_NICE) bash tests/extra/run.sh --design $(RESET_FILL_SRC)/design.json --cases-root $(RESET_FILL_SRC) \
	  --work $(RESET_FILL_BUILD)/extra --jobs $(UNIT_JOBS)

reset-fill-mutants: reset-fill-src
	$(CI_NICE) signoff run $(RESET_FILL_CONFIG) --only mutants -j $(MUTANTS_JOBS) --out $(RESET_FILL_BUILD)/signoff/mutants

reset-fill-coverage: reset-fill-src
	$(CI_NICE) signoff run $(RESET_FILL_CONFIG) --only coverage -j $(COVERAGE_JOBS) --out $(RESET_FILL_BUILD)/signoff/coverage

# Project checks on the ECO's final database, chain record, views and RTL
RESET_FILL_CHECKS = CHECK_FLOW=$(RESET_FILL_FLOW) CHECK_BUILD=$(RESET_FILL_BUILD)/checks CHECK_VIEWS_DIR=$(RESET_FILL_VIEWS) \
  CHECK_PLACED=$(RELEASE_FLOW)/3_place.odb CHECK_SYNTH=$(RELEASE_FLOW)/1_synth.v CHECK_DESIGN_JSON=$(RESET_FILL_SRC)/design.json

reset-fill-checks:
	$(MAKE) --no-print-directory checks check-selftest $(RESET_FILL_CHECKS)

# Whole sign-off of the ECO configuration, then its own checks
reset-fill-signoff: reset-fill-synth reset-fill-views
	status=0; \
	flock $(SIGNOFF_LOCK) signoff run $(RESET_FILL_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(RESET_FILL_BUILD)/signoff/lra_tile_reset_fill || status=1; \
	$(MAKE) --no-print-directory reset-fill-checks || status=1; \
	exit $$status
