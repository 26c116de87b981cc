CHECKS := build/checks
CHECK_FLOW := build/flow
CHECK_THREADS := 4
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
PDK_ROOT ?= /opt/pdk

# The clock tree and accumulator checks run on the tree now and on the final database later,
# for example make check-clock-tree CHECK_DB=build/flow/final/results/6_final.odb SPEF=...
CHECK_DB ?= $(CHECK_FLOW)/cts/results/4_cts.odb
FINAL_DB := $(CHECK_FLOW)/final/results/6_final.odb

# timer warnings left out of the printed logs
show_log = grep -v '^\[WARNING STA-' $(1)

# A bad case must fail, and with the failures listed in its expected file.
expect_failures = for expected in $$(cat $(2)); do \
  grep -q "FAIL $$expected" $(1) || { echo "missing failure: $$expected"; exit 1; }; done

.PHONY: check-electrical-margin check-electrical-margin-bad electrical-margin-half
.PHONY: own-checks own-checks-bad check-clock-tree check-clock-tree-bad check-clock-tree-tied-bad \
  check-accumulator-path check-accumulator-path-bad check-idle-power check-idle-power-bad load-power-run idle-power-run \
  four-state four-state-bad

own-checks: check-clock-tree check-accumulator-path check-idle-power four-state check-electrical-margin check-reset-crossings
own-checks-bad: check-clock-tree-bad check-clock-tree-tied-bad check-accumulator-path-bad check-idle-power-bad four-state-bad \
  check-electrical-margin-bad check-reset-crossings-bad

# clock tree
check-clock-tree:
	@mkdir -p $(CHECKS)
	@status=0; DATABASE=$(CHECK_DB) $(CHECK_OPENROAD) scripts/check_clock_tree.tcl > $(CHECKS)/clock_tree.log 2>&1 || status=$$?; \
	  $(call show_log,$(CHECKS)/clock_tree.log); exit $$status

check-clock-tree-bad:
	@mkdir -p $(CHECKS)
	@if DATABASE=$(CHECK_DB) OVERLAY=tests/cases/check_clock_tree/far_sink.tcl $(CHECK_OPENROAD) scripts/check_clock_tree.tcl \
	  > $(CHECKS)/clock_tree_bad.log 2>&1; then \
	  $(call show_log,$(CHECKS)/clock_tree_bad.log); echo "check_clock_tree passed a bad tree"; exit 1; fi
	@$(call show_log,$(CHECKS)/clock_tree_bad.log)
	@$(call expect_failures,$(CHECKS)/clock_tree_bad.log,tests/cases/check_clock_tree/expected)
	@echo "check_clock_tree failed on the bad case, as it should"

check-clock-tree-tied-bad:
	@mkdir -p $(CHECKS)
	@if DATABASE=$(CHECK_DB) OVERLAY=tests/cases/check_clock_tree_tied/tied_clock.tcl $(CHECK_OPENROAD) \
	  scripts/check_clock_tree.tcl > $(CHECKS)/clock_tree_tied_bad.log 2>&1; then \
	  $(call show_log,$(CHECKS)/clock_tree_tied_bad.log); echo "check_clock_tree passed a register with a tied clock"; exit 1; fi
	@$(call show_log,$(CHECKS)/clock_tree_tied_bad.log)
	@$(call expect_failures,$(CHECKS)/clock_tree_tied_bad.log,tests/cases/check_clock_tree_tied/expected)
	@echo "check_clock_tree failed on the tied clock, as it should"

# spare cells
# The map and distances come from any database after the place stage, by default the placed one.
SPARE_DB ?= $(CHECK_FLOW)/place/results/3_place.odb

.PHONY: spare-map spare-reach
spare-map:
	@mkdir -p $(CHECKS)
	DATABASE=$(SPARE_DB) MAP=$(CHECKS)/spare_map.txt $(CHECK_OPENROAD) scripts/spare_map.tcl > $(CHECKS)/spare_map.log 2>&1 \
	  || { cat $(CHECKS)/spare_map.log; exit 1; }
	@grep -v '^\[' $(CHECKS)/spare_map.log

# the delay that a fix with spares adds against its distance, on the kit's slow Liberty views
spare-reach:
	@mkdir -p $(CHECKS)/spares
	WORK=$(CHECKS)/spares $(CHECK_OPENROAD) scripts/spare_reach.tcl > $(CHECKS)/spares/reach.log 2>&1 \
	  || { cat $(CHECKS)/spares/reach.log; exit 1; }
	@grep -v '^\[' $(CHECKS)/spares/reach.log

# accumulator update
check-accumulator-path:
	@mkdir -p $(CHECKS)/accumulator
	@status=0; WORK=$(CHECKS)/accumulator DATABASE=$(CHECK_DB) $(CHECK_OPENROAD) scripts/check_accumulator_path.tcl \
	  > $(CHECKS)/accumulator.log 2>&1 || status=$$?; $(call show_log,$(CHECKS)/accumulator.log); exit $$status

check-accumulator-path-bad:
	@mkdir -p $(CHECKS)/accumulator_bad
	@if WORK=$(CHECKS)/accumulator_bad DATABASE=$(CHECK_DB) SDC=tests/cases/check_accumulator_path/exceptions.sdc \
	  $(CHECK_OPENROAD) scripts/check_accumulator_path.tcl > $(CHECKS)/accumulator_bad.log 2>&1; then \
	  $(call show_log,$(CHECKS)/accumulator_bad.log); echo "check_accumulator_path passed exceptions on the update"; exit 1; fi
	@$(call show_log,$(CHECKS)/accumulator_bad.log)
	@$(call expect_failures,$(CHECKS)/accumulator_bad.log,tests/cases/check_accumulator_path/expected)
	@echo "check_accumulator_path failed on the bad case, as it should"

# electrical margin
# Slews and capacitances within 97% of their limits, and fanout within its limit, at the slow and
# fast corners of the final database.
ELECTRICAL_SPEF ?= $(CHECK_FLOW)/final/results/6_final.spef

# Each corner runs to its end, and the target fails if either failed.
define electrical_run
	@mkdir -p $(CHECKS)
	@status=0; for corner in $(1); do \
	  CORNER=$$corner FRACTION=$(2) REPORT=$(CHECKS)/electrical_$(3)$$corner.txt DATABASE=$(FINAL_DB) SPEF=$(ELECTRICAL_SPEF) \
	    SCALE_SPEF=1 $(CHECK_OPENROAD) scripts/check_electrical_margin.tcl > $(CHECKS)/electrical_$(3)$$corner.log 2>&1 || status=1; \
	  $(call show_log,$(CHECKS)/electrical_$(3)$$corner.log); done; exit $$status
endef

check-electrical-margin:
	$(call electrical_run,slow fast,0.97,)

# The bad case holds the same database to a share of 50%, which 1,524 pins of release 1.1 exceed.
check-electrical-margin-bad:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) electrical-margin-half > /dev/null 2>&1; then \
	  cat $(CHECKS)/electrical_half_slow.log; echo "check_electrical_margin passed slews at half their limits"; exit 1; fi
	@$(call show_log,$(CHECKS)/electrical_half_slow.log) | tail -5
	@grep -q "FAIL electrical_margin" $(CHECKS)/electrical_half_slow.log || { echo "missing failure: electrical_margin"; exit 1; }
	@echo "check_electrical_margin failed on the bad case, as it should"

electrical-margin-half:
	$(call electrical_run,slow,0.50,half_)

# idle power
# Each run is measured by the sign-off power check on the final netlist, over the window that the
# bench marks with the FIGURE lines named in its configuration.
define power_run
	@test -f $(FINAL_DB) || { echo "$(1) power waits for the final database $(FINAL_DB)"; exit 1; }
	@grep -q 'test_name == "$(2)"' tb/src_translator_tb.sv || { echo "$(1) power waits for the bench's run +test=$(2)"; exit 1; }
	@for figure in $(3); do grep -rq "FIGURE $$figure" tb || { echo "$(1) power waits for the bench to print FIGURE $$figure"; exit 1; }; done
	signoff run tests/idle_power/$(1).toml --only power --out $(CHECKS)/idle_power/$(1)
endef

load-power-run:
	$(call power_run,load,workload,load_from_ns load_to_ns)

idle-power-run:
	$(call power_run,idle,idle,idle_from_ns idle_to_ns)

# The cells are grouped by clock branch on the final database, which must be the one that both runs
# measured.
check-idle-power:
	@mkdir -p $(CHECKS)/idle_power
	@rm -f $(CHECKS)/idle_power/groups.tsv
	@DATABASE=$(FINAL_DB) OUTPUT=$(CHECKS)/idle_power/groups.tsv $(CHECK_OPENROAD) scripts/power_groups.tcl \
	  > $(CHECKS)/idle_power/groups.log 2>&1 || cat $(CHECKS)/idle_power/groups.log
	python3 scripts/check_idle_power.py

check-idle-power-bad:
	@if LOAD_REPORT=tests/cases/check_idle_power/load.json IDLE_REPORT=tests/cases/check_idle_power/idle.json \
	  CELL_GROUPS=tests/cases/check_idle_power/groups.tsv IDLE_INSTANCES=tests/cases/check_idle_power/idle_instances.tsv \
	  LOAD_INSTANCES=tests/cases/check_idle_power/load_instances.tsv \
	  python3 scripts/check_idle_power.py > $(CHECKS)/idle_power_bad.log 2>&1; then \
	  cat $(CHECKS)/idle_power_bad.log; echo "check_idle_power passed an idle power above the limit"; exit 1; fi
	@cat $(CHECKS)/idle_power_bad.log
	@$(call expect_failures,$(CHECKS)/idle_power_bad.log,tests/cases/check_idle_power/expected)
	@echo "check_idle_power failed on the bad case, as it should"

# four-state simulation
# The cell models are the kit's, with its primitives, for the root clock gate.
FOUR_STATE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FOUR_STATE_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)

# Icarus exits 0 after $finish, so the verdict is the bench's last line.
define four_state_run
	@mkdir -p $(1)
	@echo "four-state simulation in $(1)"
	@iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o $(1)/four_state.vvp tests/four_state/four_state_tb.sv \
	  $(addprefix $(2),$(FOUR_STATE_RTL)) $(FOUR_STATE_MODELS) > $(1)/compile.log 2>&1 || { cat $(1)/compile.log; exit 1; }
	@vvp -n $(1)/four_state.vvp > $(1)/run.log 2>&1 || true
endef

four-state:
	$(call four_state_run,$(CHECKS)/four_state,)
	@cat $(CHECKS)/four_state/run.log
	@! grep -q "FOUR STATE FAIL" $(CHECKS)/four_state/run.log && grep -q "^FOUR STATE PASS" $(CHECKS)/four_state/run.log

four-state-bad:
	@rm -rf $(CHECKS)/four_state_bad && mkdir -p $(CHECKS)/four_state_bad
	@cp -r rtl $(CHECKS)/four_state_bad/
	@patch -s -d $(CHECKS)/four_state_bad -p1 --no-backup-if-mismatch < tests/cases/four_state/dac_valid_reset_off.patch \
	  || { echo "the bad case no longer applies to the RTL"; exit 1; }
	$(call four_state_run,$(CHECKS)/four_state_bad,$(CHECKS)/four_state_bad/)
	@cat $(CHECKS)/four_state_bad/run.log
	@if grep -q "^FOUR STATE PASS" $(CHECKS)/four_state_bad/run.log; then echo "the four-state simulation passed a reset left off"; exit 1; fi
	@for expected in $$(cat tests/cases/four_state/expected); do \
	  grep -q "FOUR STATE FAIL: .*$$expected" $(CHECKS)/four_state_bad/run.log || { echo "missing failure: $$expected"; exit 1; }; done
	@echo "the four-state simulation failed on the bad case, as it should"

# reset crossings
# Registers of one domain that take a value from the other domain through logic, where the sender is
# cleared at once by its own reset, on the RTL as Yosys reads it. The allowed ones and their reasons are
# listed in scripts/reset_crossings.toml.
RESET_CROSSINGS_BAD := $(CHECKS)/reset_crossings_bad

.PHONY: check-reset-crossings check-reset-crossings-bad

check-reset-crossings:
	@mkdir -p $(CHECKS)/reset_crossings
	@python3 scripts/check_reset_crossings.py --work $(CHECKS)/reset_crossings

# The decimator's handshake back on the asynchronous core reset and the down mixer on the raw AXI enables
# must fail, with every line of the expected file.
check-reset-crossings-bad:
	@rm -rf $(RESET_CROSSINGS_BAD) && mkdir -p $(RESET_CROSSINGS_BAD)
	@cp -r rtl $(RESET_CROSSINGS_BAD)/
	@patch -s -d $(RESET_CROSSINGS_BAD) -p1 --no-backup-if-mismatch < tests/cases/reset_crossings/handshake_and_enable.patch \
	  || { echo "the bad case no longer applies to the RTL"; exit 1; }
	@if python3 scripts/check_reset_crossings.py --root $(RESET_CROSSINGS_BAD) --work $(RESET_CROSSINGS_BAD)/work \
	  > $(RESET_CROSSINGS_BAD)/check.log 2>&1; then \
	  cat $(RESET_CROSSINGS_BAD)/check.log; echo "check_reset_crossings passed the bad case"; exit 1; fi
	@grep -E '^(FAIL|reset crossings)' $(RESET_CROSSINGS_BAD)/check.log
	@grep -q '^FAIL reset crossings$$' $(RESET_CROSSINGS_BAD)/check.log || { echo "the check stopped before its verdict"; exit 1; }
	@while read -r expected; do grep -qxF "$$expected" $(RESET_CROSSINGS_BAD)/check.log \
	  || { echo "missing failure: $$expected"; exit 1; }; done < tests/cases/reset_crossings/expected
	@echo "check_reset_crossings failed on the bad case, as it should"

# decap capacitance
DECAP_CDL := $(FLOW_HOME)/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl
DECAP_BAD := $(CHECKS)/decap_bad
decap_run = PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) $(1) python3 scripts/decap_capacitance.py

.PHONY: decap-capacitance decap-capacitance-bad

decap-capacitance:
	@mkdir -p $(CHECKS)
	@status=0; $(call decap_run) --work build/decap > $(CHECKS)/decap_capacitance.log 2>&1 || status=$$?; \
	  cat $(CHECKS)/decap_capacitance.log; exit $$status

# Each bad case must stop the script with its own message: a decap_4 gate moved off the rail, a
# models folder that does not exist, and PSP modules that ngspice cannot load.
define decap_bad_case
	@if $(2) > $(DECAP_BAD)/$(1).log 2>&1; then cat $(DECAP_BAD)/$(1).log; \
	  echo "decap_capacitance passed the bad case $(1)"; exit 1; fi
	@cat $(DECAP_BAD)/$(1).log
	@grep -q "^FAIL $(3)" $(DECAP_BAD)/$(1).log || { echo "missing failure: $(3)"; exit 1; }
endef

decap-capacitance-bad:
	@rm -rf $(DECAP_BAD) && mkdir -p $(DECAP_BAD)/work $(DECAP_BAD)/broken/osdi
	@sed '/^\.SUBCKT sg13g2_decap_4 /,/^\.ENDS/ s/^MX1 VSS VDD /MX1 VSS GATE /' $(DECAP_CDL) > $(DECAP_BAD)/gate_open.cdl
	@! cmp -s $(DECAP_CDL) $(DECAP_BAD)/gate_open.cdl || { echo "the gate_open case no longer applies to the CDL"; exit 1; }
	$(call decap_bad_case,gate_open,$(call decap_run) --cdl $(DECAP_BAD)/gate_open.cdl --work $(DECAP_BAD)/work,gate of MX1 in sg13g2_decap_4 is not tied)
	$(call decap_bad_case,no_models,$(call decap_run,PDK_ROOT=$(DECAP_BAD)/no_pdk) --work $(DECAP_BAD)/work,ngspice models not found)
	@ln -s $(abspath $(PDK_ROOT))/ihp-sg13g2/libs.tech/ngspice/models $(DECAP_BAD)/broken/models
	@touch $(DECAP_BAD)/broken/osdi/psp103.osdi $(DECAP_BAD)/broken/osdi/psp103_nqs.osdi
	$(call decap_bad_case,broken_osdi,$(call decap_run) --models $(DECAP_BAD)/broken --work $(DECAP_BAD)/work,simulation of)
	@echo "decap_capacitance failed on every bad case, as it should"

# wire calibration
# flow/rc.tcl is fitted to the extraction of a routed database at the slow corner, whose capacitance
# is read 12% above the extracted one, as in the repair stage. Its layer values are fitted to the
# global-route estimate of the same netlist, and its wire averages to the placement estimate.
CAL_OPENROAD := openroad -no_init -no_splash -exit -threads 2
GRT_DB ?= $(CHECK_FLOW)/grt/results/5_1_grt.odb
ROUTED_DB ?= $(CHECK_FLOW)/route/results/5_route.odb
FIT_RUN ?= the routed database $(ROUTED_DB)
FIT_CAP_SCALE := 1.12
FIT := $(CHECKS)/fit_rc

.PHONY: fit-rc

fit-rc:
	@mkdir -p $(FIT)
	DATABASE=$(ROUTED_DB) SPEF=$(FIT)/routed.spef $(CAL_OPENROAD) scripts/extract_routed.tcl > $(FIT)/extract.log 2>&1
	DATABASE=$(ROUTED_DB) OUTPUT=$(FIT)/routed_lengths.tsv $(CAL_OPENROAD) -python scripts/wire_lengths.py \
	  > $(FIT)/routed_lengths.log 2>&1
	DATABASE=$(GRT_DB) WORK=$(FIT) $(CAL_OPENROAD) scripts/grt_basis.tcl > $(FIT)/basis.log 2>&1
	python3 scripts/grt_lengths.py $(FIT) $(FIT)/estimate_lengths.tsv
	rm -f $(FIT)/basis_*.spef
	python3 scripts/fit_rc.py --estimate $(FIT)/estimate_lengths.tsv --routed $(FIT)/routed_lengths.tsv \
	  --spef $(FIT)/routed.spef --cap-scale $(FIT_CAP_SCALE) --run "$(FIT_RUN)" --output flow/rc.tcl | tee $(FIT)/fit.log

# estimate against extraction
# The worst core setup endpoints of a global route, timed with the layer values of RC, are timed
# again on the routed database of the same netlist. Without a SPEF, the routed database is
# extracted here and read at the slow corner. ESTIMATE=placement times the global route's
# placement with the wire averages instead.
RC ?= flow/rc.tcl
ESTIMATE ?= global_routing
PLATFORM_RC := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

define correlate_run
	@mkdir -p $(1) && rm -f $(1)/estimated.tsv $(1)/correlation.txt $(1)/routed.spef
	@if [ -z "$(SPEF)" ]; then test -f $(ROUTED_DB) || { echo "FAIL inputs: no routed database $(ROUTED_DB)"; exit 1; }; \
	  DATABASE=$(ROUTED_DB) SPEF=$(1)/routed.spef $(CAL_OPENROAD) scripts/extract_routed.tcl > $(1)/extract.log 2>&1 \
	  || { cat $(1)/extract.log; echo "FAIL inputs: extraction of $(ROUTED_DB)"; exit 1; }; fi
	@status=0; SIDE=estimated ESTIMATE=$(ESTIMATE) WORK=$(1) DATABASE=$(GRT_DB) RC=$(2) $(CAL_OPENROAD) scripts/correlate.tcl \
	  > $(1)/estimated.log 2>&1 || status=$$?; $(call show_log,$(1)/estimated.log); exit $$status
	@status=0; SIDE=extracted WORK=$(1) DATABASE=$(ROUTED_DB) SPEF=$(or $(SPEF),$(1)/routed.spef) \
	  SPEF_SCALE=$(if $(SPEF),1,$(FIT_CAP_SCALE)) $(CAL_OPENROAD) scripts/correlate.tcl > $(1)/extracted.log 2>&1 \
	  || status=$$?; $(call show_log,$(1)/extracted.log); grep -q '^3 passed, 0 failed$$' $(1)/extracted.log || status=1; \
	  exit $$status
endef

.PHONY: correlate correlate-bad

correlate:
	$(call correlate_run,$(CHECKS)/correlate,$(RC))

# The platform's values read the worst endpoints well apart from the extraction, so the check must
# fail. An unparsed line and an endpoint that the routed database lacks must fail it too.
correlate-bad:
	@if $(MAKE) --no-print-directory correlate CHECKS=$(CHECKS)/bad RC=$(PLATFORM_RC); then \
	  echo "correlate passed the platform's layer values"; exit 1; fi
	@$(call expect_failures,$(CHECKS)/bad/correlate/extracted.log,tests/cases/correlate/platform.expected)
	@for case in unparsed absent; do \
	  mkdir -p $(CHECKS)/bad/$$case && cp tests/cases/correlate/$$case.tsv $(CHECKS)/bad/$$case/estimated.tsv; \
	  if SIDE=extracted WORK=$(CHECKS)/bad/$$case DATABASE=$(ROUTED_DB) \
	    SPEF=$(or $(SPEF),$(CHECKS)/bad/correlate/routed_slow.spef) $(CAL_OPENROAD) scripts/correlate.tcl \
	    > $(CHECKS)/bad/$$case/extracted.log 2>&1; then echo "correlate passed the $$case case"; exit 1; fi; \
	  $(call show_log,$(CHECKS)/bad/$$case/extracted.log) | grep -E '^(FAIL|PASS|summary|[0-9]+ passed)' || true; \
	  $(call expect_failures,$(CHECKS)/bad/$$case/extracted.log,tests/cases/correlate/$$case.expected); \
	done
	@echo "correlate failed on the platform's layer values, an unparsed line and an absent endpoint, as it should"
