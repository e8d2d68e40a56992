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

# Every stage repeats exactly at a fixed thread count, and the released
# databases were built at ten threads, so that is the default.
export FLOW_DIR  ?= build/flow
export THREADS   ?= 10
export HTAPS     ?=
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Address randomisation is off, so that no step's result depends on where
# the allocator puts its objects.
OPENROAD    := setarch -R openroad -no_init -no_splash -threads $(THREADS) -exit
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

.PHONY: flow $(STAGES)
flow: place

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

# ============================================================================
# Release 1.0 base and the functional ECO of release 1.1
# ============================================================================

# The base is the routed 1.0 block, rebuilt by the same flow at the release's
# thread count from a copy of the sources with the RTL change taken back out.
# The copy is built as the release was, by a make of its own with the default
# folders, since a nested make with other folders and file lists on its command
# line gave another result in the clock tree stage's mirroring. The ECO copies
# the changed cones into the base and reads only its final database.
RELEASE_THREADS := 10
BASE_SRC        := build/base/src
BASE_DIR        := $(BASE_SRC)/build/flow
BASE_PATCH      := flow/base/rtl_1.1.patch
BASE_RECORD     := flow/base/release_1.0.sha256
BASE_SOURCES    := Makefile design.json flow constraints rtl model/cases.mk tb/verify.mk
ECO_DIR         := build/eco
FINAL_DIR       := $(ECO_DIR)/final
FINAL_DB        := $(FINAL_DIR)/prase_ltm.odb
OPENROAD_PY     := setarch -R openroad -python -no_splash -exit
ECO_TIMED        = /usr/bin/time -a -f "$(1) %e s %M kB" -o $(ECO_DIR)/runtime.txt

.PHONY: base base-src base-check eco

# Only the sources are renewed, so the base's own build folder and its stamps
# stay in place
base-src:
	rm -rf $(BASE_SRC).new
	mkdir -p $(BASE_SRC).new $(BASE_SRC)
	cp -r --parents $(BASE_SOURCES) $(BASE_SRC).new/
	patch -s -R -p1 -d $(BASE_SRC).new < $(BASE_PATCH)
	for item in $(sort $(dir $(BASE_SOURCES)) $(BASE_SOURCES)); do \
	    [[ $$item == ./ ]] || rm -rf $(BASE_SRC)/$$item; \
	done
	cp -r $(BASE_SRC).new/. $(BASE_SRC)/
	rm -rf $(BASE_SRC).new

base: base-src
	cd $(BASE_SRC) && env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS -u FLOW_DIR -u RTL_FILES -u HTAPS \
	    $(MAKE) final THREADS=$(RELEASE_THREADS)

base-check: base
	flow/check_base.sh $(BASE_DIR)/final/prase_ltm.def $(BASE_RECORD)

eco_inputs := flow/eco_netlist.py flow/eco_compare.py flow/eco_patch.py flow/eco_place.tcl \
              flow/eco_route.sh flow/eco_route.tcl flow/eco_splice.py flow/eco_drc.tcl \
              flow/eco_finish.tcl flow/gds.py \
              $(BASE_DIR)/final/prase_ltm.def $(BASE_DIR)/synth/prase_ltm.v $(FLOW_DIR)/synth/prase_ltm.v

eco: $(FINAL_DB)

$(ECO_DIR)/inputs.sha256: FORCE base-check $(call db,synth)
	@flow/stamp.sh $@ $(FLOW_COMMON) $(eco_inputs)

$(FINAL_DB): $(ECO_DIR)/inputs.sha256
	rm -rf $(ECO_DIR)/compare $(ECO_DIR)/patch $(ECO_DIR)/verify $(FINAL_DIR) $(ECO_DIR)/runtime.txt
	mkdir -p $(ECO_DIR)
	$(call ECO_TIMED,compare) $(OPENROAD_PY) flow/eco_compare.py $(BASE_DIR)/synth/prase_ltm.odb \
	    $(call db,synth) $(FLOW_DIR)/lib $(ECO_DIR)/compare 2>&1 | tee $(ECO_DIR)/compare.log
	$(call ECO_TIMED,patch) $(OPENROAD_PY) flow/eco_patch.py $(BASE_DIR)/final/prase_ltm.odb \
	    $(call db,synth) $(ECO_DIR)/compare/changed.txt $(FLOW_DIR)/lib $(ECO_DIR)/patch 2>&1 | tee $(ECO_DIR)/patch.log
	ECO_DIR=$(ECO_DIR)/patch $(call ECO_TIMED,place) $(OPENROAD) flow/eco_place.tcl 2>&1 | tee $(ECO_DIR)/place.log
	$(call ECO_TIMED,verify) $(OPENROAD_PY) flow/eco_compare.py $(ECO_DIR)/patch/placed.odb \
	    $(call db,synth) $(FLOW_DIR)/lib $(ECO_DIR)/verify --equal 2>&1 | tee $(ECO_DIR)/verify.log
	$(call ECO_TIMED,route) flow/eco_route.sh $(ECO_DIR)/patch $(BASE_DIR)/final/prase_ltm.def 2>&1 | tee $(ECO_DIR)/route.log
	ECO_DIR=$(ECO_DIR)/patch FINAL_DIR=$(FINAL_DIR) $(call ECO_TIMED,finish) $(OPENROAD) flow/eco_finish.tcl 2>&1 | tee $(ECO_DIR)/finish.log
	$(call ECO_TIMED,gds) klayout -zz -r flow/gds.py -rd def_file=$(FINAL_DIR)/prase_ltm.def \
	    -rd gds_file=$(FINAL_DIR)/prase_ltm.gds 2>&1 | tee $(ECO_DIR)/gds.log

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

.PHONY: flow-check final-check early image image-route

# Floorplan and scan targets held against the placed database
flow-check: $(call db,place)
	for stage in floorplan place; do \
	    CHECK_STAGE=$$stage CHECK_DB=$(FLOW_DIR)/$$stage/prase_ltm.odb CHECK_SETTINGS=flow/settings.tcl \
	        $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/$$stage/check_floorplan.log; \
	done

# The same targets held against the base floorplan and the patched block
final-check: $(FINAL_DB)
	mkdir -p $(REPORT_DIR)
	status=0; \
	for stage in floorplan final; do \
	    database=$$([[ $$stage == final ]] && echo $(FINAL_DB) || echo $(BASE_DIR)/floorplan/prase_ltm.odb); \
	    CHECK_STAGE=$$stage CHECK_DB=$$database CHECK_SETTINGS=flow/settings.tcl \
	        $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(REPORT_DIR)/check_$$stage.log || status=1; \
	done; \
	exit $$status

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

REPORT_DIR := $(ECO_DIR)/reports

clock-report: $(FINAL_DB)
	mkdir -p $(REPORT_DIR)
	status=0; \
	for mode in func shift; do \
	    for corner in ss tt ff; do \
	        REPORT_DB=$< REPORT_DIR=$(REPORT_DIR) CORNER=$$corner MODE=$$mode $(OPENROAD) scripts/clock_report.tcl \
	            2>&1 | tee $(REPORT_DIR)/clock_$${mode}_$$corner.log || status=1; \
	    done; \
	done; \
	scripts/clock_layers.py $(FINAL_DIR)/prase_ltm.def $(REPORT_DIR)/clock_layers.txt || status=1; \
	exit $$status

stage-slack: $(FINAL_DB)
	mkdir -p $(REPORT_DIR)
	REPORT_DB=$< REPORT_FILE=$(REPORT_DIR)/stage_slack.txt $(OPENROAD) scripts/stage_slack.tcl \
	    2>&1 | tee $(REPORT_DIR)/stage_slack.log

cell-mix: $(FINAL_DB)
	mkdir -p $(REPORT_DIR)
	status=0; \
	for stage in place final; do \
	    database=$$([[ $$stage == final ]] && echo $(FINAL_DB) || echo $(BASE_DIR)/place/prase_ltm.odb); \
	    REPORT_DB=$$database REPORT_FILE=$(REPORT_DIR)/cell_mix_$$stage.txt \
	        $(OPENROAD) scripts/cell_mix.tcl 2>&1 | tee $(REPORT_DIR)/cell_mix_$$stage.log || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

.PHONY: views

VIEW_DIR    := $(ECO_DIR)/views
VIEW_FILES  := prase_ltm.lef prase_ltm_func.sdc prase_ltm_shift.sdc \
               prase_ltm_ss.lib prase_ltm_tt.lib prase_ltm_ff.lib \
               prase_ltm.v prase_ltm.spef prase_ltm.gds

# The first run writes the abstract and the constraints, and each Liberty
# run reads the functional SDC back from it.
VIEW_TIMED   = /usr/bin/time -a -f "$(1) %e s %M kB" -o $(VIEW_DIR)/runtime.txt
VIEW_ENV    := FINAL_DIR=$(FINAL_DIR) VIEW_DIR=$(VIEW_DIR)

views: $(FINAL_DB)
	mkdir -p $(VIEW_DIR)
	rm -f $(addprefix $(VIEW_DIR)/,$(VIEW_FILES)) $(VIEW_DIR)/runtime.txt
	$(VIEW_ENV) $(call VIEW_TIMED,abstract) $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEW_DIR)/views.log
	for corner in ss tt ff; do \
	    CORNER=$$corner $(VIEW_ENV) $(call VIEW_TIMED,liberty_$$corner) $(OPENROAD) flow/views.tcl \
	        2>&1 | tee $(VIEW_DIR)/views_$$corner.log; \
	done
	cp $(FINAL_DIR)/prase_ltm.v $(FINAL_DIR)/prase_ltm.spef $(FINAL_DIR)/prase_ltm.gds $(VIEW_DIR)/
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
TABLES_ENV   = TABLES_DB=$(FINAL_DB) TABLES_VIEWS=$(VIEW_DIR)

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

SCAN_FLUSH_DB ?= $(FINAL_DB)

# The database is no prerequisite, so this target never starts a flow stage.
# The flush fails when the database is missing.
scan-flush:
	scripts/scan_flush.sh $(SCAN_FLUSH_DB)

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: signoff signoff-run

# The layout paths in the configuration follow the folders through its variables.
SIGNOFF_VARS := -D flow=$(FLOW_DIR) -D base=$(BASE_DIR) -D eco=$(ECO_DIR)

signoff-run: $(FINAL_DB)
	signoff run signoff/prase_ltm.toml $(SIGNOFF_VARS) -j $(THREADS) --out build/signoff/full

# From a clean checkout the base is rebuilt to GDS, matched against the
# release and patched first. Every check then runs, even after another has
# failed, and the target fails if any did.
signoff: $(FINAL_DB)
	status=0; \
	for target in signoff-run views final-check clock-report stage-slack cell-mix scan-flush xcheck; do \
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
