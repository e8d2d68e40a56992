# ============================================================================
# Makefile
# Build targets of the prase_ltm block
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    ?= /tmp

# ============================================================================
# Physical design flow
# ============================================================================

export FLOW_DIR  ?= build/flow
export THREADS   ?= 8
export HTAPS     ?=
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

OPENROAD    := openroad -no_init -no_splash -threads $(THREADS) -exit
TIMED        = /usr/bin/time -a -f "$(1) %e s %M kB" -o $(FLOW_DIR)/$(2)/runtime.txt
FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/checks.tcl flow/stamp.sh \
               constraints/prase_ltm_common.sdc constraints/prase_ltm_func.sdc
db           = $(FLOW_DIR)/$(1)/prase_ltm.odb

# ----------------------------------------------------------------------------
# Stages and their inputs
# ----------------------------------------------------------------------------

STAGES := synth scan floorplan pdn global_place stitch place cts route final

synth_inputs        := flow/synth.tcl flow/synth_db.tcl design.json $(RTL_FILES)
synth_settings      := HTAPS=$(HTAPS)
scan_inputs         := flow/scan.tcl $(call db,synth)
floorplan_inputs    := flow/floorplan.tcl $(call db,scan)
pdn_inputs          := flow/pdn.tcl $(call db,floorplan)
global_place_inputs := flow/global_place.tcl $(call db,pdn)
stitch_inputs       := flow/stitch.tcl $(call db,global_place)
place_inputs        := flow/place.tcl flow/modes.tcl constraints/prase_ltm_shift.sdc $(call db,stitch)
cts_inputs          := flow/cts.tcl $(call db,place)
route_inputs        := flow/route.tcl $(call db,cts)
final_inputs        := flow/eco.tcl flow/gds.py $(call db,route)

# A stage runs again only when the content of one of its inputs changes: the
# stamp file is rewritten on a new hash alone, never on a new date.
define stage_rules
$(FLOW_DIR)/$(1)/inputs.sha256: FORCE $($(1)_inputs)
	@flow/stamp.sh $$@ $(FLOW_COMMON) $($(1)_inputs) $($(1)_settings)
$(1): $(call db,$(1))
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

.PHONY: flow $(STAGES) eco
flow: place
eco: final

# ----------------------------------------------------------------------------
# Stage recipes
# ----------------------------------------------------------------------------

$(call db,synth): $(FLOW_DIR)/synth/inputs.sha256
	rm -f $(FLOW_DIR)/synth/runtime.txt
	$(call TIMED,yosys,synth) yosys -q -l $(FLOW_DIR)/synth/synth.log -c flow/synth.tcl
	$(call TIMED,synth_db,synth) $(OPENROAD) flow/synth_db.tcl 2>&1 | tee $(FLOW_DIR)/synth/synth_db.log

$(call db,place): $(FLOW_DIR)/place/inputs.sha256
	rm -f $(FLOW_DIR)/place/runtime.txt
	$(call TIMED,place,place) $(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/place/place.log
	for mode in func shift; do \
	    STAGE=place MODE=$$mode $(OPENROAD) flow/modes.tcl 2>&1 | tee $(FLOW_DIR)/place/modes_$$mode.log; \
	done

$(call db,final): $(FLOW_DIR)/final/inputs.sha256
	rm -f $(FLOW_DIR)/final/runtime.txt $(FLOW_DIR)/final/prase_ltm.gds
	$(call TIMED,final,final) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/final/eco.log
	$(call TIMED,gds,final) klayout -zz -r flow/gds.py -rd def_file=$(FLOW_DIR)/final/prase_ltm.def \
	    -rd gds_file=$(FLOW_DIR)/final/prase_ltm.gds 2>&1 | tee $(FLOW_DIR)/final/gds.log

$(FLOW_DIR)/%/prase_ltm.odb: $(FLOW_DIR)/%/inputs.sha256
	rm -f $(FLOW_DIR)/$*/runtime.txt
	$(call TIMED,$*,$*) $(OPENROAD) flow/$*.tcl 2>&1 | tee $(FLOW_DIR)/$*/$*.log

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

.PHONY: flow-check early image image-route

# Floorplan and scan targets held against the placed database
flow-check: $(call db,place)
	for stage in floorplan place; do \
	    CHECK_STAGE=$$stage CHECK_DB=$(FLOW_DIR)/$$stage/prase_ltm.odb CHECK_SETTINGS=flow/settings.tcl \
	        $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/$$stage/check_floorplan.log; \
	done

early: $(call db,place)
	signoff run signoff/prase_ltm.toml --early $(call db,place) --out build/signoff_early

image: $(call db,place)
	klayout -zz -r flow/image.py -rd def_file=$(FLOW_DIR)/place/prase_ltm.def \
	    -rd png=$(FLOW_DIR)/place/prase_ltm.png

image-route: $(call db,route)
	klayout -zz -r flow/image.py -rd def_file=$(FLOW_DIR)/route/prase_ltm.def -rd routed=1 \
	    -rd png=$(FLOW_DIR)/route/prase_ltm.png

# ----------------------------------------------------------------------------
# Own sign-off scripts
# ----------------------------------------------------------------------------

.PHONY: clock-report stage-slack cell-mix

REPORT_DIR := $(FLOW_DIR)/reports

clock-report: $(call db,final)
	mkdir -p $(REPORT_DIR)
	status=0; \
	for mode in func shift; do \
	    for corner in ss tt ff; do \
	        REPORT_DB=$< REPORT_DIR=$(REPORT_DIR) CORNER=$$corner MODE=$$mode $(OPENROAD) scripts/clock_report.tcl \
	            2>&1 | tee $(REPORT_DIR)/clock_$${mode}_$$corner.log || status=1; \
	    done; \
	done; \
	scripts/clock_layers.py $(FLOW_DIR)/final/prase_ltm.def $(REPORT_DIR)/clock_layers.txt || status=1; \
	exit $$status

stage-slack: $(call db,final)
	mkdir -p $(REPORT_DIR)
	REPORT_DB=$< REPORT_FILE=$(REPORT_DIR)/stage_slack.txt $(OPENROAD) scripts/stage_slack.tcl \
	    2>&1 | tee $(REPORT_DIR)/stage_slack.log

cell-mix: $(call db,place) $(call db,final)
	mkdir -p $(REPORT_DIR)
	status=0; \
	for stage in place final; do \
	    REPORT_DB=$(FLOW_DIR)/$$stage/prase_ltm.odb REPORT_FILE=$(REPORT_DIR)/cell_mix_$$stage.txt \
	        $(OPENROAD) scripts/cell_mix.tcl 2>&1 | tee $(REPORT_DIR)/cell_mix_$$stage.log || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

.PHONY: views

VIEW_DIR    := $(FLOW_DIR)/views
VIEW_FILES  := prase_ltm.lef prase_ltm_func.sdc prase_ltm_shift.sdc \
               prase_ltm_ss.lib prase_ltm_tt.lib prase_ltm_ff.lib \
               prase_ltm.v prase_ltm.spef prase_ltm.gds

# The first run writes the abstract and the constraints, and each Liberty
# run reads the functional SDC back from it.
views: $(call db,final)
	mkdir -p $(VIEW_DIR)
	rm -f $(addprefix $(VIEW_DIR)/,$(VIEW_FILES)) $(VIEW_DIR)/runtime.txt
	$(call TIMED,abstract,views) $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEW_DIR)/views.log
	for corner in ss tt ff; do \
	    CORNER=$$corner $(call TIMED,liberty_$$corner,views) $(OPENROAD) flow/views.tcl \
	        2>&1 | tee $(VIEW_DIR)/views_$$corner.log; \
	done
	cp $(FLOW_DIR)/final/prase_ltm.v $(FLOW_DIR)/final/prase_ltm.spef $(FLOW_DIR)/final/prase_ltm.gds $(VIEW_DIR)/
	status=0; \
	for file in $(VIEW_FILES); do \
	    if [[ ! -s $(VIEW_DIR)/$$file ]]; then \
	        echo "views: $(VIEW_DIR)/$$file is missing or empty"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Integration tables
# ----------------------------------------------------------------------------

.PHONY: integration-tables

SIGNOFF_DIR ?= build/signoff/full
TABLES_ENV   = TABLES_DB=$(call db,final) TABLES_VIEWS=$(VIEW_DIR)

# Each corner is timed in a run of its own, as for the Liberty models, and a
# last run writes the tables. Power and drop come from the sign-off run, which
# must have read the same database.
integration-tables: views
	for corner in ss tt ff; do \
	    CORNER=$$corner $(TABLES_ENV) $(OPENROAD) scripts/integration_tables.tcl \
	        2>&1 | tee $(VIEW_DIR)/integration_$$corner.log; \
	done
	$(TABLES_ENV) TABLES_SIGNOFF=$(SIGNOFF_DIR) TABLES_OUT=doc/integration_tables.rst \
	    $(OPENROAD) scripts/integration_tables.tcl 2>&1 | tee $(VIEW_DIR)/integration_tables.log

# ============================================================================
# Verification
# ============================================================================

include model/cases.mk
include tb/verify.mk

# ============================================================================
# Continuous integration
# ============================================================================

# Function checks first, then the flow through placement with its own checks
.PHONY: ci
ci:
	$(MAKE) check-model
	$(MAKE) unit
	$(MAKE) xcheck
	$(MAKE) function
	$(MAKE) place
	$(MAKE) flow-check
	$(MAKE) scan-flush SCAN_FLUSH_DB=$(call db,place)
	$(MAKE) early

# ============================================================================
# Scan flush
# ============================================================================

.PHONY: scan-flush

SCAN_FLUSH_DB ?= $(call db,final)

# The database is no prerequisite, so this target never starts a flow stage.
# The flush fails when the database is missing.
scan-flush:
	scripts/scan_flush.sh $(SCAN_FLUSH_DB)

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: signoff signoff-run

# The layout paths in the configuration follow FLOW_DIR through its variable.
signoff-run: $(call db,final)
	signoff run signoff/prase_ltm.toml -D flow=$(FLOW_DIR) -j $(THREADS) --out build/signoff/full

# From a clean checkout every stage is built to GDS first. Every check then
# runs, even after another has failed, and the target fails if any did.
signoff: $(call db,final)
	status=0; \
	for target in signoff-run views flow-check clock-report stage-slack cell-mix scan-flush xcheck; do \
	    $(MAKE) $$target || status=1; \
	done; \
	exit $$status

# ============================================================================
# Mutant proofs
# ============================================================================

.PHONY: formal

# Bounded equivalence of the surviving mutants. A full run takes about half
# an hour and 6 GB, so it stays out of CI.
formal:
	tests/formal/run.sh build/formal
