SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

DESIGN := gaspeite_esc
BLOCK_DIR := flow/$(DESIGN)
FLOW_LIB := flow/lib

# chip of the build: the 64 KB chip, or its 32 KB derivative from the same RTL and top cell
CHIP ?= 64k
ifeq ($(CHIP),64k)
DESIGN_JSON ?= design.json
RESULTS ?= build/flow
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
else ifeq ($(CHIP),32k)
DESIGN_JSON ?= design_32k.json
RESULTS ?= build/flow_32k
SIGNOFF_CONFIG ?= signoff/$(DESIGN)_32k.toml
else
$(error CHIP is 64k or 32k, not $(CHIP))
endif
CHIP_TCL := $(BLOCK_DIR)/chip_$(CHIP).tcl
CHIP_SUFFIX := $(if $(filter 32k,$(CHIP)),_32k)
LOGS := $(RESULTS)/logs
REPORTS := $(RESULTS)/reports

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# design sources and constraints
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))')
RTL_DEFINES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("defines") or []))')
BANK_MACRO ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("macros") or []))')
else
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
RTL_INCLUDES ?=
RTL_DEFINES ?=
BANK_MACRO ?= RM_IHPSG13_1P_1024x64_c2_bm_bist
endif
ifneq ($(words $(BANK_MACRO)),1)
$(error $(DESIGN_JSON) names $(words $(BANK_MACRO)) macros, the flow takes one bank macro)
endif
SDC ?= constraints/$(DESIGN).func.sdc
SHIFT_SDC ?= constraints/$(DESIGN).shift.sdc
SDC_FILES := $(SDC) $(SHIFT_SDC) $(wildcard constraints/$(DESIGN).common.sdc)
SDC_DIR ?= /opt/signoff
FLOORPLAN_TCL ?= $(BLOCK_DIR)/floorplan.tcl
PDN_TCL ?= $(BLOCK_DIR)/pdn.tcl

SYNTH_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(KIT)/sg13g2_sram/lib/$(BANK_MACRO)_slow_1p08V_125C.lib
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef

export BLOCK_DIR FLOW_LIB RESULTS SDC SHIFT_SDC FLOORPLAN_TCL PDN_TCL CHIP BANK_MACRO RTL_DEFINES

SETUP := $(BLOCK_DIR)/setup.tcl $(CHIP_TCL) $(FLOW_LIB)/load.tcl
FLOORPLAN_SETTINGS := $(BLOCK_DIR)/floorplan_settings.tcl $(BLOCK_DIR)/floorplan_regions.tcl $(BLOCK_DIR)/pdn_pads.tcl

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
  equivalence early ci-flow signoff bench case-period fwd-delay scan-test power-estimate power-split worst-path detour-report period-survey tree-margins clean FORCE \
  chip-signoff release latency cases-check rtl-equivalence scan-sync handoff spi-reset tx-reset

all: place

# synthesis
$(RESULTS)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(SYNTH_LIBS),$(DESIGN) $(RTL_INCLUDES)$(if $(RTL_DEFINES), defines $(RTL_DEFINES)))

$(RESULTS)/synth.v: $(RESULTS)/synth.stamp
	@rm -rf $(RESULTS)/synth_stages
	$(call run,synth,SYNTH_THREADS=$(LAYOUT_THREADS) SYNTH_TOP=$(DESIGN) SYNTH_FILES="$(RTL_FILES)" \
	  SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) \
	  SYNTH_SDC=$(SDC) SYNTH_SDC_DIR=$(SDC_DIR) SYNTH_STAGES=$(RESULTS)/synth_stages \
	  SYNTH_REPORTS=$(REPORTS) SYNTH_OUT=$@ $(SYNTH))
	@tclsh $(FLOW_LIB)/units.tcl $@ | tee $(REPORTS)/synth_units.rpt

synth: $(RESULTS)/synth.v

units: $(RESULTS)/synth.v
	@tclsh $(FLOW_LIB)/units.tcl $<

# floorplan, scan flops and power grid
$(RESULTS)/floorplan.stamp: FORCE | $(RESULTS)/synth.v
	$(call stamp,$| $(SETUP) $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/floorplan.tcl $(FLOORPLAN_TCL) $(FLOORPLAN_SETTINGS) $(PDN_TCL) $(SDC_FILES))

$(RESULTS)/floorplan.odb: $(RESULTS)/floorplan.stamp
	$(call run,floorplan,$(LAYOUT) $(FLOW_LIB)/floorplan.tcl)

floorplan: $(RESULTS)/floorplan.odb

# global placement and scan stitching
$(RESULTS)/gplace.stamp: FORCE | $(RESULTS)/floorplan.odb
	$(call stamp,$| $(SETUP) $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/gplace.tcl $(wildcard $(BLOCK_DIR)/read_*.tcl) $(SDC_FILES))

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
README_PICTURE ?= doc/layout$(CHIP_SUFFIX).png
readme-picture:
	$(call run,readme_picture,PICTURE_STAGE=$(README_PICTURE_STAGE) PICTURE_WIDTH=1000 PICTURE_OUT=$(README_PICTURE) \
	  $(PICTURE) $(FLOW_LIB)/picture.tcl)

# request and return paths of every bank on the final database, with the cycles of the latency simulation;
# BANK_TABLE_LAYOUT names the commit and run that built the database
BANK_TABLE_LAYOUT ?= commit $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- || echo ' with local changes')
BANK_TABLE ?= doc/bank_table$(CHIP_SUFFIX).rst
bank-table:
	@mkdir -p $(LOGS)
	$(call run,latency,OBJ_DIR=$(abspath $(RESULTS))/latency bash tests/latency/run.sh)
	$(call run,bank_table,LATENCY_LOG=$(LOGS)/latency.log BANK_TABLE=$(BANK_TABLE) BANK_TABLE_LAYOUT="$(BANK_TABLE_LAYOUT)" \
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
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef $(KIT)/sg13g2_sram/lef/$(BANK_MACRO).lef
GDS_CELLS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
  $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds $(KIT)/sg13g2_sram/gds/$(BANK_MACRO).gds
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
VIEWS := build/views$(CHIP_SUFFIX)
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
ACTIVITY ?= build/signoff$(CHIP_SUFFIX)/full/activity/activity.tcl
power-estimate: $(RESULTS)/$(STAGE).odb
	$(call run,stage_def_$(STAGE),STAGE=$(STAGE) $(LAYOUT) $(FLOW_LIB)/stage_def.tcl)
	$(call run,power_estimate_$(STAGE),STAGE=$(STAGE) ACTIVITY=$(ACTIVITY) $(OPENROAD) -no_init -no_splash \
	  -threads $(TOOL_THREADS) -exit $(FLOW_LIB)/power_estimate.tcl)
	@cat $(REPORTS)/power_estimate_$(STAGE).rpt

# power of a sign-off run by group, tree level and clock
POWER_RUN ?= build/signoff$(CHIP_SUFFIX)/full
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
EQUIVALENCE_WORK ?= build/equivalence$(CHIP_SUFFIX)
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
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RESULTS)/gplace.def --out build/signoff$(CHIP_SUFFIX)/early -j $(TOOL_THREADS)

ci-flow: checks
	$(MAKE) equivalence
	$(MAKE) scan-test
	$(MAKE) early

# whole sign-off of both chips, with the flow's own checks of each chip's final netlist, layout and
# placement: both layouts are built side by side, then each chip is checked and signed off in turn. It runs
# long, so start it with nohup or in the background and read build/signoff-full.log (signoff-full_32k.log
# for the 32 KB chip); SIGNOFF_FLAGS passes options to the runs (--record writes their figures to
# runs/signoff.csv), and SIGNOFF_THREADS sets the threads of the sign-off runs alone
CHIPS := 64k 32k
SIGNOFF_THREADS ?= $(TOOL_THREADS)
signoff:
	$(MAKE) -j 2 $(addprefix layout-,$(CHIPS))
	status=0; for chip in $(CHIPS); do $(CHIP_ENV) $(MAKE) chip-signoff CHIP=$$chip || status=1; done; exit $$status

# a make of another chip starts without this chip's exported choices
CHIP_ENV := env -u RESULTS -u BANK_MACRO -u RTL_DEFINES
layout-%:
	$(CHIP_ENV) $(MAKE) gds CHIP=$*

chip-signoff: $(GDS)
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(RESULTS)/final.v
	$(MAKE) scan-test SCAN_NETLIST=$(RESULTS)/final.v
	$(MAKE) scan-sync SCAN_NETLIST=$(RESULTS)/final.v
	$(MAKE) xcheck
	$(MAKE) spi-reset
	$(MAKE) pads-check-final
	$(MAKE) floorplan-check
	$(MAKE) spare-report
	$(MAKE) handoff
	$(if $(filter 64k,$(CHIP)),$(MAKE) case-period cases-check rtl-equivalence tx-reset)
	@mkdir -p build
	status=0; $(SIGNOFF) run $(SIGNOFF_CONFIG) --out build/signoff$(CHIP_SUFFIX)/full -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  > build/signoff-full$(CHIP_SUFFIX).log 2>&1 || status=$$?; \
	  tail -n 5 build/signoff-full$(CHIP_SUFFIX).log; exit $$status

# release run of one chip's sign-off build
release:
	status=0; $(SIGNOFF) run $(SIGNOFF_CONFIG) --release --out build/signoff$(CHIP_SUFFIX)/release -j $(SIGNOFF_THREADS) \
	  > build/signoff-release$(CHIP_SUFFIX).log 2>&1 || status=$$?; \
	  tail -n 5 build/signoff-release$(CHIP_SUFFIX).log; exit $$status

bench:
	DESIGN_JSON=$(DESIGN_JSON) BENCH_OUT=build/verif/bench$(CHIP_SUFFIX) bash tb/run.sh

# latency of every bank in cycles, on the RTL
latency:
	OBJ_DIR=$(abspath build/latency$(CHIP_SUFFIX)) bash tests/latency/run.sh

# both case sets against the case generator, with a damaged copy that must fail
cases-check:
	bash tests/cases_check/run.sh

# the RTL at 64 KB against release 5.1's with this release's mends, with a copy of release 5.0's sync rule that must not pass
rtl-equivalence:
	bash tests/equivalence/release51.sh

# every committed bench case against the case generator at the core period it runs at; fails if it
# passes the cases written at 10 ns
case-period:
	bash tests/case_period/run.sh

# forwarding delay of every judged frame of cuts and workload at core periods of 9 and 10 ns
fwd-delay:
	bash tests/fwd_delay/run.sh

# SPI transactions across an rst_n pulse, and the acceptance flag's rise, on the RTL
spi-reset:
	SIMULATE="$(SIMULATE)" DESIGN_JSON=$(DESIGN_JSON) SPI_RESET_OUT=build/spi_reset$(CHIP_SUFFIX) bash tests/spi_reset/run.sh

# transmit side reset at every phase of tx_ref_clk, on the transmit port's RTL
tx-reset:
	SIMULATE="$(SIMULATE)" TX_RESET_OUT=build/tx_reset bash tests/tx_reset/run.sh

# four-state run from reset
xcheck:
	SIMULATE="$(SIMULATE)" DESIGN_JSON=$(DESIGN_JSON) XCHECK_OUT=build/xcheck$(CHIP_SUFFIX) bash tests/xcheck/run.sh

# function checks of sign-off: lock, design, testbench, mutants and coverage
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff$(CHIP_SUFFIX)/function -j $(TOOL_THREADS)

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

# each chip's pad list and bonding diagram
PADS_LIST ?= doc/pads$(CHIP_SUFFIX).rst
PADS_DIAGRAM ?= doc/bonding$(CHIP_SUFFIX).svg
pads-check: $(RESULTS)/place.odb
	python3 tests/pads/check_pads.py --def $(RESULTS)/place.def --list $(PADS_LIST)

# pad list and bonding diagram from the final GDS, and their check against it with its damaged copies
PADS_LAYOUT ?= commit $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- || echo ' with local changes')
pads: $(GDS)
	python3 flow/lib/pads.py --gds $(GDS) --layout "$(PADS_LAYOUT)" --rst $(PADS_LIST) --svg $(PADS_DIAGRAM)

# density of each filled layer over the die and in 800 um windows at a 400 um step, as the kit's deck counts it
density: $(GDS)
	python3 $(FLOW_LIB)/density.py $(GDS)

pads-check-final: $(GDS)
	python3 tests/pads/check_pads.py --gds $(GDS) --list $(PADS_LIST)
	python3 tests/pads/check_pads.py --gds $(GDS) --list $(PADS_LIST) --self-test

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

# the sync rule at the first capture edge after a shift, on the last stitched netlist
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt
SYNC_WORK ?= $(RESULTS)/scan_sync
SYNC_LOG ?= scan_sync
scan-sync: $(SCAN_NEEDS)
	@mkdir -p $(LOGS)
	$(call run,$(SYNC_LOG),SIMULATE="$(SIMULATE)" SYNC_WORK=$(SYNC_WORK) bash tests/scan/sync_after_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS))
	@tail -n 3 $(LOGS)/$(SYNC_LOG).log

# hand-off copies of the views under the chip's name; the 32 KB chip's copies have the top cell
# renamed to it, and the check holds every copy to its view
CHIP_NAME := $(DESIGN)$(CHIP_SUFFIX)
HANDOFF := build/handoff/$(CHIP_NAME)
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
handoff: views
	@rm -rf $(HANDOFF)
	$(call run,handoff_rename,python3 $(FLOW_LIB)/handoff_rename.py --views $(VIEWS) --design $(DESIGN) \
	  --name $(CHIP_NAME) --out $(HANDOFF))
	$(call run,handoff_check,$(HANDOFF_PYTHON) tests/handoff/check_rename.py --views $(VIEWS) --design $(DESIGN) \
	  --handoff $(HANDOFF) --name $(CHIP_NAME))
	@tail -n 1 $(LOGS)/handoff_check.log
ifneq ($(CHIP_NAME),$(DESIGN))
	PYTHON_EXE=$(HANDOFF_PYTHON) sh tests/handoff/check_fails.sh $(VIEWS) $(HANDOFF) $(DESIGN) $(CHIP_NAME)
endif

clean:
	rm -rf $(RESULTS) $(EQUIVALENCE_WORK) $(VIEWS) $(HANDOFF) build/scan

FORCE:
