SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

DESIGN := gaspeite_esc
BLOCK_DIR := flow/$(DESIGN)
FLOW_LIB := flow/lib
RESULTS ?= build/flow
LOGS := $(RESULTS)/logs
REPORTS := $(RESULTS)/reports

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# design sources and constraints
DESIGN_JSON ?= design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))')
else
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
RTL_INCLUDES ?=
endif
SDC ?= constraints/$(DESIGN).func.sdc
SHIFT_SDC ?= constraints/$(DESIGN).shift.sdc
SDC_FILES := $(SDC) $(SHIFT_SDC) $(wildcard constraints/$(DESIGN).common.sdc)
SDC_DIR ?= /opt/signoff
FLOORPLAN_TCL ?= $(BLOCK_DIR)/floorplan.tcl
PDN_TCL ?= $(BLOCK_DIR)/pdn.tcl
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

SYNTH_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef

export BLOCK_DIR FLOW_LIB RESULTS SDC SHIFT_SDC FLOORPLAN_TCL PDN_TCL

SETUP := $(BLOCK_DIR)/setup.tcl $(FLOW_LIB)/load.tcl

# a stamp is rewritten only when the checksums of its inputs change, so stages follow content, not dates
define stamp
	@mkdir -p $(dir $@) $(LOGS) $(REPORTS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# run a stage, keep its log and its run time
define run
	@echo "$(1): running, log in $(LOGS)/$(1).log"
	@start=$$(date +%s); \
	  if ! $(2) > $(LOGS)/$(1).log 2>&1; then tail -n 30 $(LOGS)/$(1).log; echo "$(1): failed"; exit 1; fi; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(LOGS)/$(1).time
endef

.PHONY: all synth units floorplan gplace spares place checks picture cts groute route final stream seal gds views \
  xcheck signoff-function clock-report port-report floorplan-check spare-report pads-check pads pads-check-final ci readme-picture density \
  equivalence early ci-flow signoff bench case-period fwd-delay scan-test power-estimate power-split worst-path detour-report period-survey tree-margins clean FORCE

all: place

# synthesis
$(RESULTS)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(SYNTH_LIBS),$(DESIGN) $(RTL_INCLUDES))

$(RESULTS)/synth.v: $(RESULTS)/synth.stamp
	@rm -rf $(RESULTS)/synth_stages
	$(call run,synth,SYNTH_THREADS=$(LAYOUT_THREADS) SYNTH_TOP=$(DESIGN) SYNTH_FILES="$(RTL_FILES)" \
	  SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) \
	  SYNTH_SDC=$(SDC) SYNTH_SDC_DIR=$(SDC_DIR) SYNTH_STAGES=$(RESULTS)/synth_stages \
	  SYNTH_REPORTS=$(REPORTS) SYNTH_OUT=$@ $(SYNTH))
	@tclsh $(FLOW_LIB)/units.tcl $@ | tee $(REPORTS)/synth_units.rpt

synth: $(RESULTS)/synth.v

units: $(RESULTS)/synth.v
	@tclsh $(FLOW_LIB)/units.tcl $<

# floorplan, scan flops and power grid
$(RESULTS)/floorplan.stamp: FORCE | $(RESULTS)/synth.v
	$(call stamp,$| $(SETUP) $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/floorplan.tcl $(FLOORPLAN_TCL) $(PDN_TCL) $(SDC_FILES))

$(RESULTS)/floorplan.odb: $(RESULTS)/floorplan.stamp
	$(call run,floorplan,$(LAYOUT) $(FLOW_LIB)/floorplan.tcl)

floorplan: $(RESULTS)/floorplan.odb

# global placement and scan stitching
$(RESULTS)/gplace.stamp: FORCE | $(RESULTS)/floorplan.odb
	$(call stamp,$| $(SETUP) $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/gplace.tcl $(SDC_FILES))

$(RESULTS)/gplace.odb: $(RESULTS)/gplace.stamp
	$(call run,gplace,$(LAYOUT) $(FLOW_LIB)/gplace.tcl)

gplace: $(RESULTS)/gplace.odb

# spare cells in fixed clusters over the rows
$(RESULTS)/spares.stamp: FORCE | $(RESULTS)/gplace.odb
	$(call stamp,$| $(SETUP) $(FLOW_LIB)/spares.tcl $(BLOCK_DIR)/spares.tcl)

$(RESULTS)/spares.odb: $(RESULTS)/spares.stamp
	$(call run,spares,$(LAYOUT) $(FLOW_LIB)/spares.tcl)

spares: $(RESULTS)/spares.odb

# design rules and detailed placement
$(RESULTS)/place.stamp: FORCE | $(RESULTS)/spares.odb
	$(call stamp,$| $(SETUP) $(FLOW_LIB)/place.tcl $(SDC_FILES))

$(RESULTS)/place.odb: $(RESULTS)/place.stamp
	$(call run,place,$(LAYOUT) $(FLOW_LIB)/place.tcl)
	$(call run,place_picture,$(PICTURE) $(FLOW_LIB)/picture.tcl)

place: $(RESULTS)/place.odb

picture: $(RESULTS)/place.odb
	$(call run,place_picture,$(PICTURE) $(FLOW_LIB)/picture.tcl)

# the small picture of the README, from the last stage that has a DEF
README_PICTURE_STAGE ?= final
readme-picture:
	$(call run,readme_picture,PICTURE_STAGE=$(README_PICTURE_STAGE) PICTURE_WIDTH=1000 PICTURE_OUT=doc/layout.png \
	  $(PICTURE) $(FLOW_LIB)/picture.tcl)

# request and return paths of every bank on the final database, with the cycles of the latency simulation;
# BANK_TABLE_LAYOUT names the commit and run that built the database
BANK_TABLE_LAYOUT ?= commit $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- || echo ' with local changes')
bank-table:
	@mkdir -p $(LOGS)
	$(call run,latency,OBJ_DIR=$(abspath $(RESULTS))/latency bash tests/latency/run.sh)
	$(call run,bank_table,LATENCY_LOG=$(LOGS)/latency.log BANK_TABLE=doc/bank_table.rst BANK_TABLE_LAYOUT="$(BANK_TABLE_LAYOUT)" \
	  $(LAYOUT) $(FLOW_LIB)/bank_table.tcl)

# checks of the placed design: constraints, macros and supplies
$(RESULTS)/checks.ok: $(RESULTS)/gplace.odb $(FLOW_LIB)/checks.tcl
	@rm -f $@
	$(call run,checks,$(LAYOUT_STRICT) $(FLOW_LIB)/checks.tcl)
	@touch $@

checks: $(RESULTS)/checks.ok

# clock trees and timing repair
$(RESULTS)/cts.stamp: FORCE | $(RESULTS)/place.odb
	$(call stamp,$| $(SETUP) $(BLOCK_DIR)/clock.tcl $(FLOW_LIB)/cts.tcl $(SDC_FILES))

$(RESULTS)/cts.odb: $(RESULTS)/cts.stamp
	$(call run,cts,$(LAYOUT) $(FLOW_LIB)/cts.tcl)

cts: $(RESULTS)/cts.odb

# global route, antenna diodes and repair
$(RESULTS)/groute.stamp: FORCE | $(RESULTS)/cts.odb
	$(call stamp,$| $(SETUP) $(FLOW_LIB)/groute.tcl $(SDC_FILES))

$(RESULTS)/groute.odb: $(RESULTS)/groute.stamp
	$(call run,groute,$(LAYOUT) $(FLOW_LIB)/groute.tcl)

groute: $(RESULTS)/groute.odb

# detailed route
$(RESULTS)/route.stamp: FORCE | $(RESULTS)/groute.odb
	$(call stamp,$| $(SETUP) $(FLOW_LIB)/route.tcl)

$(RESULTS)/route.odb: $(RESULTS)/route.stamp
	$(call run,route,$(LAYOUT) $(FLOW_LIB)/route.tcl)

route: $(RESULTS)/route.odb

# fill, final database and reports
$(RESULTS)/final.stamp: FORCE | $(RESULTS)/route.odb
	$(call stamp,$| $(SETUP) $(FLOW_LIB)/final.tcl $(wildcard $(BLOCK_DIR)/eco*.tcl) $(SDC_FILES))

$(RESULTS)/final.odb: $(RESULTS)/final.stamp
	$(call run,final,$(LAYOUT) $(FLOW_LIB)/final.tcl)

final: $(RESULTS)/final.odb

# layout stream of the database, then the seal ring and fill in its top cell
GDS := $(RESULTS)/$(DESIGN).gds
STREAM := $(RESULTS)/stream.gds
SEAL := $(RESULTS)/sealring.gds
GDS_LEFS := $(TECH_LEF) $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_io/lef/sg13g2_io.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
GDS_CELLS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
  $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_MAP := $(KIT_KLAYOUT)/tech/sg13g2.map

$(STREAM): $(RESULTS)/final.odb $(FLOW_LIB)/gds.py
	$(call run,gds,$(KLAYOUT) -zz -rd def=$(RESULTS)/final.def -rd out=$@ -rd top=$(DESIGN) -rd map=$(GDS_MAP) \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -r $(FLOW_LIB)/gds.py)

# the kit's seal ring, drawn as large as the die of the DEF
$(SEAL): $(RESULTS)/final.odb
	$(call run,seal,PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit; exit}' $(RESULTS)/final.def) \
	  -rd height=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print $$8 / unit; exit}' $(RESULTS)/final.def) \
	  -rd output=$@)

$(GDS): $(STREAM) $(SEAL) $(FLOW_LIB)/fill.py $(FLOW_LIB)/fill_rules.py
	$(call run,fill,$(KLAYOUT) -zz -rd input=$(STREAM) -rd seal=$(SEAL) -rd out=$@ -rd top=$(DESIGN) \
	  -rd threads=$(LAYOUT_THREADS) -r $(FLOW_LIB)/fill.py)

stream: $(STREAM)
seal: $(SEAL)
gds: $(GDS)

# hand-off views: LEF, Liberty and SPEF for each corner, netlist, SDC and GDS
VIEWS := build/views
views: $(GDS)
	@mkdir -p $(VIEWS)
	$(call run,views_slow,CORNER=slow VIEWS=$(VIEWS) $(LAYOUT) $(FLOW_LIB)/views.tcl)
	$(call run,views_fast,CORNER=fast VIEWS=$(VIEWS) $(LAYOUT) $(FLOW_LIB)/views.tcl)
	$(call run,views_typ,CORNER=typ VIEWS=$(VIEWS) $(LAYOUT) $(FLOW_LIB)/views.tcl)
	cp $(GDS) $(VIEWS)/$(DESIGN).gds

# clock insertion delay and skew of the routed design, one corner a session, and the share of gated flops
clock-report: $(RESULTS)/final.odb
	$(call run,clock_report_slow,CORNER=slow $(LAYOUT) $(FLOW_LIB)/clock_report.tcl)
	$(call run,clock_report_fast,CORNER=fast $(LAYOUT) $(FLOW_LIB)/clock_report.tcl)
	$(call run,gating_report,$(LAYOUT) $(FLOW_LIB)/gating_report.tcl)
	@cat $(REPORTS)/clock_insertion_slow.rpt; tail -n +2 $(REPORTS)/clock_insertion_fast.rpt; cat $(REPORTS)/clock_gating.rpt

# slack of every port budget of the routed design, one corner a session
port-report: $(RESULTS)/final.odb
	$(call run,port_report_slow,CORNER=slow $(LAYOUT) $(FLOW_LIB)/port_report.tcl)
	$(call run,port_report_fast,CORNER=fast $(LAYOUT) $(FLOW_LIB)/port_report.tcl)
	@cat $(REPORTS)/port_timing_slow.rpt; tail -n +2 $(REPORTS)/port_timing_fast.rpt

# power of a stage on the activity of a sign-off run's workload, split into the power chapter's
# groups; an estimate for judging clock trees before routing, which fails without the activity
# file (by default that of make signoff)
STAGE ?= cts
ACTIVITY ?= build/signoff/full/activity/activity.tcl
power-estimate: $(RESULTS)/$(STAGE).odb
	$(call run,stage_def_$(STAGE),STAGE=$(STAGE) $(LAYOUT) $(FLOW_LIB)/stage_def.tcl)
	$(call run,power_estimate_$(STAGE),STAGE=$(STAGE) ACTIVITY=$(ACTIVITY) $(OPENROAD) -no_init -no_splash \
	  -threads $(TOOL_THREADS) -exit $(FLOW_LIB)/power_estimate.tcl)
	@cat $(REPORTS)/power_estimate_$(STAGE).rpt

# power of a sign-off run by group, tree level and clock
POWER_RUN ?= build/signoff/full
power-split:
	python3 $(FLOW_LIB)/power_split.py --run $(POWER_RUN) --netlist $(RESULTS)/final.v \
	  --out $(REPORTS)/power_split_$(notdir $(POWER_RUN)).rpt

# worst setup path of the function mode with the same endpoint's shift-mode hold, and the clock gate
# and bank pin margins of the routed design, one corner a session; PATH_FROM and PATH_TO pick a path
# SPEF (sign-off's extraction, say) replaces final.spef at the slow corner. It holds one corner's
# parasitics, so the fast run is given an empty SPEF and keeps the flow's own.
worst-path: $(RESULTS)/final.odb
	$(call run,worst_path_slow,CORNER=slow SPEF=$(SPEF) $(LAYOUT) $(FLOW_LIB)/worst_path.tcl)
	$(call run,worst_path_fast,CORNER=fast SPEF= $(LAYOUT) $(FLOW_LIB)/worst_path.tcl)
	@grep -h 'worst function path' $(REPORTS)/worst_path_slow.rpt $(REPORTS)/worst_path_fast.rpt
	@grep -h '^worst \(register\|flop\) path' $(REPORTS)/worst_path_slow.rpt

# routed length against pin half-perimeter of the bank macro nets, their chains and the critical nets,
# with the critical wire in the channels between the banks
detour-report: $(RESULTS)/final.odb
	$(call run,detour_report,CORNER=slow SPEF=$(SPEF) $(LAYOUT) $(FLOW_LIB)/detour_report.tcl)
	@sed -n '/^channels between/,/^$$/p; /^bank macro chains/,/^$$/p; /^critical nets/,/^$$/p' \
	  $(REPORTS)/detour_report.rpt
	@grep -h '^detours:' $(REPORTS)/detour_report.rpt

# worst path of every function-mode endpoint by path class, with a slack histogram: setup at the slow
# corner, hold at the fast one; SPEF_SLOW and SPEF_FAST name another extraction of each corner
period-survey: $(RESULTS)/final.odb
	$(call run,period_survey_slow,CORNER=slow SPEF=$(SPEF_SLOW) $(LAYOUT) $(FLOW_LIB)/period_survey.tcl)
	$(call run,period_survey_fast,CORNER=fast SPEF=$(SPEF_FAST) $(LAYOUT) $(FLOW_LIB)/period_survey.tcl)
	@sed -n '/^class/,/^$$/p' $(REPORTS)/period_survey_slow.rpt $(REPORTS)/period_survey_fast.rpt

tree-margins: $(RESULTS)/final.odb
	$(call run,tree_margins_slow,CORNER=slow $(LAYOUT) $(FLOW_LIB)/tree_margins.tcl)
	$(call run,tree_margins_fast,CORNER=fast $(LAYOUT) $(FLOW_LIB)/tree_margins.tcl)
	@cat $(REPORTS)/tree_margins_slow.rpt; tail -n +2 $(REPORTS)/tree_margins_fast.rpt

# equivalence of the last netlist of the placement flow with the RTL
EQUIVALENCE_NETLIST ?= $(RESULTS)/gplace.v
EQUIVALENCE_WORK ?= build/equivalence
EQUIVALENCE_LOG ?= equivalence
EQUIVALENCE_NEEDS ?= $(RESULTS)/gplace.odb
equivalence: $(EQUIVALENCE_NEEDS)
	$(call run,$(EQUIVALENCE_LOG),RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" TOP=$(DESIGN) \
	  NETLIST=$(EQUIVALENCE_NETLIST) STAGES=$(RESULTS)/synth_stages PAD_MODELS=tests/equivalence/pads.v \
	  SUPPLY_PAD_MODELS=tests/equivalence/supply_pads.v \
	  LIBS="$(filter-out %sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SYNTH_LIBS))" \
	  WORK=$(EQUIVALENCE_WORK) THREADS=$(TOOL_THREADS) $(EQUIVALENCE))

# sign-off of the constraints on the placed design
early: $(RESULTS)/gplace.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RESULTS)/gplace.def --out build/signoff/early -j $(TOOL_THREADS)

ci-flow: checks
	$(MAKE) equivalence
	$(MAKE) scan-test
	$(MAKE) early

# whole sign-off, with the flow's own checks of its final netlist, layout and placement; it runs long,
# so start it with nohup or in the background and read build/signoff-full.log; SIGNOFF_FLAGS passes
# options to the run (--record writes its figures to runs/signoff.csv)
signoff: $(GDS)
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(RESULTS)/final.v
	$(MAKE) scan-test SCAN_NETLIST=$(RESULTS)/final.v
	$(MAKE) pads-check-final
	$(MAKE) floorplan-check
	$(MAKE) spare-report
	$(MAKE) case-period
	@mkdir -p build
	status=0; $(SIGNOFF) run $(SIGNOFF_CONFIG) --out build/signoff/full -j $(TOOL_THREADS) $(SIGNOFF_FLAGS) > build/signoff-full.log 2>&1 || status=$$?; \
	  tail -n 5 build/signoff-full.log; exit $$status
	$(MAKE) eco-signoff

bench:
	bash tb/run.sh

# every committed bench case against the case generator at the core period it runs at; fails if it
# passes the cases written at 10 ns
case-period:
	bash tests/case_period/run.sh

# forwarding delay of every judged frame of cuts and workload at core periods of 9 and 10 ns
fwd-delay:
	bash tests/fwd_delay/run.sh

# four-state run from reset
xcheck:
	SIMULATE="$(SIMULATE)" bash tests/xcheck/run.sh

# function checks of sign-off: lock, design, testbench, mutants and coverage
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(TOOL_THREADS)

# legalized placement against the floorplan targets, and the pad ring against the pad table; global
# placement leaves its timing buffers where it computed them, halos included, until legalization
floorplan-check: $(RESULTS)/place.odb
	FLOORPLAN_DEF=$(RESULTS)/place.def $(OPENROAD) -no_init -no_splash -exit tests/floorplan/check_floorplan.tcl

# spares of the final layout by cluster and kind, their ties and reach, and the report's damaged copies
# SPARE_TABLE=doc/spare_table.rst writes the hand-off's table; SPARE_LAYOUT names the commit and run
SPARE_TABLE ?= $(REPORTS)/spares.rst
SPARE_LAYOUT ?= commit $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- || echo ' with local changes')
spare-report: $(RESULTS)/final.odb
	python3 tests/spares/report.py --def $(RESULTS)/final.def --list $(RESULTS)/spares.txt \
	  --rst $(SPARE_TABLE) --label "the final DEF of $(SPARE_LAYOUT)"
	bash tests/spares/check_fails.sh $(RESULTS)/final.def $(RESULTS)/spares.txt

pads-check: $(RESULTS)/place.odb
	python3 tests/pads/check_pads.py --def $(RESULTS)/place.def

# pad list and bonding diagram from the final GDS, and their check against it with its damaged copies
PADS_LAYOUT ?= commit $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- || echo ' with local changes')
pads: $(GDS)
	python3 flow/lib/pads.py --gds $(GDS) --layout "$(PADS_LAYOUT)"

# density of each filled layer over the die and in 800 um windows at a 400 um step, as the kit's deck counts it
density: $(GDS)
	python3 $(FLOW_LIB)/density.py $(GDS)

pads-check-final: $(GDS)
	python3 tests/pads/check_pads.py --gds $(GDS)
	python3 tests/pads/check_pads.py --gds $(GDS) --self-test

# continuous integration, as .ci/run calls it
ci:
	bash tests/ci.sh

# shift through every chain of the last stitched netlist
SCAN_NETLIST ?= $(RESULTS)/gplace.v
SCAN_WORK ?= $(RESULTS)/scan
SCAN_LOG ?= scan_test
SCAN_NEEDS ?= $(RESULTS)/gplace.odb
scan-test: $(SCAN_NEEDS)
	$(call run,$(SCAN_LOG),SIMULATE="$(SIMULATE)" SCAN_WORK=$(SCAN_WORK) bash tests/scan/run.sh $(SCAN_NETLIST) $(RESULTS)/scan_chains.txt)
	@tail -n 3 $(LOGS)/$(SCAN_LOG).log

# release 5.1: the metal-only change on the routed 5.0 database
ECO := build/eco
ECO_RESULTS := $(ECO)/flow
ECO_SRC := $(ECO)/src
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_SYNTH := $(ECO)/synth
ECO_LOGS := $(ECO_RESULTS)/logs
ECO_REPORTS := $(ECO_RESULTS)/reports
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_SCRIPT := eco/sync_trigger.tcl
ECO_LAYERS := Metal1-Metal3
ECO_ROUTE_LAYERS := Metal1 Metal2 Metal3 Via1 Via2
ECO_GDS := $(ECO_RESULTS)/$(DESIGN).gds
ECO_ENV := RESULTS=$(ECO_RESULTS) ECO_FROM=$(RESULTS) ECO_LAYERS=$(ECO_LAYERS)
ECO_LOCKED := $(sort $(wildcard rtl/*.v tb/*.sv model/*.py tests/cases/*/*)) design.json
ECO_EDIT := $(ECO_SCRIPT) $(FLOW_LIB)/eco_lib.tcl $(BLOCK_DIR)/setup.tcl

define eco_run
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@echo "$(1): running, log in $(ECO_LOGS)/$(1).log"
	@start=$$(date +%s); \
	  if ! $(2) > $(ECO_LOGS)/$(1).log 2>&1; then tail -n 30 $(ECO_LOGS)/$(1).log; echo "$(1): failed"; exit 1; fi; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(ECO_LOGS)/$(1).time
endef

.PHONY: eco-src eco-synth eco eco-timing eco-gds eco-equivalence eco-scan-test eco-pads-check eco-spare-report \
  mask-table rebuild-check eco-picture eco-case-period eco-bench eco-signoff-function eco-signoff

# patched copies of the frozen sources; fails where a patch no longer applies
$(ECO)/src.stamp: FORCE
	$(call stamp,eco/apply.sh $(wildcard eco/*.patch) $(ECO_LOCKED))

$(ECO_DESIGN): $(ECO)/src.stamp
	bash eco/apply.sh $(ECO_SRC)

eco-src: $(ECO_DESIGN)

# the patched RTL resynthesized, the reference of the netlist proof in sign-off
eco-synth: $(ECO_DESIGN)
	$(MAKE) synth RESULTS=$(ECO_SYNTH) DESIGN_JSON=$(ECO_DESIGN)

# rewiring on the 5.0 database, the touched nets routed with every other wire held, and the splice
$(ECO_RESULTS)/edit.stamp: FORCE | $(RESULTS)/final.odb
	@mkdir -p $(ECO_RESULTS)
	$(call stamp,$| $(RESULTS)/spares.txt $(ECO_EDIT))

$(ECO_RESULTS)/edit.def: $(ECO_RESULTS)/edit.stamp
	$(call eco_run,eco_edit,$(ECO_ENV) $(LAYOUT) $(ECO_SCRIPT))

$(ECO_RESULTS)/eco_routed.def: $(ECO_RESULTS)/edit.def $(FLOW_LIB)/eco_route.tcl
	$(call eco_run,eco_route,$(ECO_ENV) $(LAYOUT) $(FLOW_LIB)/eco_route.tcl)

$(ECO_RESULTS)/final.def: $(ECO_RESULTS)/eco_routed.def $(FLOW_LIB)/eco_splice.py
	python3 $(FLOW_LIB)/eco_splice.py --edited $(ECO_RESULTS)/edit.def --routed $(ECO_RESULTS)/eco_routed.def \
	  --nets $(ECO_RESULTS)/eco_nets.txt --start $(RESULTS)/final.def \
	  --layers "$(ECO_ROUTE_LAYERS)" --out $@.tmp
	mv $@.tmp $@

$(ECO_RESULTS)/final.odb: $(ECO_RESULTS)/final.def $(FLOW_LIB)/eco_final.tcl
	cp $(RESULTS)/spares.txt $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/
	$(call eco_run,eco_final,$(ECO_ENV) $(LAYOUT) $(FLOW_LIB)/eco_final.tcl)

eco: $(ECO_RESULTS)/final.odb

# slack of both modes, and the worst paths through the touched nets, one corner a session
eco-timing: $(ECO_RESULTS)/final.odb
	$(call eco_run,eco_timing_slow,$(ECO_ENV) CORNER=slow $(LAYOUT) $(FLOW_LIB)/eco_timing.tcl)
	$(call eco_run,eco_timing_fast,$(ECO_ENV) CORNER=fast $(LAYOUT) $(FLOW_LIB)/eco_timing.tcl)
	@head -n 2 $(ECO_REPORTS)/eco_timing_slow.rpt $(ECO_REPORTS)/eco_timing_fast.rpt

# the stream of the changed DEF, with the 5.0 seal ring and fill, the touched layers' fill drawn again
$(ECO_RESULTS)/stream.gds: $(ECO_RESULTS)/final.odb $(FLOW_LIB)/gds.py
	$(call eco_run,eco_gds,$(KLAYOUT) -zz -rd def=$(ECO_RESULTS)/final.def -rd out=$@ -rd top=$(DESIGN) -rd map=$(GDS_MAP) \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -r $(FLOW_LIB)/gds.py)

ECO_FILL_LAYERS := Metal1 Metal2 Metal3
$(ECO_GDS): $(ECO_RESULTS)/stream.gds $(SEAL) $(GDS) $(FLOW_LIB)/eco_fill.py $(FLOW_LIB)/fill_rules.py
	$(call eco_run,eco_fill,$(KLAYOUT) -zz -rd input=$(ECO_RESULTS)/stream.gds -rd seal=$(SEAL) -rd base=$(GDS) \
	  -rd layers="$(ECO_FILL_LAYERS)" -rd out=$@ -rd top=$(DESIGN) -rd threads=$(LAYOUT_THREADS) -r $(FLOW_LIB)/eco_fill.py)

eco-gds: $(ECO_GDS)

# layer by layer comparison of the 5.0 and 5.1 streams; MASK_TABLE=doc/masks.rst writes the hand-off's table
MASK_TABLE ?= $(ECO_REPORTS)/masks.rst
MASK_LAYOUT ?= commit $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- || echo ' with local changes')
MASK_OLD_RUN ?= the 5.0 build of $(MASK_LAYOUT)
MASK_NEW_RUN ?= the ECO on that build
MASK_CHANGES := Metal1 Metal2 Metal3 Via1 Via2
mask-table: $(ECO_GDS)
	python3 $(FLOW_LIB)/mask_table.py $(GDS) $(ECO_GDS) --old-run "$(MASK_OLD_RUN)" --new-run "$(MASK_NEW_RUN)" \
	  --allow "$(MASK_CHANGES)" --rst $(MASK_TABLE) --threads $(TOOL_THREADS)
	sh tests/masks/check_fails.sh $(GDS)

# the rebuilt 5.0 database and GDS against a released build's (RELEASED names its folder), no layer may differ
rebuild-check: $(GDS)
	@test -n "$(RELEASED)" || { echo "rebuild-check: RELEASED names no folder"; exit 1; }
	cmp $(RESULTS)/final.def $(RELEASED)/final.def
	python3 $(FLOW_LIB)/mask_table.py $(RELEASED)/$(DESIGN).gds $(GDS) --old-run "$(RELEASED)" --new-run "the rebuild" \
	  --allow "" --rst $(REPORTS)/rebuild_masks.rst --threads $(TOOL_THREADS)

# Both run on the 5.0 build as it stands: with the patched RTL named, the 5.0 stages behind them would
# otherwise be synthesized and placed again from it.
eco-equivalence: $(ECO_RESULTS)/final.odb $(ECO_DESIGN)
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(ECO_RESULTS)/final.v EQUIVALENCE_WORK=$(ECO)/equivalence \
	  EQUIVALENCE_LOG=equivalence_eco DESIGN_JSON=$(ECO_DESIGN) EQUIVALENCE_NEEDS=

eco-scan-test: $(ECO_RESULTS)/final.odb
	$(MAKE) scan-test SCAN_NETLIST=$(ECO_RESULTS)/final.v SCAN_WORK=$(ECO_RESULTS)/scan SCAN_LOG=scan_test_eco SCAN_NEEDS=

eco-pads-check: $(ECO_GDS)
	python3 tests/pads/check_pads.py --gds $(ECO_GDS)
	python3 tests/pads/check_pads.py --gds $(ECO_GDS) --self-test

eco-spare-report: $(ECO_RESULTS)/final.odb
	python3 tests/spares/report.py --def $(ECO_RESULTS)/final.def --list $(ECO_RESULTS)/spares.txt \
	  --used $(ECO_RESULTS)/eco_spares.txt --rst $(ECO_REPORTS)/spares.rst --label "the final DEF of the ECO on $(SPARE_LAYOUT)"
	SPARE_USED=$(ECO_RESULTS)/eco_spares.txt bash tests/spares/check_fails.sh $(ECO_RESULTS)/final.def $(ECO_RESULTS)/spares.txt

# the die with the touched nets' wiring alone, and boxes round the used spares
ECO_PICTURE ?= $(ECO_REPORTS)/eco.png
eco-picture: $(ECO_RESULTS)/final.odb
	$(call eco_run,eco_picture,PICTURE_OUT=$(ECO_PICTURE) RESULTS=$(ECO_RESULTS) $(PICTURE) $(FLOW_LIB)/eco_picture.tcl)

# the patched cases against the patched model at the core period, and a copy written with the 5.0 rule
eco-case-period: $(ECO_DESIGN)
	bash tests/case_period/run_eco.sh $(ECO_SRC)

eco-bench: $(ECO_DESIGN)
	DESIGN_JSON=$(ECO_DESIGN) BENCH_OUT=$(ECO)/bench bash tb/run.sh

eco-signoff-function: $(ECO_DESIGN)
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco-function -j $(TOOL_THREADS)

# the change and its checks on the 5.0 build, then the ECO's sign-off
eco-signoff: $(ECO_GDS)
	$(MAKE) eco-synth
	$(MAKE) eco-case-period
	$(MAKE) eco-timing
	$(MAKE) eco-equivalence
	$(MAKE) eco-scan-test
	$(MAKE) eco-pads-check
	$(MAKE) eco-spare-report
	$(MAKE) mask-table
	status=0; $(SIGNOFF) run $(ECO_CONFIG) --out build/signoff/eco -j $(TOOL_THREADS) $(SIGNOFF_FLAGS) > build/signoff-eco.log 2>&1 || status=$$?; \
	  tail -n 5 build/signoff-eco.log; exit $$status

clean:
	rm -rf $(RESULTS) $(ECO) build/equivalence build/views build/scan

FORCE:
