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
final_inputs        := flow/eco.tcl flow/eco_route.sh flow/eco_route.tcl flow/eco_splice.py \
                       flow/eco_drc.tcl flow/eco_finish.tcl flow/gds.py $(call db,route)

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
	rm -rf $(FLOW_DIR)/final/runtime.txt $(FLOW_DIR)/final/prase_ltm.gds $(FLOW_DIR)/final/repair
	$(call TIMED,final,final) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/final/eco.log
	# A repair that swaps alone could not make is routed with every other
	# wire held, then filled and written by the finish of the ECO stages
	if [[ -e $(FLOW_DIR)/final/repair/changed_nets.txt ]]; then \
	    $(call TIMED,repair_route,final) flow/eco_route.sh $(FLOW_DIR)/final/repair $(FLOW_DIR)/route/prase_ltm.def \
	        2>&1 | tee $(FLOW_DIR)/final/repair_route.log; \
	    ECO_DIR=$(FLOW_DIR)/final/repair FINAL_DIR=$(FLOW_DIR)/final ECO_CELLS="$$(cat $(FLOW_DIR)/final/repair/cells.txt)" \
	        $(call TIMED,repair_finish,final) $(OPENROAD) flow/eco_finish.tcl 2>&1 | tee $(FLOW_DIR)/final/repair_finish.log; \
	fi
	$(call TIMED,gds,final) klayout -zz -r flow/gds.py -rd def_file=$(FLOW_DIR)/final/prase_ltm.def \
	    -rd gds_file=$(FLOW_DIR)/final/prase_ltm.gds 2>&1 | tee $(FLOW_DIR)/final/gds.log

$(FLOW_DIR)/%/prase_ltm.odb: $(FLOW_DIR)/%/inputs.sha256
	rm -f $(FLOW_DIR)/$*/runtime.txt
	$(call TIMED,$*,$*) $(OPENROAD) flow/$*.tcl 2>&1 | tee $(FLOW_DIR)/$*/$*.log

# ============================================================================
# Base and ECOs
# ============================================================================

# The base is the frozen 1.0 design, built above. Each ECO starts from the
# final database of the one before it, once that database matches its
# committed fingerprint, and works in a folder of its own. Its sources are a
# copy of the project with the patches of eco/ applied in order, so rtl/ and
# the tests stay those of the frozen design.
ECO_ROOT        := build/eco
# The installed Python that has the klayout module
PYTHON_EXE      ?= /opt/eda/bin/python3
OPENROAD_PY     := setarch -R openroad -python -no_splash -exit
ECO_TIMED        = /usr/bin/time -a -f "$(2) %e s %M kB" -o $(1)/runtime.txt
SUBMAKE_ENV     := env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS -u FLOW_DIR -u RTL_FILES -u HTAPS

ECO_PATCHES_1.1 := eco/1.1/change.patch
ECO_PATCHES_1.2 := $(ECO_PATCHES_1.1)

.PHONY: base-check eco-synth-1.1 eco-1.1 eco-check-1.1 eco-1.2 eco-check-1.2

base-check: $(call db,final)
	flow/check_fingerprint.sh $(FLOW_DIR)/final/prase_ltm.def eco/base.sha256

# Only files whose content changed are written again, so the copy's own
# build folder and its stamps stay valid.
eco-src-%: FORCE
	rm -rf $(ECO_ROOT)/$*/src.new
	mkdir -p $(ECO_ROOT)/$*/src.new $(ECO_ROOT)/$*/src
	rsync -a --exclude /build --exclude /.git ./ $(ECO_ROOT)/$*/src.new/
	for patch in $(ECO_PATCHES_$*); do \
	    patch -s -p1 -d $(ECO_ROOT)/$*/src.new < $$patch; \
	done
	rsync -rlc --delete --exclude /build $(ECO_ROOT)/$*/src.new/ $(ECO_ROOT)/$*/src/
	rm -rf $(ECO_ROOT)/$*/src.new

# ----------------------------------------------------------------------------
# Release 1.1: per-bit clears of the error flags
# ----------------------------------------------------------------------------

ECO11_DIR   := $(ECO_ROOT)/1.1
ECO11_SRC   := $(ECO11_DIR)/src
ECO11_SYNTH := $(ECO11_SRC)/build/flow/synth
ECO11_DB    := $(ECO11_DIR)/final/prase_ltm.odb

eco-synth-1.1: eco-src-1.1
	cd $(ECO11_SRC) && $(SUBMAKE_ENV) $(MAKE) synth THREADS=$(THREADS)

eco11_inputs := flow/eco_netlist.py flow/eco_compare.py flow/eco_patch.py flow/eco_place.tcl \
                flow/eco_route.sh flow/eco_route.tcl flow/eco_splice.py flow/eco_drc.tcl \
                flow/eco_finish.tcl flow/gds.py eco/base.sha256 \
                $(FLOW_DIR)/final/prase_ltm.def $(FLOW_DIR)/synth/prase_ltm.v $(ECO11_SYNTH)/prase_ltm.v

eco-1.1: $(ECO11_DB)

$(ECO11_DIR)/inputs.sha256: FORCE base-check eco-synth-1.1
	@flow/stamp.sh $@ $(FLOW_COMMON) $(eco11_inputs)

$(ECO11_DB): $(ECO11_DIR)/inputs.sha256
	rm -rf $(ECO11_DIR)/compare $(ECO11_DIR)/patch $(ECO11_DIR)/verify $(ECO11_DIR)/final $(ECO11_DIR)/runtime.txt
	$(call ECO_TIMED,$(ECO11_DIR),compare) $(OPENROAD_PY) flow/eco_compare.py $(FLOW_DIR)/synth/prase_ltm.odb \
	    $(ECO11_SYNTH)/prase_ltm.odb $(FLOW_DIR)/lib $(ECO11_DIR)/compare 2>&1 | tee $(ECO11_DIR)/compare.log
	$(call ECO_TIMED,$(ECO11_DIR),patch) $(OPENROAD_PY) flow/eco_patch.py $(FLOW_DIR)/final/prase_ltm.odb \
	    $(ECO11_SYNTH)/prase_ltm.odb $(ECO11_DIR)/compare/changed.txt $(FLOW_DIR)/lib $(ECO11_DIR)/patch \
	    2>&1 | tee $(ECO11_DIR)/patch.log
	ECO_DIR=$(ECO11_DIR)/patch $(call ECO_TIMED,$(ECO11_DIR),place) $(OPENROAD) flow/eco_place.tcl \
	    2>&1 | tee $(ECO11_DIR)/place.log
	$(call ECO_TIMED,$(ECO11_DIR),verify) $(OPENROAD_PY) flow/eco_compare.py $(ECO11_DIR)/patch/placed.odb \
	    $(ECO11_SYNTH)/prase_ltm.odb $(FLOW_DIR)/lib $(ECO11_DIR)/verify --equal 2>&1 | tee $(ECO11_DIR)/verify.log
	$(call ECO_TIMED,$(ECO11_DIR),route) flow/eco_route.sh $(ECO11_DIR)/patch $(FLOW_DIR)/final/prase_ltm.def \
	    2>&1 | tee $(ECO11_DIR)/route.log
	ECO_DIR=$(ECO11_DIR)/patch FINAL_DIR=$(ECO11_DIR)/final ECO_CELLS='eco_*' \
	    $(call ECO_TIMED,$(ECO11_DIR),finish) $(OPENROAD) flow/eco_finish.tcl 2>&1 | tee $(ECO11_DIR)/finish.log
	$(call ECO_TIMED,$(ECO11_DIR),gds) klayout -zz -r flow/gds.py -rd def_file=$(ECO11_DIR)/final/prase_ltm.def \
	    -rd gds_file=$(ECO11_DIR)/final/prase_ltm.gds 2>&1 | tee $(ECO11_DIR)/gds.log

eco-check-1.1: $(ECO11_DB)
	flow/check_fingerprint.sh $(ECO11_DIR)/final/prase_ltm.def eco/1.1/database.sha256

# ----------------------------------------------------------------------------
# Release 1.2: spare cells
# ----------------------------------------------------------------------------

ECO12_DIR   := $(ECO_ROOT)/1.2
ECO12_SRC   := $(ECO12_DIR)/src
ECO12_DB    := $(ECO12_DIR)/final/prase_ltm.odb

SPARE_LEFS  := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
               asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
               asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef fakeram_256x128.lef fakeram7_64x28.lef)

eco12_inputs := flow/eco_spares.tcl flow/spares.tcl flow/spare_sites.py flow/spare_geometry.py flow/spare_nets.py flow/spare_mark.tcl flow/eco_place.tcl flow/eco_route.sh flow/eco_route.tcl \
                flow/eco_splice.py flow/eco_drc.tcl flow/eco_finish.tcl flow/gds.py \
                eco/1.1/database.sha256 $(ECO11_DIR)/final/prase_ltm.def

eco-1.2: $(ECO12_DB)

$(ECO12_DIR)/inputs.sha256: FORCE eco-check-1.1
	@flow/stamp.sh $@ $(FLOW_COMMON) $(eco12_inputs)

$(ECO12_DB): $(ECO12_DIR)/inputs.sha256
	rm -rf $(ECO12_DIR)/patch $(ECO12_DIR)/final $(ECO12_DIR)/runtime.txt
	mkdir -p $(ECO12_DIR)/patch
	SPARE_DB=$(ECO11_DB) ECO_DIR=$(ECO12_DIR)/patch $(call ECO_TIMED,$(ECO12_DIR),spares) \
	    $(OPENROAD) flow/eco_spares.tcl 2>&1 | tee $(ECO12_DIR)/spares.log
	ECO_DIR=$(ECO12_DIR)/patch $(call ECO_TIMED,$(ECO12_DIR),place) $(OPENROAD) flow/eco_place.tcl \
	    2>&1 | tee $(ECO12_DIR)/place.log
	$(call ECO_TIMED,$(ECO12_DIR),nets) flow/spare_nets.py $(ECO12_DIR)/patch/placed.def \
	    $(ECO12_DIR)/patch/changed_nets.txt $(SPARE_LEFS) 2>&1 | tee $(ECO12_DIR)/nets.log
	# Ten iterations a round, since markers that the router cannot clear with
	# the wires around them held pass to the next round with their nets
	ECO_ROUTE_ITER=10 $(call ECO_TIMED,$(ECO12_DIR),route) flow/eco_route.sh $(ECO12_DIR)/patch \
	    $(ECO11_DIR)/final/prase_ltm.def \
	    2>&1 | tee $(ECO12_DIR)/route.log
	ECO_DIR=$(ECO12_DIR)/patch FINAL_DIR=$(ECO12_DIR)/final ECO_CELLS='spare_*' \
	    $(call ECO_TIMED,$(ECO12_DIR),finish) $(OPENROAD) flow/eco_finish.tcl 2>&1 | tee $(ECO12_DIR)/finish.log
	FINAL_DIR=$(ECO12_DIR)/final $(OPENROAD) flow/spare_mark.tcl 2>&1 | tee $(ECO12_DIR)/mark.log
	$(call ECO_TIMED,$(ECO12_DIR),gds) klayout -zz -r flow/gds.py -rd def_file=$(ECO12_DIR)/final/prase_ltm.def \
	    -rd gds_file=$(ECO12_DIR)/final/prase_ltm.gds 2>&1 | tee $(ECO12_DIR)/gds.log

# For the change after 1.2
eco-check-1.2: $(ECO12_DB)
	flow/check_fingerprint.sh $(ECO12_DIR)/final/prase_ltm.def eco/1.2/database.sha256

# ============================================================================
# Own checks and pictures
# ============================================================================

# The own scripts read one final database, the release's by default. The
# base's run gives FINAL_DIR and REPORT_DIR of the base.
FINAL_DIR  ?= $(ECO12_DIR)/final
FINAL_DB   := $(FINAL_DIR)/prase_ltm.odb
REPORT_DIR ?= $(patsubst %/,%,$(dir $(FINAL_DIR)))/reports

.PHONY: flow-check modes-fault final-check early image image-route

# Floorplan and scan targets held against the placed database
flow-check: $(call db,place)
	for stage in floorplan place; do \
	    CHECK_STAGE=$$stage CHECK_DB=$(FLOW_DIR)/$$stage/prase_ltm.odb CHECK_SETTINGS=flow/settings.tcl \
	        $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/$$stage/check_floorplan.log; \
	done

# The check of unconstrained endpoints that the place stage runs in each mode
# must fail on shift constraints that hold scan_en at 1 on the port
modes-fault: $(call db,place)
	mkdir -p $(FLOW_DIR)/place/modes_fault
	if STAGE=place MODE=shift MODE_SDC=tests/cases/shift_port_case.sdc \
	    MODE_REPORT=$(FLOW_DIR)/place/modes_fault/check_setup_shift.txt \
	    $(OPENROAD) flow/modes.tcl > $(FLOW_DIR)/place/modes_fault/modes.log 2>&1; then \
	    echo "modes-fault: the check passed shift constraints that leave the gated registers unclocked"; \
	    exit 1; \
	fi
	grep -m 1 "check_setup found" $(FLOW_DIR)/place/modes_fault/modes.log
	head -3 $(FLOW_DIR)/place/modes_fault/check_setup_shift.txt
	echo "modes-fault: the check failed the bad shift constraints, as it must"

# The same targets held against the base floorplan and the final block
final-check: $(FINAL_DB)
	mkdir -p $(REPORT_DIR)
	status=0; \
	for stage in floorplan final; do \
	    database=$$([[ $$stage == final ]] && echo $(FINAL_DB) || echo $(FLOW_DIR)/floorplan/prase_ltm.odb); \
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

.PHONY: clock-report stage-slack cell-mix spare-report spare-report-fault spare-image own-base own-1.2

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
	    database=$$([[ $$stage == final ]] && echo $(FINAL_DB) || echo $(FLOW_DIR)/place/prase_ltm.odb); \
	    REPORT_DB=$$database REPORT_FILE=$(REPORT_DIR)/cell_mix_$$stage.txt \
	        $(OPENROAD) scripts/cell_mix.tcl 2>&1 | tee $(REPORT_DIR)/cell_mix_$$stage.log || status=1; \
	done; \
	exit $$status

# Groups, distances, clock leaves and ties of the spare cells
spare-report: $(FINAL_DB)
	mkdir -p $(REPORT_DIR)
	REPORT_DB=$< REPORT_SPEF=$(FINAL_DIR)/prase_ltm.spef REPORT_FILE=$(REPORT_DIR)/spares.txt \
	    $(OPENROAD) scripts/spare_report.tcl 2>&1 | tee $(REPORT_DIR)/spares.log

# The same report on a copy with one spare output driven and one input
# floating must fail
spare-report-fault: $(FINAL_DB)
	mkdir -p $(REPORT_DIR)/spare_fault
	IN_DB=$< OUT_DB=$(REPORT_DIR)/spare_fault/prase_ltm.odb $(OPENROAD) tests/cases/spare_fault.tcl \
	    2>&1 | tee $(REPORT_DIR)/spare_fault/make.log
	if REPORT_DB=$(REPORT_DIR)/spare_fault/prase_ltm.odb REPORT_SPEF=$(FINAL_DIR)/prase_ltm.spef \
	    REPORT_FILE=$(REPORT_DIR)/spare_fault/spares.txt $(OPENROAD) scripts/spare_report.tcl \
	    > $(REPORT_DIR)/spare_fault/report.log 2>&1; then \
	    echo "spare-report-fault: the report passed a database with a driven spare output"; \
	    exit 1; \
	fi
	tail -5 $(REPORT_DIR)/spare_fault/report.log
	echo "spare-report-fault: the report failed the bad database, as it must"

# Picture of the spare grid over the die
spare-image: $(FINAL_DB)
	mkdir -p $(REPORT_DIR)
	klayout -zz -r scripts/spare_image.py -rd def_file=$(FINAL_DIR)/prase_ltm.def \
	    -rd patch=$(patsubst %/,%,$(dir $(FINAL_DIR)))/patch/patch.json -rd png=$(REPORT_DIR)/spares.png \
	    2>&1 | grep -v "^Warning: No mapping for layer" | tee $(REPORT_DIR)/spare_image.log

OWN_SCRIPTS := final-check clock-report stage-slack cell-mix scan-flush

own-base: $(call db,final)
	status=0; \
	for target in $(OWN_SCRIPTS) modes-fault; do \
	    $(MAKE) $$target FINAL_DIR=$(FLOW_DIR)/final REPORT_DIR=$(FLOW_DIR)/reports || status=1; \
	done; \
	exit $$status

own-1.2: $(ECO12_DB)
	status=0; \
	for target in $(OWN_SCRIPTS) spare-report spare-report-fault spare-image; do \
	    $(MAKE) $$target FINAL_DIR=$(ECO12_DIR)/final REPORT_DIR=$(ECO12_DIR)/reports || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

.PHONY: views

VIEW_DIR    := $(patsubst %/,%,$(dir $(FINAL_DIR)))/views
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

SIGNOFF_DIR ?= $(ECO12_DIR)/signoff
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

# The model, cases, unit benches, bench, mutants and coverage of the 1.1 copy
.PHONY: eco-function-1.1
eco-function-1.1: eco-src-1.1
	cd $(ECO11_SRC) && $(SUBMAKE_ENV) $(MAKE) check-model unit function

# ============================================================================
# Continuous integration
# ============================================================================

# Function checks of the frozen design and of the 1.1 copy first, then the
# flow through placement with its own checks
.PHONY: ci
ci:
	$(MAKE) check-model
	$(MAKE) unit
	$(MAKE) xcheck
	$(MAKE) bench
	$(MAKE) eco-function-1.1
	$(MAKE) place
	$(MAKE) flow-check
	$(MAKE) modes-fault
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
	mkdir -p $(REPORT_DIR)
	scripts/scan_flush.sh $(SCAN_FLUSH_DB) 2>&1 | tee $(REPORT_DIR)/scan_flush.log

# ============================================================================
# DRC coverage of the changed windows
# ============================================================================

.PHONY: drc-coverage

# Each draw of the deck covers 57 of the die's 285 windows. The seeds are
# drawn four at a time until every window that holds a spare group or a tie
# net has been drawn once, counting the draw of the full sign-off run. A
# seed's draw is kept, and not run again, while the GDS it read has the same
# content and its log shows the run's verdict.
DRC_SEEDS   := 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21
DRC_DIR     := $(ECO12_DIR)/drc

drc-coverage: $(ECO12_DB)
	mkdir -p $(DRC_DIR)
	scripts/spare_boxes.py $(ECO12_DIR)/final/prase_ltm.def \
	    $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef) > $(DRC_DIR)/boxes.txt
	gds_sum=$$(sha256sum < $(ECO12_DIR)/final/prase_ltm.gds | cut -d' ' -f1); \
	runs=$(ECO12_DIR)/signoff; \
	set -- $(DRC_SEEDS); \
	while true; do \
	    if $(PYTHON_EXE) scripts/drc_windows.py 19 15 --boxes $(DRC_DIR)/boxes.txt $$runs \
	        > $(DRC_DIR)/coverage.txt 2>&1; then \
	        cat $(DRC_DIR)/coverage.txt; \
	        exit 0; \
	    fi; \
	    [[ $$# -gt 0 ]] || { cat $(DRC_DIR)/coverage.txt; exit 1; }; \
	    batch=(); \
	    while [[ $$# -gt 0 && $${#batch[@]} -lt 4 ]]; do batch+=($$1); shift; done; \
	    for seed in "$${batch[@]}"; do \
	        if [[ $$(cat $(DRC_DIR)/seed_$$seed.gds.sha256 2>/dev/null) == "$$gds_sum" ]] && \
	            grep -q "SIGNOFF PARTIAL" $(DRC_DIR)/seed_$$seed.log; then \
	            echo "drc-coverage: seed $$seed kept, drawn on the same GDS"; \
	            continue; \
	        fi; \
	        rm -f $(DRC_DIR)/seed_$$seed.gds.sha256; \
	        (cd $(ECO12_SRC) && signoff run eco/1.2/prase_ltm.toml --only drc --seed $$seed -j 3 \
	            --out ../drc/seed_$$seed > ../drc/seed_$$seed.log 2>&1) & \
	    done; \
	    wait; \
	    for seed in "$${batch[@]}"; do \
	        grep -q "SIGNOFF PARTIAL" $(DRC_DIR)/seed_$$seed.log || { tail -20 $(DRC_DIR)/seed_$$seed.log; exit 1; }; \
	        echo "$$gds_sum" > $(DRC_DIR)/seed_$$seed.gds.sha256; \
	        runs="$$runs $(DRC_DIR)/seed_$$seed"; \
	    done; \
	done

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: signoff signoff-base signoff-1.1 signoff-1.2

# The base is signed off with the block's configuration, each ECO from its
# own copy with its own configuration and output folder.
signoff-base: $(call db,final)
	signoff run signoff/prase_ltm.toml -D flow=$(FLOW_DIR) -j $(THREADS) --out build/signoff/base

signoff-1.1: $(ECO11_DB) eco-src-1.1
	cd $(ECO11_SRC) && signoff run eco/1.1/prase_ltm.toml -D base=$(abspath $(FLOW_DIR)) -j $(THREADS) --out ../signoff

signoff-1.2: $(ECO12_DB) eco-src-1.2
	cd $(ECO12_SRC) && signoff run eco/1.2/prase_ltm.toml -j $(THREADS) --out ../signoff

# From a clean checkout the base is rebuilt to GDS and matched against its
# fingerprint, while the 1.1 copy is synthesized beside it; then 1.1 and 1.2
# are applied in turn, and the base's sign-off runs beside the ECOs. Every
# check then runs, even after another has failed, and the target fails if any
# did.
signoff:
	status=0; \
	$(MAKE) -k -j 2 base-check eco-synth-1.1 || status=1; \
	$(MAKE) -k -j 3 signoff-base signoff-1.2 signoff-1.1 || status=1; \
	for target in own-base views own-1.2 drc-coverage xcheck; do \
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
