# SETTINGS
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_CPUS ?= 0-7
FLOW_THREADS ?= 8

MONITOR_LEF ?= views/monitor/thermal_droop_monitor.lef
MONITOR_SLOW_LIB ?= views/monitor/thermal_droop_monitor_SS.lib
MONITOR_FAST_LIB ?= views/monitor/thermal_droop_monitor_FF.lib
MONITOR_VIEWS = $(MONITOR_LEF) $(MONITOR_SLOW_LIB) $(MONITOR_FAST_LIB)

ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= $(wildcard rtl/*.sv)
endif

# The platform sets its own list, so DFFHQx4 (which has no scan twin) is added on ORFS's command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# FLOW
FLOW_WORK ?= build/flow
RESULTS = $(FLOW_WORK)/results/asap7/brunnera_sb/base
LOGS = $(FLOW_WORK)/logs/asap7/brunnera_sb/base
REPORTS = $(FLOW_WORK)/reports/asap7/brunnera_sb/base
STAMPS = $(FLOW_WORK)/stamps

ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(DONT_USE)' RTL_FILES='$(RTL_FILES)' \
	MONITOR_LEF=$(MONITOR_LEF) MONITOR_SLOW_LIB=$(MONITOR_SLOW_LIB) MONITOR_FAST_LIB=$(MONITOR_FAST_LIB)

SDC_FILE = constraints/func.sdc
COMMON_INPUTS = flow/config.mk constraints/func.sdc constraints/common.sdc
STAMP_TEXT = $(DONT_USE) $(RTL_FILES) $(MONITOR_VIEWS)

# A step runs when its output is missing or the content of an input has changed since it last passed.
# $(1) stamp name, $(2) command, $(3) output, $(4) inputs
define step
	@if $(PYTHON) flow/stamp.py check $(STAMPS)/$(1) $(3) --text "$(STAMP_TEXT)" -- $(4); then \
	  echo "$(1): up to date"; \
	else \
	  $(2) && $(PYTHON) flow/stamp.py write $(STAMPS)/$(1) $(3) --text "$(STAMP_TEXT)" -- $(4); \
	fi
endef

.PHONY: synth floorplan place place-report place-image ci-flow clean-flow

# SYNTHESIS
# The netlist does not depend on the constraints, which only the database step reads.
synth:
	$(call step,1_2_yosys,$(ORFS) do-yosys-canonicalize do-yosys,$(RESULTS)/1_2_yosys.v,\
	  $(RTL_FILES) $(MONITOR_SLOW_LIB) flow/synth.mk)
	$(call step,1_synth,cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth,$(RESULTS)/1_synth.odb,\
	  $(RESULTS)/1_2_yosys.v $(MONITOR_VIEWS) $(COMMON_INPUTS))

# FLOORPLAN
floorplan: synth
	$(call step,2_1_floorplan,$(ORFS) do-2_1_floorplan,$(RESULTS)/2_1_floorplan.odb,\
	  $(RESULTS)/1_synth.odb $(COMMON_INPUTS) flow/die_area.tcl flow/pins.tcl flow/scan_cells.tcl flow/scan_replace.tcl)
	$(call step,2_2_floorplan_macro,$(ORFS) do-2_2_floorplan_macro,$(RESULTS)/2_2_floorplan_macro.odb,\
	  $(RESULTS)/2_1_floorplan.odb $(COMMON_INPUTS) flow/macros.tcl)
	$(call step,2_3_floorplan_tapcell,$(ORFS) do-2_3_floorplan_tapcell,$(RESULTS)/2_3_floorplan_tapcell.odb,\
	  $(RESULTS)/2_2_floorplan_macro.odb $(COMMON_INPUTS))
	$(call step,2_4_floorplan_pdn,$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc,$(RESULTS)/2_floorplan.odb,\
	  $(RESULTS)/2_3_floorplan_tapcell.odb $(COMMON_INPUTS) flow/pdn.tcl)

# PLACEMENT
# The floorplan has placed and fixed the pins, so the pin placer's step is a copy.
place: floorplan
	$(call step,3_2_place_iop,$(ORFS) do-3_1_place_gp_skip_io && cp $(RESULTS)/3_1_place_gp_skip_io.odb $(RESULTS)/3_2_place_iop.odb,$(RESULTS)/3_2_place_iop.odb,\
	  $(RESULTS)/2_floorplan.odb $(COMMON_INPUTS))
	$(call step,3_3_place_gp,$(ORFS) do-3_3_place_gp,$(RESULTS)/3_3_place_gp.odb,\
	  $(RESULTS)/3_2_place_iop.odb $(COMMON_INPUTS) flow/port_flops.tcl flow/post_global_place.tcl flow/scan_stitch.tcl)

place-report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place

# The committed picture is scaled down to 16 colours to keep it small.
place-image: place
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_image.tcl RUN_LOG_NAME_STEM=3_place_image OR_ARGS=-gui
	convert $(REPORTS)/3_place_layout.png -resize 600x -colors 16 runs/brunnera_sb_placed.png

# CLOCK TREE
# Placement ends with the resizer and legalization. The tree step then builds the tree, feeds the SRAM clocks
# and repairs setup and hold at both corners (flow/post_cts.tcl).
MONITOR_TYPICAL_LIB ?= views/monitor/thermal_droop_monitor_TT.lib
STAGE_ORFS = $(ORFS) SKIP_REPORT_METRICS=1 MONITOR_TYPICAL_LIB=$(MONITOR_TYPICAL_LIB)
REPORT_SCRIPTS = flow/clock_nets.tcl flow/stage_report.tcl

.PHONY: cts grt route final

cts: place
	$(call step,3_5_place_dp,$(STAGE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,\
	  $(RESULTS)/3_place.odb,$(RESULTS)/3_3_place_gp.odb $(COMMON_INPUTS) flow/pre_resize.tcl flow/pre_detail_place.tcl)
	$(call step,4_cts,$(STAGE_ORFS) do-4_1_cts do-4_cts,$(RESULTS)/4_cts.odb,\
	  $(RESULTS)/3_place.odb $(COMMON_INPUTS) flow/pre_cts.tcl flow/post_cts.tcl flow/scan_restitch.tcl flow/scan_enable_tree.tcl \
	  $(REPORT_SCRIPTS))

# ROUTING
# Global routing repairs both corners again with its own parasitics and reports in flow/post_global_route.tcl.
grt: cts
	$(call step,5_1_grt,$(STAGE_ORFS) do-5_1_grt,$(RESULTS)/5_1_grt.odb,\
	  $(RESULTS)/4_cts.odb $(COMMON_INPUTS) flow/pre_global_route.tcl flow/post_global_route.tcl $(REPORT_SCRIPTS))

route: grt
	$(call step,5_route,$(STAGE_ORFS) PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/pre_detail_route.tcl do-5_2_route do-5_3_fillcell \
	  do-5_route do-5_route.sdc,$(RESULTS)/5_route.odb,$(RESULTS)/5_1_grt.odb $(COMMON_INPUTS) flow/pre_detail_route.tcl)

# FINAL DATABASE AND GDS
# The figures are taken from the extracted parasitics, one read_spef for each corner, and the clock slew
# again with only the typical corner loaded, where its limit applies.
final: route
	$(call step,6_final,$(STAGE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(RESULTS)/6_final.gds,\
	  $(RESULTS)/5_route.odb $(COMMON_INPUTS) flow/pre_final_report.tcl)
	$(call step,6_figures,$(STAGE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_routed.tcl RUN_LOG_NAME_STEM=6_figures \
	  STAGE=6_final && $(STAGE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_routed.tcl RUN_LOG_NAME_STEM=6_figures_typical \
	  STAGE=6_final CORNERS=typical,$(REPORTS)/6_final_typical.rpt,$(RESULTS)/6_final.odb $(RESULTS)/6_final.spef \
	  $(COMMON_INPUTS) flow/report_routed.tcl $(REPORT_SCRIPTS))

# ECO
# One round on the routed database, with the parasitics that sign-off extracted from it (--only parasitics).
# It judges slew by constraints/eco_slew_margin.sdc, routes only the nets that it changes and writes its
# database in place of the fill step's output of the variant eco, so the flow's final report and GDS steps
# run on it. With nothing to mend the database passes through unchanged. Each later round (variants eco2,
# eco3 and eco4) does the same on the round before's database, with the parasitics that sign-off extracted
# from that, and routes again the nets that kept a marker of that round's detailed routing. The third and
# fourth rounds size only what their threshold passes leave missing (ECO_SIZING_MARGIN=0; flow/eco.tcl, sizing,
# says why). The variant eco4 is the configuration's own default, so the views, the whole sign-off and the own
# checks judge it.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/brunnera_sb/eco
ECO_PARASITICS = $(FLOW_WORK)/eco_parasitics
ECO_SDC = constraints/eco_slew_margin.sdc
ECO_ORFS = $(STAGE_ORFS) FLOW_VARIANT=eco
FINAL_VARIANT = eco4
FINAL_RESULTS = $(FLOW_WORK)/results/asap7/brunnera_sb/$(FINAL_VARIANT)
FINAL_REPORTS = $(FLOW_WORK)/reports/asap7/brunnera_sb/$(FINAL_VARIANT)
FINAL_ORFS = $(STAGE_ORFS) FLOW_VARIANT=$(FINAL_VARIANT)

.PHONY: eco eco2 eco3 eco4 views report-excerpt route-image drop-map signoff

eco: final
	$(call step,7_eco_parasitics,rm -rf $(ECO_PARASITICS) && taskset -c $(FLOW_CPUS) signoff run signoff/brunnera_sb.toml \
	  --only parasitics -D flow=$(FLOW_WORK) -D variant=base -j $(FLOW_THREADS) --out $(ECO_PARASITICS),\
	  $(ECO_PARASITICS)/report.json,$(RESULTS)/6_final.odb signoff/brunnera_sb.toml)
	$(call step,7_eco,$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	  ECO_SOURCE=$(CURDIR)/$(RESULTS) ECO_PARASITICS=$(CURDIR)/$(ECO_PARASITICS) TREE_SDC_FILE=$(CURDIR)/$(ECO_SDC) \
	  && $(ECO_ORFS) do-6_report do-gds,\
	  $(ECO_RESULTS)/6_final.gds,$(RESULTS)/6_final.odb $(ECO_PARASITICS)/report.json $(COMMON_INPUTS) \
	  $(REPORT_SCRIPTS) flow/eco.tcl $(ECO_SDC))

# A later round: $(1) its variant, $(2) the variant that it reads, $(3) settings of flow/eco.tcl.
define later_eco
	$(call step,7_$(1)_parasitics,rm -rf $(FLOW_WORK)/$(1)_parasitics && taskset -c $(FLOW_CPUS) signoff run \
	  signoff/brunnera_sb.toml --only parasitics -D flow=$(FLOW_WORK) -D variant=$(2) -j $(FLOW_THREADS) \
	  --out $(FLOW_WORK)/$(1)_parasitics,\
	  $(FLOW_WORK)/$(1)_parasitics/report.json,$(FLOW_WORK)/results/asap7/brunnera_sb/$(2)/6_final.gds signoff/brunnera_sb.toml)
	$(call step,7_$(1),$(STAGE_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	  ECO_SOURCE=$(CURDIR)/$(FLOW_WORK)/results/asap7/brunnera_sb/$(2) \
	  ECO_PARASITICS=$(CURDIR)/$(FLOW_WORK)/$(1)_parasitics TREE_SDC_FILE=$(CURDIR)/$(ECO_SDC) \
	  ECO_ROUTE_REPORT=7_eco_drc.rpt $(3) && $(STAGE_ORFS) FLOW_VARIANT=$(1) do-6_report do-gds,\
	  $(FLOW_WORK)/results/asap7/brunnera_sb/$(1)/6_final.gds,$(FLOW_WORK)/results/asap7/brunnera_sb/$(2)/6_final.gds \
	  $(FLOW_WORK)/$(1)_parasitics/report.json $(COMMON_INPUTS) $(REPORT_SCRIPTS) flow/eco.tcl $(ECO_SDC))
endef

eco2: eco
	$(call later_eco,eco2,eco,)

eco3: eco2
	$(call later_eco,eco3,eco2,ECO_SIZING_MARGIN=0)

eco4: eco3
	$(call later_eco,eco4,eco3,ECO_SIZING_MARGIN=0)

# HAND-OFF VIEWS
# Each Liberty view and its parasitics come from a session with that corner alone, and so does each integration
# report of a mode and corner (flow/views.tcl, VIEW=reports), written to view_reports.
VIEWS = $(FLOW_WORK)/views
VIEW_EXTRACTION = $(FLOW_WORK)/views_extraction
VIEW_REPORTS = $(FLOW_WORK)/view_reports
VIEW_RUN = $(FINAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl VIEWS_DIR=$(CURDIR)/$(VIEWS) \
  VIEW_EXTRACTION=$(CURDIR)/$(VIEW_EXTRACTION) VIEW_REPORTS=$(CURDIR)/$(VIEW_REPORTS)

views: eco4
	$(call step,8_views,rm -rf $(VIEWS) && mkdir -p $(VIEWS) && cp $(FINAL_RESULTS)/6_final.gds $(VIEWS)/brunnera_sb.gds \
	  && cp $(MONITOR_VIEWS) $(MONITOR_TYPICAL_LIB) views/monitor/thermal_droop_monitor.v $(VIEWS)/ \
	  && taskset -c $(FLOW_CPUS) signoff run signoff/brunnera_sb.toml --only parasitics -D flow=$(FLOW_WORK) -D variant=$(FINAL_VARIANT) \
	  -j $(FLOW_THREADS) --out $(VIEW_EXTRACTION) \
	  && $(VIEW_RUN) RUN_LOG_NAME_STEM=8_views_abstract VIEW=abstract \
	  && $(VIEW_RUN) RUN_LOG_NAME_STEM=8_views_func VIEW=sdc VIEW_MODE=func \
	  && $(VIEW_RUN) RUN_LOG_NAME_STEM=8_views_shift VIEW=sdc VIEW_MODE=shift \
	  && $(VIEW_RUN) RUN_LOG_NAME_STEM=8_views_slow VIEW=liberty CORNERS=slow \
	  && $(VIEW_RUN) RUN_LOG_NAME_STEM=8_views_typical VIEW=liberty CORNERS=typical \
	  && $(VIEW_RUN) RUN_LOG_NAME_STEM=8_views_fast VIEW=liberty CORNERS=fast,\
	  $(VIEWS)/brunnera_sb_fast.lib,$(FINAL_RESULTS)/6_final.gds $(COMMON_INPUTS) constraints/shift.sdc flow/views.tcl)
	$(call step,8_view_reports,rm -rf $(VIEW_REPORTS) \
	  $(foreach mode,func shift,$(foreach corner,slow typical fast,\
	  && $(VIEW_RUN) RUN_LOG_NAME_STEM=8_reports_$(mode)_$(corner) VIEW=reports VIEW_MODE=$(mode) CORNERS=$(corner))),\
	  $(VIEW_REPORTS)/shift_fast_summary.txt,$(VIEWS)/brunnera_sb_fast.lib $(COMMON_INPUTS) constraints/shift.sdc flow/views.tcl)

# The committed excerpt of the integration reports: the six summaries that make views writes, for the release
# named (runs/release_1_0_reports.txt holds release 1.0's).
REPORT_EXCERPT ?= runs/release_1_2_reports.txt
report-excerpt:
	cat $(foreach mode,func shift,$(foreach corner,slow typical fast,$(VIEW_REPORTS)/$(mode)_$(corner)_summary.txt)) \
	  > $(REPORT_EXCERPT)

# The committed picture of the routed block is drawn from the database through a DEF and the LEF views,
# since the SRAM abstracts have no GDS.
ROUTE_IMAGE_DB ?= $(FINAL_RESULTS)/6_final.odb

route-image:
	$(CHECK_RUN) $(PYTHON) flow/layout_picture.py $(ROUTE_IMAGE_DB) runs/brunnera_sb_routed.png \
	  --work $(FLOW_WORK)/layout_picture

# The committed drop maps are drawn from the whole sign-off run's static analysis.
drop-map:
	$(PYTHON) scripts/drop_map.py $(SIGNOFF_OUT) runs/brunnera_sb_drop_vdd.png --net VDD --zoom 2
	$(PYTHON) scripts/drop_map.py $(SIGNOFF_OUT) runs/brunnera_sb_drop_vss.png --net VSS --zoom 2

# SIGN-OFF
# Every level from a clean checkout to GDS, the ECO and the views, then the whole sign-off run and the
# project's own checks on the last ECO round's database.
# The judged database is the last ECO round's (FINAL_VARIANT, the configuration's own default).
# The own checks run even when sign-off fails, and the target fails if either does. SIGNOFF_ARGS=--record
# renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_ARGS ?=

signoff: views
	$(SIGNOFF) -D flow=$(FLOW_WORK) -D variant=$(FINAL_VARIANT) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS); signoff_status=$$?; \
	$(MAKE) --no-print-directory own-checks FLOW_WORK=$(FLOW_WORK) ROUTED_DB=$(FINAL_RESULTS)/6_final.odb \
	  LATEST_DB=$(FINAL_RESULTS)/6_final.odb CHECK_SPEF=$(FINAL_RESULTS)/6_final.spef; checks_status=$$?; \
	[ $$signoff_status -eq 0 ] && [ $$checks_status -eq 0 ]

# CI
ci-flow: place-report
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_check_func CHECK_MODE=func
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_check_shift CHECK_MODE=shift
	$(PYTHON) scripts/check_floorplan.py --results $(RESULTS) --config flow/config.mk
	@rm -rf $(FAULTS)/port_register_far && mkdir -p $(FAULTS)
	$(ODB_PYTHON) tests/cases/port_register_far.py $(RESULTS) $(FAULTS)/port_register_far
	$(call caught,port_register_far,$(PYTHON) scripts/check_floorplan.py --results $(FAULTS)/port_register_far \
	  --config flow/config.mk)
	$(MAKE) --no-print-directory own-check-clock-pin-skew LATEST_DB=$(RESULTS)/3_3_place_gp.odb CHECK_SPEF=
	$(call caught,clock_pin_skew_missing,CHECK_SDC=tests/cases/clock_pin_skew_missing.sdc \
	  CHECK_DB=$(RESULTS)/3_3_place_gp.odb CHECK_MODE=func CHECK_CORNER=slow $(CLOCK_SKEW_CHECK))

clean-flow:
	rm -rf $(FLOW_WORK)

# FUNCTION CHECKS
# signoff's own checks of the design, bench and mutants, on the cores that the flow leaves free.
SIGNOFF_CPUS ?= 8-14
SIGNOFF_THREADS ?= 6
SIGNOFF = taskset -c $(SIGNOFF_CPUS) signoff run signoff/brunnera_sb.toml -j $(SIGNOFF_THREADS)

.PHONY: ci ci-function ci-early ci-reset model-test model

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/ci/function

model-test:
	$(PYTHON) model/test_sb_model.py

# EARLY SIGN-OFF
# Constraints and taps on the placed database, in every mode and corner.
ci-early: ci-flow
	$(SIGNOFF) --early $(RESULTS)/3_3_place_gp.odb --out build/ci/early

# The four-state reset run and its planted faults.
ci-reset:
	$(MAKE) --no-print-directory own-check-reset-x
	@rm -rf $(FAULTS)/idle_corrected $(FAULTS)/idle_hit_assertion && mkdir -p $(FAULTS)
	mkdir -p $(FAULTS)/idle_corrected && cp -r rtl $(FAULTS)/idle_corrected/
	patch -d $(FAULTS)/idle_corrected -p1 < tests/cases/reset_x_idle_corrected.patch
	$(call caught,reset_x_idle_corrected,$(CHECK_RUN) $(PYTHON) scripts/reset_x.py --root $(FAULTS)/idle_corrected \
	  --work $(FAULTS)/reset_x_idle_corrected)
	mkdir -p $(FAULTS)/idle_hit_assertion && cp -r rtl $(FAULTS)/idle_hit_assertion/
	patch -d $(FAULTS)/idle_hit_assertion -p1 < tests/cases/reset_x_idle_hit_assertion.patch
	$(call caught,reset_x_idle_hit_assertion,$(CHECK_RUN) $(PYTHON) scripts/reset_x.py \
	  --root $(FAULTS)/idle_hit_assertion --work $(FAULTS)/reset_x_idle_hit_assertion)

# The README's test command: the flow and the function checks run side by side on separate cores.
ci:
	$(MAKE) --no-print-directory -j 2 ci-early ci-function
	$(MAKE) --no-print-directory model-test ci-reset

# PROTOCOL MODELS
# Run outside CI. Each verifier runs on four pinned cores and must finish within five minutes.
MODEL_DIR := build/model
MODEL_CPUS ?= 8-11
MODELS := sb_messages sb_pipeline

model: $(MODELS:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads 4 --deadlock-detection off --set-capacity 1073741824 --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# Deadlock detection is off because a settled model stops in a quiet state; liveness and the settling check cover it.
# A failing run keeps its trace in the .part log.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	timeout 300 taskset -c $(MODEL_CPUS) $< > $@.part 2>&1; status=$$?; \
	grep -E "failed|violated|not hit|undefined|No error found|states," $@.part; \
	if [ $$status -eq 124 ]; then echo "$*: no result within five minutes"; fi; \
	[ $$status -eq 0 ] && grep -q "No error found" $@.part
	mv $@.part $@

# OWN CHECKS
# The project's checks of the targets that the sign-off command does not measure. Each prints PASS and FAIL
# lines and exits nonzero on a miss, or with "FAIL cannot run" on an input that it cannot read or run.
CHECK_CPUS ?= 13-14
CHECK_THREADS ?= 2
CHECK_WORK = build/checks
CHECK_RUN = taskset -c $(CHECK_CPUS)
ODB_PYTHON = $(CHECK_RUN) openroad -no_init -no_splash -python -exit
SIGNOFF_OUT ?= build/signoff/brunnera_sb
FLOORPLAN_DB = $(RESULTS)/2_1_floorplan.odb
ROUTED_DB = $(RESULTS)/6_final.odb
LATEST_DB = $(firstword $(wildcard $(addprefix $(RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)) \
  $(RESULTS)/3_3_place_gp.odb)
# Extracted parasitics are read only with the routed database, and earlier ones are timed with estimated wires.
CHECK_SPEF = $(if $(filter $(ROUTED_DB),$(LATEST_DB)),$(wildcard $(RESULTS)/6_final.spef))

OWN_CHECKS = scan-shift reset-x vt-share routed-floorplan monitor-keepout monitor-ir droop-delay liberty-model clock-pin-skew

.PHONY: own-checks own-check-faults $(addprefix own-check-,$(OWN_CHECKS))

own-checks:
	@mkdir -p $(CHECK_WORK); passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory own-check-$$check > $(CHECK_WORK)/$$check.log 2>&1; then \
	    echo "PASS $$check"; passed=$$((passed + 1)); \
	  else \
	    reason=$$({ grep -m1 '^FAIL' $(CHECK_WORK)/$$check.log || tail -n 1 $(CHECK_WORK)/$$check.log; } | sed 's/^FAIL //'); \
	    echo "FAIL $$check: $$reason"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "own checks on $(LATEST_DB): $$passed passed, $$failed failed (logs in $(CHECK_WORK))"; \
	[ $$failed -eq 0 ]

own-check-scan-shift:
	$(CHECK_RUN) $(PYTHON) scripts/scan_shift.py $(LATEST_DB) --work $(CHECK_WORK)/scan_shift

own-check-reset-x:
	$(CHECK_RUN) $(PYTHON) scripts/reset_x.py --work $(CHECK_WORK)/reset_x

own-check-vt-share:
	$(CHECK_RUN) $(PYTHON) scripts/check_vt_share.py $(LATEST_DB)

own-check-routed-floorplan:
	$(CHECK_RUN) $(PYTHON) scripts/check_routed_floorplan.py $(ROUTED_DB) --floorplan $(FLOORPLAN_DB)

own-check-monitor-keepout:
	$(CHECK_RUN) $(PYTHON) scripts/check_monitor_keepout.py $(ROUTED_DB)

own-check-monitor-ir:
	$(PYTHON) scripts/check_monitor_ir.py $(SIGNOFF_OUT)/ir

own-check-droop-delay:
	CHECK_DB=$(LATEST_DB) CHECK_SPEF=$(CHECK_SPEF) $(CHECK_RUN) openroad -no_init -no_splash -threads $(CHECK_THREADS) \
	  -exit scripts/check_droop_delay.tcl

# The slow view at SS and the fast view at FF, each loaded in a session of its own and timed in a one-instance
# top against the func constraints, with the mean clock arrivals and the untimed port checks that make views
# wrote with the views (scripts/check_liberty_model.tcl). It judges the views as they stand and does not
# build them.
LIBERTY_CHECK = $(CHECK_RUN) sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_liberty_model.tcl
LIBERTY_CHECK_WORK = $(CHECK_WORK)/liberty_model

.PHONY: liberty-check

own-check-liberty-model: liberty-check

liberty-check:
	@mkdir -p $(LIBERTY_CHECK_WORK); status=0; \
	for corner in slow fast; do \
	  log=$(LIBERTY_CHECK_WORK)/$$corner.log; \
	  CHECK_LIB=$(VIEWS)/brunnera_sb_$$corner.lib CHECK_REPORTS=$(VIEW_REPORTS) CHECK_CORNER=$$corner \
	    CHECK_WORK=$(LIBERTY_CHECK_WORK) $(LIBERTY_CHECK) > $$log 2>&1; code=$$?; \
	  grep '^PASS\|^FAIL' $$log; \
	  if [ $$code -ne 0 ]; then \
	    status=1; \
	    grep -q '^FAIL' $$log || echo "FAIL cannot run: the $$corner check stopped with status $$code, see $$log"; \
	  fi; \
	done; \
	exit $$status

# The uncertainty between clk_core and clk_reg, with the chip's pin skew, and the slack of the paths between
# them, in each mode and corner in a session of its own (scripts/check_clock_pin_skew.tcl).
CLOCK_SKEW_CHECK = FLOW_HOME=$(FLOW_HOME) $(CHECK_RUN) openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit \
  scripts/check_clock_pin_skew.tcl
CLOCK_SKEW_WORK = $(CHECK_WORK)/clock_pin_skew

own-check-clock-pin-skew:
	@mkdir -p $(CLOCK_SKEW_WORK); status=0; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    log=$(CLOCK_SKEW_WORK)/$${mode}_$$corner.log; \
	    CHECK_DB=$(LATEST_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	      $(CLOCK_SKEW_CHECK) > $$log 2>&1; code=$$?; \
	    grep '^PASS\|^FAIL' $$log; \
	    if [ $$code -ne 0 ]; then \
	      status=1; \
	      grep -q '^FAIL' $$log || echo "FAIL cannot run: the $$mode $$corner check stopped with status $$code, see $$log"; \
	    fi; \
	  done; \
	done; \
	exit $$status

# PLANTED FAULTS
# Each own check must fail on its fault in tests/cases, by a miss and not by an input that it cannot run.
# The database faults are copies of the latest database.
FAULTS = $(CHECK_WORK)/faults

# $(1) fault name, $(2) the check on the faulty input
define caught
	@if $(2) > $(FAULTS)/$(1).log 2>&1; then echo "FAIL fault $(1): the check passed"; exit 1; fi
	@if grep -q "^FAIL cannot run" $(FAULTS)/$(1).log || ! grep -q "^FAIL" $(FAULTS)/$(1).log; then \
	  echo "FAIL fault $(1): the check did not run, see $(FAULTS)/$(1).log"; exit 1; fi
	@echo "PASS fault $(1) caught: $$(grep -m1 '^FAIL' $(FAULTS)/$(1).log)"
endef

own-check-faults:
	@rm -rf $(FAULTS) && mkdir -p $(FAULTS)
	$(ODB_PYTHON) tests/cases/scan_gate_tied_low.py $(LATEST_DB) $(FAULTS)/scan_gate_tied_low.odb
	$(call caught,scan_gate_tied_low,$(CHECK_RUN) $(PYTHON) scripts/scan_shift.py $(FAULTS)/scan_gate_tied_low.odb \
	  --work $(FAULTS)/scan_shift)
	mkdir -p $(FAULTS)/lost_reset && cp -r rtl $(FAULTS)/lost_reset/
	patch -d $(FAULTS)/lost_reset -p1 < tests/cases/reset_x_lost_state_reset.patch
	$(call caught,reset_x_lost_state_reset,$(CHECK_RUN) $(PYTHON) scripts/reset_x.py --root $(FAULTS)/lost_reset \
	  --work $(FAULTS)/reset_x)
	mkdir -p $(FAULTS)/idle_corrected && cp -r rtl $(FAULTS)/idle_corrected/
	patch -d $(FAULTS)/idle_corrected -p1 < tests/cases/reset_x_idle_corrected.patch
	$(call caught,reset_x_idle_corrected,$(CHECK_RUN) $(PYTHON) scripts/reset_x.py --root $(FAULTS)/idle_corrected \
	  --work $(FAULTS)/reset_x)
	mkdir -p $(FAULTS)/idle_hit_assertion && cp -r rtl $(FAULTS)/idle_hit_assertion/
	patch -d $(FAULTS)/idle_hit_assertion -p1 < tests/cases/reset_x_idle_hit_assertion.patch
	$(call caught,reset_x_idle_hit_assertion,$(CHECK_RUN) $(PYTHON) scripts/reset_x.py \
	  --root $(FAULTS)/idle_hit_assertion --work $(FAULTS)/reset_x)
	$(call caught,clock_pin_skew_missing,CHECK_SDC=tests/cases/clock_pin_skew_missing.sdc CHECK_DB=$(LATEST_DB) \
	  CHECK_SPEF=$(CHECK_SPEF) CHECK_MODE=func CHECK_CORNER=slow $(CLOCK_SKEW_CHECK))
	$(call caught,vt_share_over,$(PYTHON) scripts/check_vt_share.py tests/cases/vt_share_over.v)
	$(ODB_PYTHON) tests/cases/routed_floorplan_faults.py $(LATEST_DB) $(FAULTS)/routed_floorplan.odb
	$(call caught,routed_floorplan_faults,$(CHECK_RUN) $(PYTHON) scripts/check_routed_floorplan.py \
	  $(FAULTS)/routed_floorplan.odb --floorplan $(FLOORPLAN_DB))
	$(ODB_PYTHON) tests/cases/monitor_keepout_case.py $(LATEST_DB) $(FAULTS)/keepout_fault.odb --fault
	$(call caught,monitor_keepout_case,$(CHECK_RUN) $(PYTHON) scripts/check_monitor_keepout.py $(FAULTS)/keepout_fault.odb)
	$(call caught,monitor_ir_over,$(PYTHON) scripts/check_monitor_ir.py tests/cases/monitor_ir_over)
	CASE_SOURCE=$(LATEST_DB) CASE_TARGET=$(FAULTS)/droop_slow.odb $(CHECK_RUN) openroad -no_init -no_splash -exit \
	  tests/cases/droop_path_slow.tcl
	$(call caught,droop_path_slow,CHECK_DB=$(FAULTS)/droop_slow.odb $(CHECK_RUN) openroad -no_init -no_splash \
	  -threads $(CHECK_THREADS) -exit scripts/check_droop_delay.tcl)
	$(PYTHON) tests/cases/liberty_model_fault.py $(VIEWS)/brunnera_sb_slow.lib $(FAULTS)/liberty_arc_removed.lib \
	  mac_valid --remove
	$(call caught,liberty_arc_removed,CHECK_LIB=$(FAULTS)/liberty_arc_removed.lib CHECK_REPORTS=$(VIEW_REPORTS) \
	  CHECK_CORNER=slow CHECK_WORK=$(FAULTS)/liberty_model $(LIBERTY_CHECK))
	$(PYTHON) tests/cases/liberty_model_fault.py $(VIEWS)/brunnera_sb_slow.lib $(FAULTS)/liberty_arc_late.lib \
	  eng_valid --later 1111
	$(call caught,liberty_arc_late,CHECK_LIB=$(FAULTS)/liberty_arc_late.lib CHECK_REPORTS=$(VIEW_REPORTS) \
	  CHECK_CORNER=slow CHECK_WORK=$(FAULTS)/liberty_model $(LIBERTY_CHECK))
