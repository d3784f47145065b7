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

.PHONY: all synth units floorplan gplace place checks picture cts groute route final stream seal gds views \
  xcheck signoff-function clock-report port-report floorplan-check pads-check pads pads-check-final ci readme-picture \
  equivalence early ci-flow signoff bench scan-test clean FORCE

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

# design rules and detailed placement
$(RESULTS)/place.stamp: FORCE | $(RESULTS)/gplace.odb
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
	$(call stamp,$| $(SETUP) $(FLOW_LIB)/final.tcl $(wildcard $(BLOCK_DIR)/eco.tcl) $(SDC_FILES))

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

$(GDS): $(STREAM) $(SEAL) $(FLOW_LIB)/fill.py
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

# equivalence of the last netlist of the placement flow with the RTL
EQUIVALENCE_NETLIST ?= $(RESULTS)/gplace.v
equivalence: $(RESULTS)/gplace.odb
	$(call run,equivalence,RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" TOP=$(DESIGN) \
	  NETLIST=$(EQUIVALENCE_NETLIST) STAGES=$(RESULTS)/synth_stages PAD_MODELS=tests/equivalence/pads.v \
	  SUPPLY_PAD_MODELS=tests/equivalence/supply_pads.v \
	  LIBS="$(filter-out %sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SYNTH_LIBS))" \
	  WORK=build/equivalence THREADS=$(TOOL_THREADS) $(EQUIVALENCE))

# sign-off of the constraints on the placed design
early: $(RESULTS)/gplace.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RESULTS)/gplace.def --out build/signoff/early -j $(TOOL_THREADS)

ci-flow: checks
	$(MAKE) equivalence
	$(MAKE) scan-test
	$(MAKE) early

# whole sign-off of release 1.0 and of the ECO of release 1.1, each with the flow's own checks of
# its final netlist; it runs long, so start it with nohup or in the background and read
# build/signoff-full.log and build/signoff-eco.log; SIGNOFF_FLAGS and ECO_SIGNOFF_FLAGS pass
# options to each run (--record writes its figures to runs/signoff.csv)
signoff: $(GDS)
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(RESULTS)/final.v
	$(MAKE) scan-test SCAN_NETLIST=$(RESULTS)/final.v
	$(MAKE) pads-check-final
	@mkdir -p build
	status=0; $(SIGNOFF) run $(SIGNOFF_CONFIG) --out build/signoff/full -j $(TOOL_THREADS) $(SIGNOFF_FLAGS) > build/signoff-full.log 2>&1 || status=$$?; \
	  tail -n 5 build/signoff-full.log; \
	  $(MAKE) --no-print-directory eco-signoff || status=1; exit $$status

bench:
	bash tb/run.sh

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

pads-check: $(RESULTS)/place.odb
	python3 tests/pads/check_pads.py --def $(RESULTS)/place.def

# pad list and bonding diagram from the final GDS, and their check against it with its damaged copies
pads: $(GDS)
	python3 flow/lib/pads.py --gds $(GDS)

pads-check-final: $(GDS)
	python3 tests/pads/check_pads.py --gds $(GDS)
	python3 tests/pads/check_pads.py --gds $(GDS) --self-test

# continuous integration, as .ci/run calls it
ci:
	bash tests/ci.sh

# shift through every chain of the last stitched netlist
SCAN_NETLIST ?= $(RESULTS)/gplace.v
scan-test: $(RESULTS)/gplace.odb
	$(call run,scan_test,SIMULATE="$(SIMULATE)" SCAN_WORK=$(RESULTS)/scan bash tests/scan/run.sh $(SCAN_NETLIST) $(RESULTS)/scan_chains.txt)
	@tail -n 3 $(LOGS)/scan_test.log

# functional ECO of release 1.1 on the routed database of release 1.0: the patches of eco/ are
# applied to copies under build/eco/src, and the frozen targets above stay as they are
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(filter-out %stdcell_slow_1p08V_125C.lib,$(SYNTH_LIBS))
ECO_SCAN_PAIRS := sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2

.PHONY: eco-port-report eco-picture eco-ci eco-sources eco-synth eco-start eco-plan eco-patch-check eco eco-gds eco-views eco-floorplan-check eco-equivalence eco-scan-test eco-pads-check eco-bench \
  eco-function eco-signoff

eco-sources:
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb model $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_SRC) < eco/rtl.patch
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_SRC) < eco/tests.patch

eco-synth: eco-sources
	$(MAKE) --no-print-directory synth RESULTS=$(ECO_FLOW) RTL_FILES="$(ECO_RTL_FILES)"

# the ECO starts from the released database alone
eco-start: $(RESULTS)/final.odb
	sha256sum --check --strict eco/start.sha256

$(ECO_FLOW)/eco_plan.tcl: eco-synth eco-start $(FLOW_LIB)/eco_patch.py
	@mkdir -p $(ECO_FLOW)/reports $(ECO_FLOW)/logs
	$(call run,eco_patch,python3 $(FLOW_LIB)/eco_patch.py --liberty $(ECO_LIBS) --old $(RESULTS)/final.v \
	  --new $(ECO_FLOW)/synth.v --scan-pairs $(ECO_SCAN_PAIRS) --constants scan_en=0 test_mode=0 \
	  --plan $@.new --report $(ECO_FLOW)/reports/eco_patch.rpt)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@tail -n 2 $(LOGS)/eco_patch.log

eco-plan: $(ECO_FLOW)/eco_plan.tcl

# the closing check of the logic patch must fail on a plan that reuses a wrong net
eco-patch-check: $(ECO_FLOW)/eco_plan.tcl
	@if python3 $(FLOW_LIB)/eco_patch.py --liberty $(ECO_LIBS) --old $(RESULTS)/final.v --new $(ECO_FLOW)/synth.v \
	  --scan-pairs $(ECO_SCAN_PAIRS) --constants scan_en=0 test_mode=0 --damage \
	  --plan $(ECO_FLOW)/eco_plan_damaged.tcl --report $(ECO_FLOW)/reports/eco_patch_damaged.rpt > $(LOGS)/eco_patch_damaged.log 2>&1; \
	  then echo "eco-patch-check: the damaged plan passed its closing check"; exit 1; fi
	@grep -h 'damaged reuse\|closing check' $(ECO_FLOW)/reports/eco_patch_damaged.rpt
	@echo "eco-patch-check: the damaged plan failed its closing check, as it must"

# a sub-make on the ECO's results builds only its GDS and views, from the database made here
ifneq ($(RESULTS),$(ECO_FLOW))
$(ECO_FLOW)/eco.stamp: FORCE | $(ECO_FLOW)/eco_plan.tcl
	$(call stamp,$| $(RESULTS)/final.odb $(RESULTS)/scan_chains.txt $(RESULTS)/place.def $(SETUP) $(FLOW_LIB)/scan.tcl eco/eco.tcl $(SDC_FILES))

$(ECO_FLOW)/final.odb: $(ECO_FLOW)/eco.stamp
	@rm -f $(ECO_FLOW)/stream.gds $(ECO_FLOW)/sealring.gds $(ECO_FLOW)/$(DESIGN).gds
	$(call run,eco,RESULTS=$(ECO_FLOW) ECO_START=$(RESULTS)/final.odb ECO_PLAN=$(ECO_FLOW)/eco_plan.tcl \
	  ECO_CHAINS=$(RESULTS)/scan_chains.txt ECO_REGIONS=$(RESULTS)/place.def $(LAYOUT) eco/eco.tcl)
	@cat $(ECO_FLOW)/reports/eco_timing_start.rpt $(ECO_FLOW)/reports/eco_timing_final.rpt

endif

eco: $(ECO_FLOW)/final.odb

eco-gds: eco
	$(MAKE) --no-print-directory gds RESULTS=$(ECO_FLOW) -o $(ECO_FLOW)/final.odb

eco-views: eco-gds
	$(MAKE) --no-print-directory views RESULTS=$(ECO_FLOW) VIEWS=$(ECO_DIR)/views -o $(ECO_FLOW)/final.odb

eco-port-report: eco
	$(MAKE) --no-print-directory port-report RESULTS=$(ECO_FLOW) -o $(ECO_FLOW)/final.odb

# the new cells of the ECO, marked in the area that holds them (generated, committed as doc/eco_cells.png)
eco-picture: eco
	$(call run,eco_picture,ECO_DEF=$(ECO_FLOW)/final.def ECO_REPORT=$(ECO_FLOW)/reports/eco_patch.rpt \
	  PICTURE_OUT=doc/eco_cells.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init -no_splash -threads $(TOOL_THREADS) -exit $(FLOW_LIB)/eco_picture.tcl)

# the floorplan check gives the same items on the ECO's final DEF as on the release's; both lack the
# placement regions, which only the placed DEF keeps, and the ECO script checks its new cells against them
eco-floorplan-check: eco
	@FLOORPLAN_DEF=$(RESULTS)/final.def $(OPENROAD) -no_init -no_splash -exit tests/floorplan/check_floorplan.tcl \
	  2>&1 | grep '^PASS\|^FAIL\|passed' > $(ECO_FLOW)/reports/floorplan_release.rpt || true
	@FLOORPLAN_DEF=$(ECO_FLOW)/final.def $(OPENROAD) -no_init -no_splash -exit tests/floorplan/check_floorplan.tcl \
	  2>&1 | grep '^PASS\|^FAIL\|passed' > $(ECO_FLOW)/reports/floorplan_eco.rpt || true
	@test -s $(ECO_FLOW)/reports/floorplan_eco.rpt
	diff $(ECO_FLOW)/reports/floorplan_release.rpt $(ECO_FLOW)/reports/floorplan_eco.rpt
	@cat $(ECO_FLOW)/reports/floorplan_eco.rpt
	@grep 'placement regions' $(LOGS)/eco.log

eco-equivalence: eco
	$(call run,eco_equivalence,RTL_FILES="$(ECO_RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" TOP=$(DESIGN) \
	  NETLIST=$(ECO_FLOW)/final.v STAGES=$(ECO_FLOW)/synth_stages PAD_MODELS=tests/equivalence/pads.v \
	  SUPPLY_PAD_MODELS=tests/equivalence/supply_pads.v \
	  LIBS="$(filter-out %sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SYNTH_LIBS))" \
	  WORK=$(ECO_DIR)/equivalence THREADS=$(TOOL_THREADS) $(EQUIVALENCE))

eco-scan-test: eco
	$(call run,eco_scan_test,SIMULATE="$(SIMULATE)" SCAN_WORK=$(ECO_FLOW)/scan bash tests/scan/run.sh \
	  $(ECO_FLOW)/final.v $(ECO_FLOW)/scan_chains.txt)
	@tail -n 3 $(LOGS)/eco_scan_test.log

eco-pads-check: eco-gds
	python3 tests/pads/check_pads.py --gds $(ECO_FLOW)/$(DESIGN).gds
	python3 tests/pads/check_pads.py --gds $(ECO_FLOW)/$(DESIGN).gds --self-test

eco-bench: eco-sources
	DESIGN_JSON=eco/design.json BENCH_OUT=$(ECO_DIR)/bench bash tb/run.sh

# continuous integration of the ECO's sources: the patches must apply, and the patched design and bench pass
eco-ci: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_ci -j $(TOOL_THREADS)

eco-function: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/eco_function -j $(TOOL_THREADS)

eco-signoff: eco-gds
	$(MAKE) --no-print-directory eco-equivalence
	$(MAKE) --no-print-directory eco-scan-test
	$(MAKE) --no-print-directory eco-pads-check
	$(MAKE) --no-print-directory eco-floorplan-check
	$(MAKE) --no-print-directory eco-patch-check
	status=0; $(SIGNOFF) run $(ECO_CONFIG) --out build/signoff/eco -j $(TOOL_THREADS) $(ECO_SIGNOFF_FLAGS) > build/signoff-eco.log 2>&1 || status=$$?; \
	  tail -n 5 build/signoff-eco.log; exit $$status

clean:
	rm -rf $(RESULTS) build/equivalence build/views build/scan $(ECO_DIR)

FORCE:
