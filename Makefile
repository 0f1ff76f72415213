# ============================================================================
# Makefile : ime_array implementation flow
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(PROJECT_ROOT)/flow/config.mk

# ---------------------------------------------------------------- tools
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad
SIGNOFF      ?= signoff

FLOW_DIR     ?= $(PROJECT_ROOT)/build/flow
FLOW         := $(abspath $(FLOW_DIR))
STAMPS       := $(FLOW)/stamps
LOGS         := $(FLOW)/logs
ORFS_RESULTS := $(FLOW)/orfs/results/asap7/$(DESIGN_NICKNAME)/base

# ---------------------------------------------------------------- kit views
LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
LIB_KINDS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
             SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz

STAGE_ENV := \
  FLOW_DIR='$(FLOW)' \
  PLATFORM_DIR='$(PLATFORM_DIR)' \
  DESIGN_NAME='$(DESIGN_NAME)' \
  NUM_CORES='$(NUM_CORES)' \
  PLACE_SITE='asap7sc7p5t' \
  TECH_LEF='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef' \
  SC_LEFS='$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef' \
  MACRO_LEFS='$(ADDITIONAL_LEFS)' \
  LIB_FILES='$(foreach vt,LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(LIB_KINDS))))' \
  FAST_LIB_FILES='$(foreach vt,LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst SS,FF,$(subst %,$(vt),$(LIB_KINDS)))))' \
  TYPICAL_LIB_FILES='$(foreach vt,LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst SS,TT,$(subst %,$(vt),$(LIB_KINDS)))))' \
  DRIVER_LIB='$(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz' \
  FAST_DRIVER_LIB='$(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz' \
  MACRO_LIBS='$(ADDITIONAL_LIBS)' \
  SDC_FILE='$(SDC_FILE)' \
  SHIFT_SDC='$(PROJECT_ROOT)/constraints/shift.sdc' \
  SCAN_SDC='$(PROJECT_ROOT)/constraints/scan.sdc' \
  CORE_ROWS='$(CORE_ROWS)' \
  CORE_ASPECT='$(CORE_ASPECT)' \
  ROW_HEIGHT='$(ROW_HEIGHT)' \
  MACRO_HALO='$(MACRO_HALO)' \
  MACRO_PIN_HALO='$(MACRO_PIN_HALO)' \
  MACRO_CHANNEL='$(MACRO_CHANNEL)' \
  BUMP_PITCH='$(BUMP_PITCH)' \
  PLACE_DENSITY='$(PLACE_DENSITY)' \
  BACKEND_DONT_USE='$(BACKEND_DONT_USE)' \
  MIN_ROUTING_LAYER='$(MIN_ROUTING_LAYER)' \
  MAX_ROUTING_LAYER='$(MAX_ROUTING_LAYER)' \
  ECO_ROUNDS='$(ECO_ROUNDS)'

RUN_ENV  = cd $(PROJECT_ROOT) && env $(STAGE_ENV)
RUN_TCL  = $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES)

CONSTRAINTS := $(PROJECT_ROOT)/constraints/func.sdc $(PROJECT_ROOT)/constraints/shift.sdc \
               $(PROJECT_ROOT)/constraints/capture.sdc $(PROJECT_ROOT)/constraints/interface.sdc
SCAN_CONSTRAINTS := $(CONSTRAINTS) $(PROJECT_ROOT)/constraints/scan.sdc
MODES       := func shift capture

.PHONY: all synth floorplan place cts route views signoff power-sources check-power-sources ci-flow check-floorplan check-spares reports clean-flow FORCE
all: views

# ---------------------------------------------------------------- stamps
# A stamp holds the hashes of a stage's inputs and the settings it reads,
# and is rewritten only when they change, so stages rerun on content.
# stamp name, input files, settings
define stamp
$(STAMPS)/$(1).sha: $(filter $(FLOW)/%,$(2)) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# stage name, previous database, script, settings
define stage
$(call stamp,$(1),$(2) $(PROJECT_ROOT)/flow/$(3) $(PROJECT_ROOT)/flow/open.tcl,$(4))
$(FLOW)/$(1).odb: $(STAMPS)/$(1).sha
	@mkdir -p $(LOGS) $(FLOW)/reports
	@echo "openroad flow/$(3)"
	@$(RUN_ENV) $(RUN_TCL) flow/$(3) 2>&1 | tee $(LOGS)/$(1).log
endef

# ---------------------------------------------------------------- synthesis
SYNTH_SETTINGS := $(SYNTH_DONT_USE) $(ASAP7_USE_VT) $(CORNER) $(SYNTH_ARGS) $(ABC_AREA) \
                  $(ABC_CLOCK_PERIOD_IN_PS) $(SYNTH_HIERARCHICAL) $(ADDER_MAP_FILE)

$(eval $(call stamp,1_synth,$(VERILOG_FILES),$(SYNTH_SETTINGS)))

$(FLOW)/1_synth.v: $(STAMPS)/1_synth.sha
	@mkdir -p $(LOGS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	  WORK_HOME=$(FLOW)/orfs PROJECT_ROOT=$(PROJECT_ROOT) \
	  DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	  do-yosys-canonicalize do-yosys 2>&1 | tee $(LOGS)/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(FLOW)/orfs/reports/asap7/$(DESIGN_NICKNAME)/base/synth_stat.txt $(FLOW)/1_synth_stat.txt

synth: $(FLOW)/1_synth.v

# ---------------------------------------------------------------- floorplan
$(eval $(call stage,2_1_floorplan,$(FLOW)/1_synth.v,floorplan.tcl,$(CORE_ROWS) $(CORE_ASPECT) $(ROW_HEIGHT)))
$(eval $(call stage,2_2_macros,$(FLOW)/2_1_floorplan.odb,macros.tcl,$(MACRO_HALO) $(MACRO_PIN_HALO) $(MACRO_CHANNEL)))
$(eval $(call stage,2_3_pins,$(FLOW)/2_2_macros.odb,pins.tcl,))
$(eval $(call stage,2_4_power,$(FLOW)/2_3_pins.odb,power.tcl,$(BUMP_PITCH)))
$(eval $(call stage,2_5_taps,$(FLOW)/2_4_power.odb,taps.tcl,))
$(eval $(call stage,2_6_scan,$(FLOW)/2_5_taps.odb,scan.tcl,))

floorplan: $(FLOW)/2_6_scan.odb

# ---------------------------------------------------------------- placement
PLACE_SETTINGS := $(PLACE_DENSITY) $(BACKEND_DONT_USE)

$(eval $(call stage,3_1_global,$(FLOW)/2_6_scan.odb $(CONSTRAINTS),global_place.tcl,$(PLACE_SETTINGS)))
$(eval $(call stage,3_2_stitch,$(FLOW)/3_1_global.odb $(PROJECT_ROOT)/flow/spares.tcl $(PROJECT_ROOT)/flow/scan_stitch.tcl,stitch.tcl,))

# The stitch stage also writes the spare cells' manifest.
$(FLOW)/spares.txt: $(FLOW)/3_2_stitch.odb

$(eval $(call stage,3_3_test_nets,$(FLOW)/3_2_stitch.odb $(SCAN_CONSTRAINTS),test_nets.tcl,$(PLACE_SETTINGS)))
$(eval $(call stage,3_4_repair,$(FLOW)/3_3_test_nets.odb $(SCAN_CONSTRAINTS),repair.tcl,$(PLACE_SETTINGS)))
$(eval $(call stage,3_place,$(FLOW)/3_4_repair.odb,detail_place.tcl,))

# one timing report a mode at SS
$(FLOW)/reports/3_place_%.rpt: $(FLOW)/3_place.odb $(PROJECT_ROOT)/flow/report.tcl $(SCAN_CONSTRAINTS)
	@mkdir -p $(LOGS)
	@echo "openroad flow/report.tcl in $*"
	@$(RUN_ENV) STAGE=3_place MODE_SDC=constraints/$*.sdc $(RUN_TCL) flow/report.tcl 2>&1 | tee $(LOGS)/3_place_$*.log

reports: $(foreach mode,$(MODES),$(FLOW)/reports/3_place_$(mode).rpt)
place: $(FLOW)/3_place.odb reports

# ---------------------------------------------------------------- clock tree
$(eval $(call stage,4_1_cts,$(FLOW)/3_place.odb $(SCAN_CONSTRAINTS) $(PROJECT_ROOT)/flow/clock_balance.tcl,cts.tcl,))
$(eval $(call stage,4_2_repair,$(FLOW)/4_1_cts.odb $(SCAN_CONSTRAINTS),cts_repair.tcl,$(BACKEND_DONT_USE)))
$(eval $(call stage,4_3_shift_hold,$(FLOW)/4_2_repair.odb $(SCAN_CONSTRAINTS) $(PROJECT_ROOT)/constraints/test_enable.sdc $(PROJECT_ROOT)/flow/shift_gates.tcl,shift_hold.tcl,$(BACKEND_DONT_USE)))
$(eval $(call stage,4_4_capture_hold,$(FLOW)/4_3_shift_hold.odb $(SCAN_CONSTRAINTS) $(PROJECT_ROOT)/constraints/test_enable.sdc,capture_hold.tcl,$(BACKEND_DONT_USE)))

cts: $(FLOW)/4_4_capture_hold.odb

# ---------------------------------------------------------------- routing
ROUTE_SETTINGS := $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

$(eval $(call stage,5_1_grt,$(FLOW)/4_4_capture_hold.odb $(SCAN_CONSTRAINTS),global_route.tcl,$(ROUTE_SETTINGS)))
$(eval $(call stage,5_2_route,$(FLOW)/5_1_grt.odb,detail_route.tcl,$(ROUTE_SETTINGS)))
$(eval $(call stage,5_3_eco,$(FLOW)/5_2_route.odb $(SCAN_CONSTRAINTS) $(PROJECT_ROOT)/constraints/test_enable.sdc $(PROJECT_ROOT)/flow/extract.tcl $(PROJECT_ROOT)/flow/test_hold.tcl $(PROJECT_ROOT)/flow/eco_edits.tcl $(PROJECT_ROOT)/flow/shift_gates.tcl $(PROJECT_ROOT)/flow/eco_route.tcl,eco.tcl,$(ROUTE_SETTINGS) $(ECO_ROUNDS)))
$(eval $(call stage,5_3_test_eco,$(FLOW)/5_3_eco.odb $(SCAN_CONSTRAINTS) $(PROJECT_ROOT)/constraints/test_enable.sdc $(PROJECT_ROOT)/flow/extract.tcl $(PROJECT_ROOT)/flow/test_hold.tcl $(PROJECT_ROOT)/flow/eco_edits.tcl $(PROJECT_ROOT)/flow/shift_gates.tcl $(PROJECT_ROOT)/flow/eco_route.tcl,test_eco.tcl,$(ROUTE_SETTINGS) $(ECO_ROUNDS)))
$(eval $(call stage,5_4_fill,$(FLOW)/5_3_test_eco.odb,fill.tcl,))

route: $(FLOW)/5_4_fill.odb

# ---------------------------------------------------------------- final
# 6_final writes the database, DEF, netlist, SPEF and SDC together.
$(eval $(call stage,6_final,$(FLOW)/5_4_fill.odb $(SCAN_CONSTRAINTS),final.tcl,))

$(FLOW)/6_final.def $(FLOW)/6_final.v $(FLOW)/6_final.spef $(FLOW)/6_final.sdc: $(FLOW)/6_final.odb

# The SRAMs have no layout in the platform, so their cells stay empty in the
# GDS and are listed as such.
# flow folder
define gds
	@mkdir -p $(1)/orfs/results/asap7/$(DESIGN_NICKNAME)/base $(1)/logs $(1)/orfs/logs/asap7/$(DESIGN_NICKNAME)/base
	cp $(1)/6_final.def $(1)/orfs/results/asap7/$(DESIGN_NICKNAME)/base/6_final.def
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	  WORK_HOME=$(1)/orfs PROJECT_ROOT=$(PROJECT_ROOT) GDS_ALLOW_EMPTY='fakeram.*' \
	  do-gds 2>&1 | tee $(1)/logs/6_gds.log
	cp $(1)/orfs/results/asap7/$(DESIGN_NICKNAME)/base/6_final.gds $(1)/6_final.gds
endef

$(FLOW)/6_final.gds: $(FLOW)/6_final.odb
	$(call gds,$(FLOW))

# ---------------------------------------------------------------- hand-off views
# One session a corner for the timing models. The SS session also writes the
# abstract and the netlist with physical cells.
VIEW_CORNERS := slow typical fast

$(FLOW)/views/ime_array_%.lib: $(FLOW)/6_final.odb $(PROJECT_ROOT)/flow/views.tcl
	@mkdir -p $(LOGS)
	@echo "openroad flow/views.tcl at $*"
	@$(RUN_ENV) VIEW_CORNER=$* $(RUN_TCL) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*.log

$(FLOW)/views/ime_array.lef $(FLOW)/views/ime_array_physical.v: $(FLOW)/views/ime_array_slow.lib

# each mode's constraint files, in the order that sign-off reads them
mode_sdc = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import sys, tomllib; \
             config = tomllib.load(open(sys.argv[1], "rb")); \
             print(*[sdc for mode in config["mode"] if mode["name"] == sys.argv[2] for sdc in mode["sdc"]])' \
             $(PROJECT_ROOT)/signoff/ime_array.common.toml $(1)))

$(FLOW)/views/ime_array_%.sdc: $(FLOW)/6_final.odb $(PROJECT_ROOT)/flow/views.tcl $(PROJECT_ROOT)/signoff/ime_array.common.toml \
                               $(SCAN_CONSTRAINTS) $(PROJECT_ROOT)/constraints/test_enable.sdc
	@mkdir -p $(LOGS)
	@echo "openroad flow/views.tcl in $*"
	@$(RUN_ENV) VIEW_MODE=$* MODE_SDC_FILES='$(call mode_sdc,$*)' $(RUN_TCL) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*.log

VIEWS := $(FLOW)/6_final.gds $(FLOW)/views/ime_array.lef \
         $(foreach corner,$(VIEW_CORNERS),$(FLOW)/views/ime_array_$(corner).lib) \
         $(FLOW)/6_final.v $(FLOW)/views/ime_array_physical.v $(FLOW)/6_final.spef \
         $(foreach mode,$(MODES),$(FLOW)/views/ime_array_$(mode).sdc)

views: $(VIEWS)

# The views, the scan chain order and a manifest in one folder, then the
# set's own check, one session a corner and one a mode for its SDC. make
# check-handoff HANDOFF=folder checks any copy of the set.
HANDOFF       ?= $(abspath $(FLOW)/../handoff)
RUN           ?= unnamed
SIGNOFF_RUN   ?= $(PROJECT_ROOT)/build/signoff/$(DESIGN_NAME)
CHECK_CORNERS ?= $(VIEW_CORNERS)
CHECK_MODES   ?= $(MODES)

.PHONY: handoff check-handoff
handoff: $(VIEWS) $(FLOW)/scan_chains.txt
	@$(RUN_ENV) HANDOFF_DIR='$(HANDOFF)' RUN='$(RUN)' scripts/handoff.sh
	@$(MAKE) --no-print-directory check-handoff

check-handoff:
	@mkdir -p $(LOGS)
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  echo "openroad scripts/check_handoff.tcl at $$corner"; \
	  $(RUN_ENV) HANDOFF_DIR='$(HANDOFF)' SIGNOFF_RUN='$(SIGNOFF_RUN)' CHECK_CORNER=$$corner \
	    $(RUN_TCL) scripts/check_handoff.tcl 2>&1 | tee $(LOGS)/check_handoff_$$corner.log || status=1; \
	done; \
	$(foreach mode,$(CHECK_MODES), \
	  echo "openroad scripts/check_handoff_sdc.tcl in $(mode)"; \
	  $(RUN_ENV) HANDOFF_DIR='$(HANDOFF)' SIGNOFF_RUN='$(SIGNOFF_RUN)' CHECK_MODE=$(mode) \
	    MODE_SDC_FILES='$(call mode_sdc,$(mode))' \
	    $(RUN_TCL) scripts/check_handoff_sdc.tcl 2>&1 | tee $(LOGS)/check_handoff_$(mode).log || status=1;) \
	exit $$status

# ---------------------------------------------------------------- metal-only change
# A variant of the final database that changes M1 to M7 and their vias only
# (make metal-eco METAL_EDIT=file METAL_VARIANT=name), in a folder of its own
# beside the flow's, with its own final database, views and GDS.
METAL_VARIANT ?= trial
METAL_EDIT    ?=
METAL_DIR     := $(abspath $(FLOW)/../metal_$(METAL_VARIANT))

.PHONY: metal-eco
metal-eco: $(FLOW)/6_final.odb
	@test -n '$(METAL_EDIT)' || { echo "metal-eco needs METAL_EDIT"; exit 1; }
	@rm -rf $(METAL_DIR)
	@mkdir -p $(METAL_DIR)/logs $(METAL_DIR)/reports
	@echo "openroad flow/metal_eco.tcl into $(METAL_DIR)"
	@$(RUN_ENV) FLOW_DIR=$(METAL_DIR) METAL_BASE=$(FLOW)/6_final.odb METAL_EDIT=$(abspath $(METAL_EDIT)) \
	  $(RUN_TCL) flow/metal_eco.tcl 2>&1 | tee $(METAL_DIR)/logs/5_4_metal.log
	@echo "openroad flow/final.tcl in $(METAL_DIR)"
	@$(RUN_ENV) FLOW_DIR=$(METAL_DIR) $(RUN_TCL) flow/final.tcl 2>&1 | tee $(METAL_DIR)/logs/6_final.log
	$(call gds,$(METAL_DIR))

# ---------------------------------------------------------------- pictures
# The final placement coloured by unit, and the clock tree's upper levels,
# as small PNGs for the run record (make pictures PICTURE=runs/NAME).
PICTURE    ?= $(FLOW)/reports/final
PYTHON_EXE ?= python3

.PHONY: pictures
pictures: $(FLOW)/6_final.odb
	@mkdir -p $(FLOW)/reports $(dir $(PICTURE))
	@$(RUN_ENV) ODB=$(FLOW)/6_final.odb DUMP=$(FLOW)/reports/picture.txt \
	  $(OPENROAD) -no_init -no_splash -exit scripts/picture_dump.tcl
	$(PYTHON_EXE) scripts/picture.py $(FLOW)/reports/picture.txt $(PICTURE)_units.png units
	$(PYTHON_EXE) scripts/picture.py $(FLOW)/reports/picture.txt $(PICTURE)_clock.png clock

# ---------------------------------------------------------------- sign-off
# The whole sign-off run and the project's own scripts on the final views.
signoff: $(VIEWS)
	$(RUN_ENV) scripts/signoff.sh

# ---------------------------------------------------------------- IR feed points
# Regenerates the committed feed points of the sign-off IR analysis.
POWER_SOURCES ?= $(PROJECT_ROOT)/signoff/ime_array.power.toml

power-sources: $(FLOW)/2_4_power.odb
	@$(RUN_ENV) SOURCES_TOML=$(POWER_SOURCES) $(RUN_TCL) scripts/bump_sources.tcl

# The build's own feed points, which must equal the committed ones.
check-power-sources: $(FLOW)/2_4_power.odb
	@mkdir -p $(LOGS)
	@rm -f $(FLOW)/power_sources.toml
	@echo "openroad scripts/bump_sources.tcl into $(FLOW)/power_sources.toml"
	@$(RUN_ENV) SOURCES_TOML=$(FLOW)/power_sources.toml $(RUN_TCL) scripts/bump_sources.tcl \
	  > $(LOGS)/power_sources.log 2>&1 || { tail -20 $(LOGS)/power_sources.log; exit 1; }
	@$(PYTHON_EXE) scripts/check_power_sources.py $(FLOW)/power_sources.toml $(POWER_SOURCES)

# ---------------------------------------------------------------- early reads
# Before detailed routing: the static IR drop at a fixed toggle rate, and
# slack, slew and capacitance in every mode, one corner a session (make
# reads READ_STAGE=5_1_grt; READ_SPEF for an extracted database).
READ_STAGE ?= 5_1_grt
READ_SPEF  ?=
READ_CASES := func.slow shift.slow capture.slow func.fast shift.fast capture.fast func.typical

.PHONY: ir-estimate reads
ir-estimate: $(FLOW)/$(READ_STAGE).odb
	@mkdir -p $(LOGS)
	@$(RUN_ENV) DATABASE=$(FLOW)/$(READ_STAGE).odb BUMPS=$(FLOW)/bumps.txt SPEF='$(READ_SPEF)' \
	  IR_ESTIMATE_DIR=$(FLOW)/reports/ir_$(READ_STAGE) $(RUN_TCL) scripts/ir_estimate.tcl 2>&1 | tee $(LOGS)/ir_$(READ_STAGE).log

reads: $(FLOW)/$(READ_STAGE).odb
	@mkdir -p $(LOGS)
	@for case in $(READ_CASES); do \
	  $(RUN_ENV) STAGE=$(READ_STAGE) READ_MODE=$${case%.*} READ_CORNER=$${case#*.} READ_SPEF='$(READ_SPEF)' \
	    $(RUN_TCL) scripts/read_timing.tcl > $(LOGS)/read_$(READ_STAGE)_$$case.log 2>&1 \
	    || { tail -20 $(LOGS)/read_$(READ_STAGE)_$$case.log; exit 1; }; \
	  grep -A3 "^$(READ_STAGE) " $(LOGS)/read_$(READ_STAGE)_$$case.log; \
	done

# Global route usage per gcell, the worst layer of each drawn as a heat map
# for the run record (make congestion-map READ_STAGE=5_1_grt PICTURE=runs/NAME).
CONGESTION_DUMP = $(FLOW)/reports/congestion_$(READ_STAGE).txt

.PHONY: congestion-map
congestion-map: $(FLOW)/$(READ_STAGE).odb
	@mkdir -p $(LOGS) $(FLOW)/reports $(dir $(PICTURE))
	@echo "openroad scripts/congestion_dump.tcl on $(READ_STAGE)"
	@rm -f $(CONGESTION_DUMP)
	@$(RUN_ENV) STAGE=$(READ_STAGE) DUMP=$(CONGESTION_DUMP) $(RUN_TCL) scripts/congestion_dump.tcl \
	  > $(LOGS)/congestion_$(READ_STAGE).log 2>&1 || { tail -5 $(LOGS)/congestion_$(READ_STAGE).log; exit 1; }
	$(PYTHON_EXE) scripts/congestion_map.py $(CONGESTION_DUMP) $(PICTURE)_congestion.png

# ---------------------------------------------------------------- checks
# The floorplan and scan rules, on the newest placed database.
CHECK_STAGE ?= 3_place

check-floorplan: $(FLOW)/$(CHECK_STAGE).odb
	@echo "openroad scripts/check_floorplan.tcl on $(CHECK_STAGE)"
	@$(RUN_ENV) STAGE=$(CHECK_STAGE) $(RUN_TCL) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The spare cells against the manifest of the stitch stage. Every stage from
# the stitch on runs the same check before it saves its database.
check-spares: $(FLOW)/$(CHECK_STAGE).odb $(FLOW)/spares.txt
	@mkdir -p $(LOGS)
	@echo "openroad scripts/check_spares.tcl on $(CHECK_STAGE)"
	@$(RUN_ENV) STAGE=$(CHECK_STAGE) $(RUN_TCL) scripts/check_spares.tcl 2>&1 | tee $(LOGS)/check_spares.log

# CI: through global placement and scan stitching, then constraints, macros and supplies in
# every mode, the floorplan rules, the IR feed points, and the early sign-off
# run. An STA warning that a name matched nothing fails the run.
ci-flow: $(FLOW)/3_2_stitch.odb
	@mkdir -p $(LOGS)
	@for mode in $(MODES); do \
	  echo "openroad flow/ci_check.tcl in $$mode"; \
	  $(RUN_ENV) STAGE=3_2_stitch MODE_SDC=constraints/$$mode.sdc $(RUN_TCL) flow/ci_check.tcl \
	    > $(LOGS)/ci_check_$$mode.log 2>&1 || { tail -20 $(LOGS)/ci_check_$$mode.log; exit 1; }; \
	  if grep -E 'WARNING STA-[0-9]+.*(not found|no valid)' $(LOGS)/ci_check_$$mode.log; then \
	    echo "$$mode: a constraint matches nothing"; exit 1; \
	  fi; \
	done
	$(MAKE) check-floorplan CHECK_STAGE=3_2_stitch
	$(MAKE) check-power-sources
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/ime_array.toml --early $(FLOW)/3_2_stitch.odb

clean-flow:
	rm -rf $(FLOW)

# Stage settings as shell exports, for running one script by hand.
print-env:
	@echo "export $(STAGE_ENV)"
