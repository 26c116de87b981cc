SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
BUILD := build/flow
THREADS := 8
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

RTL := $(sort $(wildcard rtl/*.sv))

# stage keys
# Each stage builds in a folder named by a hash of its inputs' contents and of the key of the
# stage before it, so a stage is redone exactly when something it reads has changed.
key = $(shell (echo '$(2)'; cat $(1)) | sha1sum | cut -c1-12)

SYNTH_INPUTS := $(RTL) constraints/func.sdc flow/flow.sdc flow/config.mk flow/synth.mk
YOSYS_VERSION := $(shell yosys -V)
SYNTH_KEY := $(call key,$(SYNTH_INPUTS),$(YOSYS_VERSION))
SYNTH_DIR := $(BUILD)/synth-$(SYNTH_KEY)

FLOORPLAN_INPUTS := flow/floorplan.mk flow/floorplan.tcl flow/block.tcl flow/lib.tcl flow/macros.tcl \
  flow/grid.tcl flow/tracks.tcl flow/fastroute.tcl flow/count.tcl
FLOORPLAN_KEY := $(call key,$(FLOORPLAN_INPUTS),$(SYNTH_KEY) $(shell openroad -version))
FLOORPLAN_DIR := $(BUILD)/floorplan-$(FLOORPLAN_KEY)

GLOBAL_INPUTS := flow/place.mk flow/rc.tcl flow/pins.tcl flow/connect.tcl flow/scan.tcl flow/global_post.tcl flow/interface.tcl \
  flow/interface_report.tcl
GLOBAL_KEY := $(call key,$(GLOBAL_INPUTS),$(FLOORPLAN_KEY))
GLOBAL_DIR := $(BUILD)/global-$(GLOBAL_KEY)

PLACE_INPUTS := flow/place.mk flow/report.tcl flow/resize_pre.tcl flow/regions.tcl flow/registers.tcl flow/spares.tcl
PLACE_KEY := $(call key,$(PLACE_INPUTS),$(GLOBAL_KEY))
PLACE_DIR := $(BUILD)/place-$(PLACE_KEY)

CTS_INPUTS := flow/cts.mk flow/cts_pre.tcl flow/cts.tcl flow/clocks.tcl
CTS_KEY := $(call key,$(CTS_INPUTS),$(PLACE_KEY))
CTS_DIR := $(BUILD)/cts-$(CTS_KEY)

GRT_INPUTS := flow/route.mk flow/grt_pre.tcl flow/grt_post.tcl flow/stage_report.tcl
GRT_KEY := $(call key,$(GRT_INPUTS),$(CTS_KEY))
GRT_DIR := $(BUILD)/grt-$(GRT_KEY)

ROUTE_INPUTS := flow/detail.mk flow/route_pre.tcl
ROUTE_KEY := $(call key,$(ROUTE_INPUTS),$(GRT_KEY))
ROUTE_DIR := $(BUILD)/route-$(ROUTE_KEY)

ECO_INPUTS := flow/eco_spef.tcl flow/eco_extract.tcl flow/eco.tcl flow/electrical.tcl flow/room.tcl flow/skew.tcl
ECO_ROUNDS := 3
ECO_KEY := $(call key,$(ECO_INPUTS),$(ROUTE_KEY) $(ECO_ROUNDS))
ECO_DIR := $(BUILD)/eco-$(ECO_KEY)

TRIM_INPUTS := flow/trim.tcl
TRIM_KEY := $(call key,$(TRIM_INPUTS),$(ECO_KEY))
TRIM_DIR := $(BUILD)/trim-$(TRIM_KEY)

ORIENT_INPUTS := flow/orient.tcl
ORIENT_KEY := $(call key,$(ORIENT_INPUTS),$(TRIM_KEY))
ORIENT_DIR := $(BUILD)/orient-$(ORIENT_KEY)

LEAF_INPUTS := flow/leaf.tcl flow/eco_extract.tcl flow/eco_spef.tcl flow/room.tcl flow/skew.tcl
LEAF_KEY := $(call key,$(LEAF_INPUTS),$(ORIENT_KEY))
LEAF_DIR := $(BUILD)/leaf-$(LEAF_KEY)

FINAL_INPUTS := flow/stage_report.tcl flow/scan_list.tcl
FINAL_KEY := $(call key,$(FINAL_INPUTS),$(LEAF_KEY))
FINAL_DIR := $(BUILD)/final-$(FINAL_KEY)

# The flow's own folders stand in for the work folders of the stock flow.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  VERILOG_FILES="$(addprefix $(abspath $(SYNTH_DIR))/rtl/,$(notdir $(RTL)))" NUM_CORES=$(THREADS) WORK_HOME=$(abspath $(1)) RESULTS_DIR=$(abspath $(1))/results \
  LOG_DIR=$(abspath $(1))/logs REPORTS_DIR=$(abspath $(1))/reports OBJECTS_DIR=$(abspath $(1))/objects

# stage folders
start = rm -rf $(1) && mkdir -p $(1)/results $(1)/logs $(1)/reports && date +%s > $(1)/started
finish = echo $$(( $$(date +%s) - $$(cat $(1)/started) )) > $(1)/seconds && touch $(1)/done && ln -sfn $(notdir $(1)) $(BUILD)/$(2)

.PHONY: all synth floorplan global place cts grt route eco trim orient leaf final gds signoff ci-place check-floorplan \
  check-floorplan-bad early clean-stale

all: place

synth: $(SYNTH_DIR)/done
floorplan: $(FLOORPLAN_DIR)/done
global: $(GLOBAL_DIR)/done
place: $(PLACE_DIR)/done
cts: $(CTS_DIR)/done
grt: $(GRT_DIR)/done
route: $(ROUTE_DIR)/done
eco: $(ECO_DIR)/done
trim: $(TRIM_DIR)/done
orient: $(ORIENT_DIR)/done
leaf: $(LEAF_DIR)/done
final: $(FINAL_DIR)/done
gds: final
ci-place: global check-floorplan check-floorplan-bad

# synthesis
# Yosys reads a copy of the RTL, checked against the key, so that an edit made while the run
# starts can't slip under the key.
$(SYNTH_DIR)/done:
	@test -n "$(RTL)" || { echo "no RTL in rtl/"; exit 1; }
	$(call start,$(SYNTH_DIR))
	mkdir -p $(SYNTH_DIR)/rtl && cp $(RTL) $(SYNTH_DIR)/rtl/
	test "$$( (echo '$(YOSYS_VERSION)'; cat $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL))) $(filter-out $(RTL),$(SYNTH_INPUTS))) \
	  | sha1sum | cut -c1-12)" = $(SYNTH_KEY) || { echo "the RTL changed while the run started"; exit 1; }
	$(call orfs,$(SYNTH_DIR)) synth > $(SYNTH_DIR)/logs/make.log 2>&1
	$(call finish,$(SYNTH_DIR),synth)

# floorplan: outline, macros, channels, rows and grid
$(FLOORPLAN_DIR)/done: | $(SYNTH_DIR)/done
	$(call start,$(FLOORPLAN_DIR))
	cp $(SYNTH_DIR)/results/1_synth.odb $(SYNTH_DIR)/results/1_synth.sdc $(FLOORPLAN_DIR)/results/
	$(call orfs,$(FLOORPLAN_DIR)) run RUN_SCRIPT=$(abspath flow/floorplan.tcl) RUN_LOG_NAME_STEM=2_floorplan \
	  > $(FLOORPLAN_DIR)/logs/make.log 2>&1
	DATABASE=$(FLOORPLAN_DIR)/results/2_floorplan.odb REPORT=$(FLOORPLAN_DIR)/reports/cells.txt $(OPENROAD) flow/count.tcl \
	  > $(FLOORPLAN_DIR)/logs/count.log 2>&1
	$(call finish,$(FLOORPLAN_DIR),floorplan)

# global placement with the pins
$(GLOBAL_DIR)/done: | $(FLOORPLAN_DIR)/done
	$(call start,$(GLOBAL_DIR))
	cp $(FLOORPLAN_DIR)/results/2_floorplan.odb $(FLOORPLAN_DIR)/results/2_floorplan.sdc $(GLOBAL_DIR)/results/
	$(call orfs,$(GLOBAL_DIR)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  > $(GLOBAL_DIR)/logs/make.log 2>&1
	$(call finish,$(GLOBAL_DIR),global)

# repair and detailed placement
$(PLACE_DIR)/done: | $(GLOBAL_DIR)/done
	$(call start,$(PLACE_DIR))
	cp $(GLOBAL_DIR)/results/3_3_place_gp.odb $(GLOBAL_DIR)/results/2_floorplan.sdc $(PLACE_DIR)/results/
	$(call orfs,$(PLACE_DIR)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	  > $(PLACE_DIR)/logs/make.log 2>&1
	$(call orfs,$(PLACE_DIR)) run RUN_SCRIPT=$(abspath flow/report.tcl) RUN_LOG_NAME_STEM=3_report \
	  > $(PLACE_DIR)/logs/report.log 2>&1
	cp $(PLACE_DIR)/reports/placed.png $(BUILD)/placed.png
	$(call finish,$(PLACE_DIR),place)

# clock trees, with the constraints read again against them
$(CTS_DIR)/done: | $(PLACE_DIR)/done
	$(call start,$(CTS_DIR))
	cp $(PLACE_DIR)/results/3_place.odb $(PLACE_DIR)/results/3_place.sdc $(CTS_DIR)/results/
	$(call orfs,$(CTS_DIR)) do-4_1_cts do-4_cts > $(CTS_DIR)/logs/make.log 2>&1
	$(call finish,$(CTS_DIR),cts)

# global route with antenna repair
$(GRT_DIR)/done: | $(CTS_DIR)/done
	$(call start,$(GRT_DIR))
	cp $(CTS_DIR)/results/4_cts.odb $(CTS_DIR)/results/4_cts.sdc $(GRT_DIR)/results/
	$(call orfs,$(GRT_DIR)) do-5_1_grt > $(GRT_DIR)/logs/make.log 2>&1
	REPORT_DB=5_1_grt.odb REPORT_SDC=5_1_grt.sdc REPORT_PICTURE=global_route.png \
	  $(call orfs,$(GRT_DIR)) run RUN_SCRIPT=$(abspath flow/stage_report.tcl) RUN_LOG_NAME_STEM=5_report \
	  > $(GRT_DIR)/logs/report.log 2>&1
	$(call finish,$(GRT_DIR),grt)

# fill and detailed route
$(ROUTE_DIR)/done: | $(GRT_DIR)/done
	$(call start,$(ROUTE_DIR))
	cp $(GRT_DIR)/results/5_1_grt.odb $(GRT_DIR)/results/5_1_grt.sdc $(GRT_DIR)/results/route.guide $(ROUTE_DIR)/results/
	$(call orfs,$(ROUTE_DIR)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(ROUTE_DIR)/logs/make.log 2>&1
	$(call finish,$(ROUTE_DIR),route)

# repairs on the routed database, timed with extracted wires at all three corners
$(ECO_DIR)/done: | $(ROUTE_DIR)/done
	$(call start,$(ECO_DIR))
	cp $(ROUTE_DIR)/results/5_route.odb $(ROUTE_DIR)/results/5_route.sdc $(ECO_DIR)/results/
	$(call orfs,$(ECO_DIR)) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_extract \
	  > $(ECO_DIR)/logs/extract.log 2>&1
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  if ! ECO_ROUND=$$round $(call orfs,$(ECO_DIR)) CORNERS="slow typ fast" run RUN_SCRIPT=$(abspath flow/eco.tcl) \
	    RUN_LOG_NAME_STEM=5_4_eco_$$round > $(ECO_DIR)/logs/make_$$round.log 2>&1; then \
	    echo "round $$round stopped: $$(grep -h -m 1 '^\[ERROR' $(ECO_DIR)/logs/5_4_eco_$$round.log)" \
	      > $(ECO_DIR)/results/eco_stopped; \
	    cat $(ECO_DIR)/results/eco_stopped; break; fi; \
	  if [ -e $(ECO_DIR)/results/eco_met ]; then break; fi; \
	done
	$(call finish,$(ECO_DIR),eco)

# one more round on the database of the repair stage's last complete round, in which a repair that
# stops with an error ends only itself (flow/trim.tcl); none once the stage has met its targets
$(TRIM_DIR)/done: | $(ECO_DIR)/done
	$(call start,$(TRIM_DIR))
	cp $(ECO_DIR)/results/5_route.odb $(ECO_DIR)/results/5_route.sdc $(TRIM_DIR)/results/
	if [ -e $(ECO_DIR)/results/eco_met ]; then \
	  cp $(ECO_DIR)/results/eco_met $(TRIM_DIR)/results/; \
	else \
	  cp $(ECO_DIR)/results/eco_routed_*.spef $(TRIM_DIR)/results/; \
	  ECO_ROUND=$$(( $$(ls $(ECO_DIR)/logs/5_4_eco_*.log | wc -l) + 1 )) $(call orfs,$(TRIM_DIR)) CORNERS="slow typ fast" \
	    run RUN_SCRIPT=$(abspath flow/trim.tcl) RUN_LOG_NAME_STEM=5_5_trim > $(TRIM_DIR)/logs/make.log 2>&1; \
	  rm -f $(TRIM_DIR)/results/eco_routed_*.spef; \
	fi
	$(call finish,$(TRIM_DIR),trim)

# every standard cell in its row's orientation (flow/orient.tcl)
$(ORIENT_DIR)/done: | $(TRIM_DIR)/done
	$(call start,$(ORIENT_DIR))
	cp $(TRIM_DIR)/results/5_route.odb $(TRIM_DIR)/results/5_route.sdc $(ORIENT_DIR)/results/
	$(call orfs,$(ORIENT_DIR)) run RUN_SCRIPT=$(abspath flow/orient.tcl) RUN_LOG_NAME_STEM=5_6_orient \
	  > $(ORIENT_DIR)/logs/make.log 2>&1
	$(call finish,$(ORIENT_DIR),orient)

# a clock buffer of its own for each register whose clock edge is slow (flow/leaf.tcl)
$(LEAF_DIR)/done: | $(ORIENT_DIR)/done
	$(call start,$(LEAF_DIR))
	cp $(ORIENT_DIR)/results/5_route.odb $(ORIENT_DIR)/results/5_route.sdc $(LEAF_DIR)/results/
	$(call orfs,$(LEAF_DIR)) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_7_extract \
	  > $(LEAF_DIR)/logs/extract.log 2>&1
	$(call orfs,$(LEAF_DIR)) CORNERS="slow typ fast" run RUN_SCRIPT=$(abspath flow/leaf.tcl) RUN_LOG_NAME_STEM=5_7_leaf \
	  > $(LEAF_DIR)/logs/make.log 2>&1
	rm -f $(LEAF_DIR)/results/eco_*.spef
	$(call finish,$(LEAF_DIR),leaf)

# final database, extraction and GDS
$(FINAL_DIR)/done: | $(LEAF_DIR)/done
	$(call start,$(FINAL_DIR))
	cp $(LEAF_DIR)/results/5_route.odb $(LEAF_DIR)/results/5_route.sdc $(FINAL_DIR)/results/
	$(call orfs,$(FINAL_DIR)) do-finish > $(FINAL_DIR)/logs/make.log 2>&1
	$(call orfs,$(FINAL_DIR)) do-gds > $(FINAL_DIR)/logs/gds.log 2>&1
	REPORT_DB=6_final.odb REPORT_SDC=6_final.sdc REPORT_SPEF=$(abspath $(FINAL_DIR))/results/6_final.spef \
	  REPORT_PICTURE=routed.png $(call orfs,$(FINAL_DIR)) run RUN_SCRIPT=$(abspath flow/stage_report.tcl) \
	  RUN_LOG_NAME_STEM=6_stage_report > $(FINAL_DIR)/logs/report.log 2>&1
	DATABASE=$(FINAL_DIR)/results/6_final.odb CHAIN_LIST=$(FINAL_DIR)/results/scan_chains.tsv \
	  $(OPENROAD) flow/scan_list.tcl > $(FINAL_DIR)/logs/scan_list.log 2>&1
	cp $(FINAL_DIR)/reports/routed.png $(BUILD)/routed.png
	$(call finish,$(FINAL_DIR),final)

# full sign-off and the project's own checks of the final layout
# The three parts run side by side, each into its own log, and every part runs to its end even when
# another fails; the target fails if any did. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
# The checks run in a second make, named through a variable so that 'make -n' doesn't start it.
CHECKS_MAKE = $(MAKE) --no-print-directory
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := build/signoff-logs

signoff: $(FINAL_DIR)/done
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS); \
	  ( signoff run signoff/src_translator.toml $(SIGNOFF_FLAGS) --out build/signoff/full \
	    > $(SIGNOFF_LOGS)/signoff.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/signoff.rc ) & \
	  ( $(CHECKS_MAKE) -k check-clock-tree check-accumulator-path four-state load-power-run idle-power-run check-idle-power \
	    check-electrical-margin check-reset-crossings CHECK_DB=$(FINAL_DIR)/results/6_final.odb \
	    SPEF=$(FINAL_DIR)/results/6_final.spef > $(SIGNOFF_LOGS)/checks.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/checks.rc ) & \
	  ( $(CHECKS_MAKE) -k -f mk/verify.mk icarus-restart icarus-restart-netlist scan-shift \
	    NETLIST_DB=$(FINAL_DIR)/results/6_final.odb RUN_NAME=icarus_restart_final \
	    SCAN_DB=$(FINAL_DIR)/results/6_final.odb SCAN_LIST=$(FINAL_DIR)/results/scan_chains.tsv \
	    > $(SIGNOFF_LOGS)/verify.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/verify.rc ) & \
	  wait; status=0; \
	  for part in signoff checks verify; do \
	    echo "== $$part"; cat $(SIGNOFF_LOGS)/$$part.log; \
	    rc=$$(cat $(SIGNOFF_LOGS)/$$part.rc 2>/dev/null || echo missing); \
	    echo "== $$part: exit $$rc"; [ "$$rc" = 0 ] || status=1; done; \
	  exit $$status

# floorplan and scan targets
CHECK_DATABASES := FLOORPLAN_DB=$(FLOORPLAN_DIR)/results/2_floorplan.odb PLACED_DB=$(GLOBAL_DIR)/results/3_3_place_gp.odb
CHECK := $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(GLOBAL_DIR)/done
	$(CHECK_DATABASES) $(CHECK)

# The bad case must fail, and with the messages it was written to provoke.
check-floorplan-bad: $(GLOBAL_DIR)/done
	@if $(CHECK_DATABASES) OVERLAY=tests/cases/bad_floorplan/macros.def SETTINGS=tests/cases/bad_floorplan \
	  SCAN_EDITS=tests/cases/bad_floorplan/scan_edits.tcl \
	  $(CHECK) > $(BUILD)/check-bad.log 2>&1; then \
	  cat $(BUILD)/check-bad.log; echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@cat $(BUILD)/check-bad.log
	@for expected in $$(cat tests/cases/bad_floorplan/expected); do \
	  grep -q "FAIL $$expected" $(BUILD)/check-bad.log || { echo "missing failure: $$expected"; exit 1; }; done
	@echo "check_floorplan failed on the bad case, as it should"

# constraints and taps before routing
early: $(GLOBAL_DIR)/done
	signoff run signoff/src_translator.toml --early $(GLOBAL_DIR)/results/3_3_place_gp.odb --out $(BUILD)/early

# Folders of earlier keys are kept for comparison until removed here.
clean-stale:
	for dir in $(BUILD)/synth-* $(BUILD)/floorplan-* $(BUILD)/global-* $(BUILD)/place-* $(BUILD)/cts-* \
	  $(BUILD)/grt-* $(BUILD)/route-* $(BUILD)/eco-* $(BUILD)/trim-* $(BUILD)/orient-* $(BUILD)/leaf-* \
	  $(BUILD)/final-*; do \
	  case $$dir in $(SYNTH_DIR)|$(FLOORPLAN_DIR)|$(GLOBAL_DIR)|$(PLACE_DIR)|$(CTS_DIR)|$(GRT_DIR)|$(ROUTE_DIR)|$(ECO_DIR)|$(TRIM_DIR)|$(ORIENT_DIR)|$(LEAF_DIR)|$(FINAL_DIR)) ;; \
	  *) rm -rf $$dir ;; esac; done

# checks of every landing
.PHONY: ci
ci:
	scripts/ci.sh

include mk/checks.mk
include mk/views.mk
