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

.PHONY: own-checks own-checks-bad check-clock-tree check-clock-tree-bad check-clock-tree-tied-bad \
  check-accumulator-path check-accumulator-path-bad check-idle-power check-idle-power-bad load-power-run idle-power-run \
  four-state four-state-bad

own-checks: check-clock-tree check-accumulator-path check-idle-power four-state
own-checks-bad: check-clock-tree-bad check-clock-tree-tied-bad check-accumulator-path-bad check-idle-power-bad four-state-bad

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
