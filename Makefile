DESIGN := hortator
THREADS ?= 8
ROUTE_THREADS ?= 12
# 0 keeps the ECO to threshold swaps, as the views in views/ were built;
# 1 lets it add delay cells for hold, and then route every signal net again.
ECO_NEW_CELLS ?= 0
BUILD_DIR := build/$(DESIGN)
FLOW_DIR := flow
LOG_DIR := $(BUILD_DIR)/logs
HASH_DIR := $(BUILD_DIR)/hash
VIEWS_DIR := build/views
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
export BUILD_DIR FLOW_DIR THREADS VIEWS_DIR ECO_NEW_CELLS

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: reports path-classes hold-cells clock-tree power-classes synth floorplan gpl place cts grt route eco final views views-record view-hashes view-hashes-test gds-dates-test step-hashes picture ci signoff signoff-run own-checks bench crossings early check-gpl check-final outline-test single-cycle single-cycle-final single-cycle-test scan-shift lanes reset-x apb-split release-edges reference-model clean FORCE

OPENROAD := openroad -exit -no_init -threads $(THREADS)

# STAGE INPUTS
RTL_FILES := $(shell jq -r '.files[]' design.json)
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files read from design.json: is jq installed?)
endif
SDC_FILES := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
COMMON_INPUTS := $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/png.tcl $(SDC_FILES)
# Synthesis reads only the top and the file list of design.json, so the
# bench's entries there do not start a new layout.
SYNTH_INPUTS := $(RTL_FILES) $(FLOW_DIR)/synth.tcl
SYNTH_DESIGN := $(shell jq -c '{top, files}' design.json | sha256sum | cut -c1-64)
FLOORPLAN_INPUTS := $(BUILD_DIR)/1_synth.v $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/outline.tcl $(COMMON_INPUTS)
GPL_INPUTS := $(BUILD_DIR)/2_floorplan.odb $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/scan_stitch.tcl $(COMMON_INPUTS)
PLACE_INPUTS := $(BUILD_DIR)/3_gpl.odb $(FLOW_DIR)/place.tcl $(COMMON_INPUTS)
CTS_INPUTS := $(BUILD_DIR)/3_place.odb $(FLOW_DIR)/cts.tcl $(COMMON_INPUTS)
GRT_INPUTS := $(BUILD_DIR)/4_cts.odb $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/routing.tcl $(COMMON_INPUTS)
ROUTE_INPUTS := $(BUILD_DIR)/5_1_grt.odb $(FLOW_DIR)/route.tcl $(FLOW_DIR)/routing.tcl $(COMMON_INPUTS)
ECO_INPUTS := $(BUILD_DIR)/5_route.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_hold.tcl $(FLOW_DIR)/eco_cells.tcl $(FLOW_DIR)/eco_swaps.tcl $(FLOW_DIR)/routing.tcl $(COMMON_INPUTS)
FINAL_INPUTS := $(BUILD_DIR)/5_eco.odb $(BUILD_DIR)/5_eco.spef $(FLOW_DIR)/final.tcl $(FLOW_DIR)/routing.tcl \
  $(FLOW_DIR)/gds_dates.py $(COMMON_INPUTS)
VIEWS_INPUTS := $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds $(FLOW_DIR)/views.tcl $(FLOW_DIR)/view_corner.tcl \
  $(FLOW_DIR)/routing.tcl $(FLOW_DIR)/handoff_sdc.tcl $(FLOW_DIR)/handoff_figures.tcl $(FLOW_DIR)/check_handoff_sdc.tcl \
  $(COMMON_INPUTS)

# CONTENT HASHES
# A stage depends on its hash file, which is rewritten only when the sha256 of
# the stage's inputs changes. Stages therefore rerun on content, and a touched
# or rebuilt but equal input leaves them alone. OpenROAD results depend on the
# thread count, so it counts as an input of those stages.
define stage_hash
	@mkdir -p $(HASH_DIR)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(HASH_DIR)/synth.sha256: $(SYNTH_INPUTS) FORCE
	$(call stage_hash,$(SYNTH_INPUTS),design $(SYNTH_DESIGN))

$(HASH_DIR)/floorplan.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(call stage_hash,$(FLOORPLAN_INPUTS),threads $(THREADS))

$(HASH_DIR)/gpl.sha256: $(GPL_INPUTS) FORCE
	$(call stage_hash,$(GPL_INPUTS),threads $(THREADS))

$(HASH_DIR)/place.sha256: $(PLACE_INPUTS) FORCE
	$(call stage_hash,$(PLACE_INPUTS),threads $(THREADS))

$(HASH_DIR)/cts.sha256: $(CTS_INPUTS) FORCE
	$(call stage_hash,$(CTS_INPUTS),threads $(THREADS))

$(HASH_DIR)/grt.sha256: $(GRT_INPUTS) FORCE
	$(call stage_hash,$(GRT_INPUTS),threads $(ROUTE_THREADS))

$(HASH_DIR)/route.sha256: $(ROUTE_INPUTS) FORCE
	$(call stage_hash,$(ROUTE_INPUTS),threads $(ROUTE_THREADS))

$(HASH_DIR)/eco.sha256: $(ECO_INPUTS) FORCE
	$(call stage_hash,$(ECO_INPUTS),threads $(ROUTE_THREADS) new cells $(ECO_NEW_CELLS))

$(HASH_DIR)/final.sha256: $(FINAL_INPUTS) FORCE
	$(call stage_hash,$(FINAL_INPUTS),threads $(THREADS))

$(HASH_DIR)/views.sha256: $(VIEWS_INPUTS) FORCE
	$(call stage_hash,$(VIEWS_INPUTS),threads $(THREADS))

# STAGES
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
gpl: $(BUILD_DIR)/3_gpl.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_eco.odb
final: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/1_synth.v: $(HASH_DIR)/synth.sha256
	@mkdir -p $(LOG_DIR)
	yosys -q -l $(LOG_DIR)/1_synth.log -c $(FLOW_DIR)/synth.tcl

$(BUILD_DIR)/2_floorplan.odb: $(HASH_DIR)/floorplan.sha256
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) $(FLOW_DIR)/floorplan.tcl | tee $(LOG_DIR)/2_floorplan.log

$(BUILD_DIR)/3_gpl.odb: $(HASH_DIR)/gpl.sha256
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) $(FLOW_DIR)/global_place.tcl | tee $(LOG_DIR)/3_gpl.log

$(BUILD_DIR)/3_place.odb: $(HASH_DIR)/place.sha256
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) $(FLOW_DIR)/place.tcl | tee $(LOG_DIR)/3_place.log

$(BUILD_DIR)/4_cts.odb: $(HASH_DIR)/cts.sha256
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) $(FLOW_DIR)/cts.tcl | tee $(LOG_DIR)/4_cts.log

# The global route and its repair, then the detailed route from the
# repaired global route's database, each a stage of its own so that a build
# stopped in the detailed route starts again there.
$(BUILD_DIR)/5_1_grt.odb: $(HASH_DIR)/grt.sha256
	@mkdir -p $(LOG_DIR)
	THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) $(FLOW_DIR)/global_route.tcl | tee $(LOG_DIR)/5_1_grt.log

$(BUILD_DIR)/5_route.odb: $(HASH_DIR)/route.sha256
	@mkdir -p $(LOG_DIR)
	THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) $(FLOW_DIR)/route.tcl | tee $(LOG_DIR)/5_route.log

# The ECO repairs what routing left at the extracted corners, on the routed
# database.
$(BUILD_DIR)/5_eco.odb: $(HASH_DIR)/eco.sha256
	@mkdir -p $(LOG_DIR)
	THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) $(FLOW_DIR)/eco.tcl | tee $(LOG_DIR)/5_eco.log
	if [ -f $(BUILD_DIR)/5_eco_routed.odb ]; then \
	  ECO_INPUT=5_eco_routed THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) $(FLOW_DIR)/eco.tcl | tee -a $(LOG_DIR)/5_eco.log; \
	  ECO_INPUT=5_eco_routed $(OPENROAD) $(FLOW_DIR)/eco_swaps.tcl | tee -a $(LOG_DIR)/5_eco.log; \
	else \
	  $(OPENROAD) $(FLOW_DIR)/eco_swaps.tcl | tee -a $(LOG_DIR)/5_eco.log; \
	fi

$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds &: $(HASH_DIR)/final.sha256
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) $(FLOW_DIR)/final.tcl | tee $(LOG_DIR)/6_final.log

# HAND-OFF VIEWS
# One session a corner, because a session with both corners loaded writes
# the slow clock-to-output into the fast view. Each mode's SDC is written
# for each corner with the port budgets' reference registers resolved, and
# read back in a session without the sign-off's helper, which must give the
# same slacks.
VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v _ss.lib _ff.lib _ss.spef _ff.spef \
  _func_ss.sdc _func_ff.sdc _shift_ss.sdc _shift_ff.sdc)

views: $(VIEWS)

$(VIEWS) &: $(HASH_DIR)/views.sha256
	@mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	cp $(BUILD_DIR)/6_final.gds $(VIEWS_DIR)/$(DESIGN).gds
	VIEW_CORNER=ss $(OPENROAD) $(FLOW_DIR)/views.tcl | tee $(LOG_DIR)/7_views_ss.log
	VIEW_CORNER=ff $(OPENROAD) $(FLOW_DIR)/views.tcl | tee $(LOG_DIR)/7_views_ff.log
	for corner in ss ff; do for mode in func shift; do \
	  VIEW_CORNER=$$corner VIEW_MODE=$$mode $(OPENROAD) $(FLOW_DIR)/handoff_sdc.tcl | tee $(LOG_DIR)/7_sdc_$${mode}_$$corner.log; \
	  VIEW_CORNER=$$corner VIEW_MODE=$$mode $(OPENROAD) $(FLOW_DIR)/check_handoff_sdc.tcl | tee -a $(LOG_DIR)/7_sdc_$${mode}_$$corner.log; \
	done; done
	@for view in $(VIEWS); do test -s $$view || { echo "views: $$view was not written" >&2; exit 1; }; done

# RELEASED VIEWS
# views/ holds the hand-off views that fit the repository (LEF, Liberty at
# SS and FF, the hand-off SDC of each mode and corner, the netlist), which
# the sign-off's rebuilt check compares with the ones just built, and
# views/hortator.sha256, the SHA-256 of every view, the GDS and the SPEF
# among them, which view-hashes compares a rebuild's files with.
# views-record writes both from build/views after a release run.
RECORDED_VIEWS := $(addprefix $(DESIGN),.lef .v _ss.lib _ff.lib _func_ss.sdc _func_ff.sdc _shift_ss.sdc _shift_ff.sdc)
VIEW_MANIFEST := views/$(DESIGN).sha256

views-record: $(VIEWS)
	@mkdir -p views
	for view in $(RECORDED_VIEWS); do cp $(VIEWS_DIR)/$$view views/$$view; done
	cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEWS)) > $(CURDIR)/$(VIEW_MANIFEST)

view-hashes: $(VIEWS)
	bash tests/view_hashes/check.sh $(VIEW_MANIFEST) $(VIEWS_DIR) | tee $(LOG_DIR)/view_hashes.log

# The hash check must fail on a changed and a missing file, a line that
# does not parse, and an empty or missing list.
view-hashes-test:
	bash tests/view_hashes/run.sh build/view_hashes_test

# The GDS date clearing must keep every other byte and stop on a cut file.
gds-dates-test:
	python3 tests/gds_dates/run.py build/gds_dates_test

# STEP HASHES
# Every stage writes the SHA-256 of its database after each step
# (reports/hashes_<stage>.txt); this gathers them in stage order, for
# comparing two builds.
STAGES := floorplan gpl place cts grt route
step-hashes:
	@for stage in $(STAGES); do cat $(BUILD_DIR)/reports/hashes_$$stage.txt; done
	@cd $(BUILD_DIR) && sha256sum 1_synth.v 2_floorplan.odb 3_gpl.odb 3_place.odb 4_cts.odb 5_1_grt.odb 5_route.odb 5_route.spef \
	  5_eco.odb 5_eco.spef 6_final.odb 6_final.def 6_final.v 6_final.gds 6_final.spef

# CHECKS
# CI judges the database from global placement, before legalisation;
# make signoff judges the final one.
OUTLINE_FILES := $(FLOW_DIR)/outline.tcl views/$(DESIGN).lef
check-gpl: $(BUILD_DIR)/3_gpl.odb $(FLOW_DIR)/check_floorplan.tcl $(OUTLINE_FILES)
	CHECK_DB=$(BUILD_DIR)/3_gpl.odb CHECK_GLOBAL=1 $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl | tee $(LOG_DIR)/check_gpl.log

check-final: $(BUILD_DIR)/6_final.odb $(FLOW_DIR)/check_floorplan.tcl $(OUTLINE_FILES)
	CHECK_DB=$(BUILD_DIR)/6_final.odb $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl | tee $(LOG_DIR)/check_final.log

single-cycle: $(BUILD_DIR)/3_gpl.odb $(FLOW_DIR)/check_single_cycle.tcl
	CHECK_DB=$(BUILD_DIR)/3_gpl.odb $(OPENROAD) $(FLOW_DIR)/check_single_cycle.tcl | tee $(LOG_DIR)/single_cycle_gpl.log

single-cycle-final: $(BUILD_DIR)/6_final.odb $(FLOW_DIR)/check_single_cycle.tcl
	CHECK_DB=$(BUILD_DIR)/6_final.odb CHECK_SPEF=$(BUILD_DIR)/6_final.spef $(OPENROAD) $(FLOW_DIR)/check_single_cycle.tcl \
	  | tee $(LOG_DIR)/single_cycle_final.log

# The single-cycle check must fail on a netlist from RTL with a register
# added in each path class.
single-cycle-test: $(BUILD_DIR)/1_synth.v
	bash tests/single_cycle/run.sh $(BUILD_DIR)/1_synth.v build/single_cycle_test

# The layout check must fail on a pin moved by a slot and on a die without
# its notch.
outline-test: $(BUILD_DIR)/3_gpl.odb $(FLOW_DIR)/check_floorplan.tcl $(OUTLINE_FILES)
	bash tests/outline/run.sh $(BUILD_DIR)/3_gpl.odb build/outline_test

scan-shift: $(BUILD_DIR)/6_final.odb
	bash tests/scan/run.sh $(BUILD_DIR)/6_final.v $(BUILD_DIR)/reports/scan_chains.txt

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/$(DESIGN).bench

# The sign-off's crossings check on the floorplan's netlist, so that a
# synchroniser's structure is judged before any layout.
crossings: $(BUILD_DIR)/2_floorplan.odb
	signoff run $(SIGNOFF_CONFIG) --only crossings -D stage=2_floorplan --out build/signoff/$(DESIGN).crossings

early: $(BUILD_DIR)/3_gpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_gpl.odb

# The other lane count and the four-state reset simulation run outside
# signoff's bench.
lanes:
	bash tests/lanes/run.sh 3 lanes3
	bash tests/lanes/run.sh 4 workload
	bash tests/lanes/run.sh 4 router_stall

# A core reset that splits the APB slave's flops at a pclk edge cannot be
# made in a zero-delay simulation, so this bench forces the split.
apb-split:
	bash tests/apb_split/run.sh

reset-x:
	bash tests/reset_x/run.sh

# The bench's three-edge rule at the core reset's release, with its bad
# input (tests/release_edges/run.sh).
release-edges:
	bash tests/release_edges/run.sh

reference-model:
	python3 tests/run_reference_model_tests.py

# CI stops the flow at global placement.
ci: bench crossings gpl early check-gpl outline-test single-cycle single-cycle-test lanes reset-x apb-split release-edges reference-model view-hashes-test gds-dates-test

# FULL SIGN-OFF
# Every stage to the final database, then the views (which the sign-off's
# rebuilt check reads), then side by side the whole signoff run with its
# figures recorded in runs/signoff.csv, the project's own checks, the
# picture and the record's reports. Each of those runs even when another
# fails, and make names the ones that failed.
OWN_CHECKS := check-final single-cycle-final scan-shift reset-x apb-split release-edges lanes reference-model view-hashes

# The sign-off's rebuilt check reads the views just built.
signoff-run: final $(VIEWS)
	signoff run $(SIGNOFF_CONFIG) --record

own-checks: final $(VIEWS)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# REPORTS FOR THE RUN RECORD
# The worst setup endpoints by path class, the hold cells by path class with
# their area and power at TT, and the clock tree by level. The area and
# power by cell class read the sign-off's power table, so they follow the
# sign-off run.
reports: path-classes hold-cells clock-tree

clock-tree: $(BUILD_DIR)/6_final.odb $(FLOW_DIR)/report_clock_tree.tcl
	$(OPENROAD) $(FLOW_DIR)/report_clock_tree.tcl > $(BUILD_DIR)/reports/clock_tree.txt

POWER_TABLE := build/signoff/$(DESIGN)/power/instances.tsv
power-classes: $(BUILD_DIR)/6_final.odb $(FLOW_DIR)/report_power_classes.tcl
	test -s $(POWER_TABLE) || { echo "power-classes: $(POWER_TABLE) is missing; run the sign-off first" >&2; exit 1; }
	LIB_CORNERS="tt TT ss SS" POWER_TABLE=$(POWER_TABLE) $(OPENROAD) $(FLOW_DIR)/report_power_classes.tcl \
	  > $(BUILD_DIR)/reports/power_classes.txt

path-classes: $(BUILD_DIR)/6_final.odb $(FLOW_DIR)/report_path_classes.tcl
	$(OPENROAD) $(FLOW_DIR)/report_path_classes.tcl > $(BUILD_DIR)/reports/path_classes.txt

hold-cells: $(BUILD_DIR)/6_final.odb $(FLOW_DIR)/report_hold_cells.tcl
	LIB_CORNERS="tt TT" $(OPENROAD) $(FLOW_DIR)/report_hold_cells.tcl > $(BUILD_DIR)/reports/hold_cells.txt

picture: $(BUILD_DIR)/6_final.odb $(FLOW_DIR)/layout_picture.tcl
	$(OPENROAD) $(FLOW_DIR)/layout_picture.tcl | tee $(LOG_DIR)/picture.log

signoff: final
	$(MAKE) --no-print-directory views
	status=0; \
	$(MAKE) --no-print-directory -k -j3 signoff-run own-checks picture reports || status=1; \
	$(MAKE) --no-print-directory power-classes || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR) $(VIEWS_DIR)

FORCE:
