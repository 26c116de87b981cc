SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

PDK_ROOT ?= /opt/pdk
VERIFY := build/verify
NETLIST ?= build/flow/synth/results/1_2_yosys.v

design = $(shell python3 -c "import json; d = json.load(open('design.json')); print($(1))")
DESIGN_FILES := $(call design,' '.join(d['files']))
BENCH_FILES := $(call design,' '.join(d['bench']['files']))
BENCH_TOP := $(call design,d['bench']['top'])
CORE_PERIOD := $(call design,d['clocks'][0]['period_ns'])

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS := $(addprefix $(KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
MODELS := $(SRAM_MODELS) $(addprefix $(KIT)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)

# Netlists run with a copy of the cell models in which flop and latch outputs take 0.1 ns. With zero
# delay, a flop whose clock passes more tree buffers than its neighbour's takes the neighbour's new
# value in Icarus, which a scan chain across the gated and ungated core branches shows.
CELL_Q_DELAY ?= 0.1
DELAYED_CELLS := $(VERIFY)/cells/sg13g2_stdcell.v
NETLIST_MODELS := $(SRAM_MODELS) $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(DELAYED_CELLS)

$(DELAYED_CELLS): $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@mkdir -p $(dir $@)
	awk '/^module /{flop = ($$2 ~ /^sg13g2_(sdf|df|dl)/)} flop && /^[ \t]*buf \(Q(_N)?,/{sub(/buf \(/, "buf #$(CELL_Q_DELAY) (")} {print}' \
	  $< > $@
	@test $$(grep -c 'buf #$(CELL_Q_DELAY) (' $@) -gt 0 || { echo "no flop output found in $<"; exit 1; }

# +keep_going lets the run go on past a model mismatch, so that the unknown-value check sees every cycle.
RESTART := +test=restart +seed=1 +four_state +keep_going +period_ns=$(CORE_PERIOD)

.PHONY: icarus-restart icarus-restart-netlist icarus-restart-bad

# restart run in Icarus
# The two outcomes are reported apart: the unknown-value check on every output port and the bench's own
# verdict against the model. Icarus exits 0 after $finish and then prints where it was called, so both
# are read from the log, the bench's from its last line before that.
define icarus_restart
	@rm -rf $(1) && mkdir -p $(1)
	@echo "icarus restart run in $(1)"
	@iverilog -g2012 -DFUNCTIONAL -s $(BENCH_TOP) -I tb -o $(1)/bench.vvp $(2) $(BENCH_FILES) $(3) \
	  > $(1)/compile.log 2>&1 || { cat $(1)/compile.log; exit 1; }
	@start=$$(date +%s); vvp -n $(1)/bench.vvp $(RESTART) > $(1)/run.log 2>&1 || true; \
	  echo $$(( $$(date +%s) - start )) > $(1)/seconds
	@grep -E '^(FOUR STATE|BENCH FAIL|FIGURE)' $(1)/run.log || true
	@grep -v '\$$finish called at' $(1)/run.log | tail -n 1
	@if grep -q '^FOUR STATE FAIL' $(1)/run.log; then echo "unknown-value check: FAIL" > $(1)/verdict; \
	  elif grep -q '^FOUR STATE PASS' $(1)/run.log; then echo "unknown-value check: PASS" > $(1)/verdict; \
	  else echo "unknown-value check: FAIL (the run gave no verdict)" > $(1)/verdict; fi
	@if [ "$$(grep -v '\$$finish called at' $(1)/run.log | tail -n 1)" = "BENCH PASS" ]; then echo "restart run against the model: PASS" >> $(1)/verdict; \
	  else echo "restart run against the model: FAIL" >> $(1)/verdict; fi
	@echo "simulation took $$(cat $(1)/seconds) s" >> $(1)/verdict
	@cat $(1)/verdict
endef

verdict_passed = ! grep -q FAIL $(1)/verdict

icarus-restart:
	$(call icarus_restart,$(VERIFY)/icarus_restart,$(DESIGN_FILES),$(MODELS))
	@$(call verdict_passed,$(VERIFY)/icarus_restart)

# The netlist from synthesis by default. A later one is written from its database with
# NETLIST_DB=build/flow/final/results/6_final.odb, into a folder named by RUN_NAME.
NETLIST_DB ?=
RUN_NAME ?= icarus_restart_netlist

icarus-restart-netlist: $(DELAYED_CELLS)
ifneq ($(NETLIST_DB),)
	@test -f $(NETLIST_DB) || { echo "no database at $(NETLIST_DB)"; exit 1; }
	@mkdir -p $(VERIFY)
	DATABASE=$(NETLIST_DB) NETLIST=$(VERIFY)/$(RUN_NAME).v openroad -no_init -no_splash -exit -threads 4 \
	  scripts/write_netlist.tcl > $(VERIFY)/$(RUN_NAME).log 2>&1
	$(MAKE) --no-print-directory -f mk/verify.mk icarus-restart-netlist NETLIST=$(VERIFY)/$(RUN_NAME).v NETLIST_DB=
else
	@test -f $(NETLIST) || { echo "no netlist at $(NETLIST)"; exit 1; }
	$(call icarus_restart,$(VERIFY)/$(RUN_NAME),$(NETLIST),$(NETLIST_MODELS))
	@echo "netlist $(NETLIST)" >> $(VERIFY)/$(RUN_NAME)/verdict
	@$(call verdict_passed,$(VERIFY)/$(RUN_NAME))
endif

# The bad case must fail the unknown-value check, on the outputs named in its expected file.
icarus-restart-bad:
	@rm -rf $(VERIFY)/icarus_restart_bad_rtl && mkdir -p $(VERIFY)/icarus_restart_bad_rtl
	@cp -r rtl $(VERIFY)/icarus_restart_bad_rtl/
	@patch -s -d $(VERIFY)/icarus_restart_bad_rtl -p1 --no-backup-if-mismatch < tests/cases/icarus_restart/rdata_reset_off.patch \
	  || { echo "the bad case no longer applies to the RTL"; exit 1; }
	$(call icarus_restart,$(VERIFY)/icarus_restart_bad,$(addprefix $(VERIFY)/icarus_restart_bad_rtl/,$(DESIGN_FILES)),$(MODELS))
	@if ! grep -q '^unknown-value check: FAIL$$' $(VERIFY)/icarus_restart_bad/verdict; then \
	  echo "the unknown-value check passed an output left unknown after reset"; exit 1; fi
	@for expected in $$(cat tests/cases/icarus_restart/expected); do \
	  grep -q "^FOUR STATE FAIL: .*$$expected" $(VERIFY)/icarus_restart_bad/run.log || { echo "missing failure: $$expected"; exit 1; }; done
	@echo "the unknown-value check failed on the bad case, as it should"

# The model's check of unloaded memories must fail a workload run whose bring-up leaves bank B of one
# channel's decimator unloaded before the swap to it.
UNLOADED := $(VERIFY)/unloaded_bank

.PHONY: model-unloaded-bad

model-unloaded-bad:
	@rm -rf $(UNLOADED) && mkdir -p $(UNLOADED)
	@cp -r tb model $(UNLOADED)/
	@patch -s -d $(UNLOADED) -p1 --no-backup-if-mismatch < tests/cases/unloaded_bank/dec_bank_b_skipped.patch \
	  || { echo "the bad case no longer applies to the bench"; exit 1; }
	@iverilog -g2012 -DFUNCTIONAL -s $(BENCH_TOP) -I $(UNLOADED)/tb -o $(UNLOADED)/bench.vvp $(DESIGN_FILES) \
	  $(addprefix $(UNLOADED)/,$(BENCH_FILES)) $(MODELS) > $(UNLOADED)/compile.log 2>&1 || { cat $(UNLOADED)/compile.log; exit 1; }
	@vvp -n $(UNLOADED)/bench.vvp +test=workload +period_ns=$(CORE_PERIOD) > $(UNLOADED)/run.log 2>&1 || true
	@grep '^BENCH' $(UNLOADED)/run.log || true
	@if grep -q '^BENCH PASS' $(UNLOADED)/run.log; then echo "the bench passed a swap to an unloaded bank"; exit 1; fi
	@grep -q "^BENCH FAIL: $$(cat tests/cases/unloaded_bank/expected)" $(UNLOADED)/run.log \
	  || { echo "missing failure: $$(cat tests/cases/unloaded_bank/expected)"; exit 1; }
	@echo "the bench failed on the unloaded bank, as it should"

# With the next sample requested 6 slots ahead instead of 10, the resampler cannot serve eight channels
# whose branch 0 falls in one slot. The workload, whose channels wrap in different slots, must still pass,
# and the rates run, which brings every branch 0 into one slot, must fail against the model.
ALIGNMENT := $(VERIFY)/branch_alignment

.PHONY: branch-alignment-bad

branch-alignment-bad:
	@rm -rf $(ALIGNMENT) && mkdir -p $(ALIGNMENT)
	@cp -r rtl $(ALIGNMENT)/
	@patch -s -d $(ALIGNMENT) -p1 --no-backup-if-mismatch < tests/cases/branch_alignment/request_lead_6.patch \
	  || { echo "the bad case no longer applies to the RTL"; exit 1; }
	@iverilog -g2012 -DFUNCTIONAL -s $(BENCH_TOP) -I tb -o $(ALIGNMENT)/bench.vvp $(addprefix $(ALIGNMENT)/,$(DESIGN_FILES)) \
	  $(BENCH_FILES) $(MODELS) > $(ALIGNMENT)/compile.log 2>&1 || { cat $(ALIGNMENT)/compile.log; exit 1; }
	@vvp -n $(ALIGNMENT)/bench.vvp +test=workload +period_ns=$(CORE_PERIOD) > $(ALIGNMENT)/workload.log 2>&1 || true
	@vvp -n $(ALIGNMENT)/bench.vvp +test=rates +seed=7 +period_ns=$(CORE_PERIOD) > $(ALIGNMENT)/rates.log 2>&1 || true
	@grep -H '^BENCH' $(ALIGNMENT)/workload.log $(ALIGNMENT)/rates.log || true
	@grep -q '^BENCH PASS' $(ALIGNMENT)/workload.log || { echo "the workload failed on the bad case"; exit 1; }
	@if grep -q '^BENCH PASS' $(ALIGNMENT)/rates.log; then echo "the rates run passed a resampler that is late at aligned branches"; exit 1; fi
	@grep -q "^BENCH FAIL: $$(cat tests/cases/branch_alignment/expected)" $(ALIGNMENT)/rates.log \
	  || { echo "missing failure: $$(cat tests/cases/branch_alignment/expected)"; exit 1; }
	@echo "the rates run failed on the bad case and the workload passed, as they should"

# scan shift
# The netlist is written from the database that holds the stitched chains. SCAN_LIST, if given, is the
# flow's chain list, and each chain it lists must be found in the netlist, in the same order.
SCAN_DB ?= build/flow/final/results/6_final.odb
SCAN_LIST ?=
SCAN_CASE := $(VERIFY)/scan_shift_case

.PHONY: scan-shift scan-shift-case scan-shift-bad scan-shift-tied-bad

define scan_shift
	@rm -f $(2)/run.log $(2)/scan_shift_tb.sv
	@status=0; python3 scripts/scan_shift.py $(1) $(2) $(3) > $(2)/trace.log 2>&1 || status=$$?; \
	  grep -v '^chain ' $(2)/trace.log || true; test -f $(2)/scan_shift_tb.sv || exit 1; \
	  iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o $(2)/tb.vvp $(2)/scan_shift_tb.sv $(1) $(NETLIST_MODELS) \
	    > $(2)/compile.log 2>&1 || { cat $(2)/compile.log; exit 1; }; \
	  vvp -n $(2)/tb.vvp > $(2)/run.log 2>&1 || true; grep '^SCAN SHIFT' $(2)/run.log || true; \
	  grep -q '^SCAN SHIFT PASS' $(2)/run.log && exit $$status; exit 1
endef

scan-shift: $(DELAYED_CELLS)
	@test -f $(SCAN_DB) || { echo "no database at $(SCAN_DB)"; exit 1; }
	@rm -rf $(VERIFY)/scan_shift && mkdir -p $(VERIFY)/scan_shift
	DATABASE=$(SCAN_DB) NETLIST=$(VERIFY)/scan_shift/netlist.v openroad -no_init -no_splash -exit -threads 4 \
	  scripts/write_netlist.tcl > $(VERIFY)/scan_shift/write.log 2>&1
	$(call scan_shift,$(VERIFY)/scan_shift/netlist.v,$(VERIFY)/scan_shift,$(SCAN_LIST))

# a small netlist of 16 chains of five flops, stitched correctly
scan-shift-case: $(DELAYED_CELLS)
	@rm -rf $(SCAN_CASE)/good && mkdir -p $(SCAN_CASE)/good
	python3 tests/cases/scan_shift/make_netlist.py $(SCAN_CASE)/good/netlist.v good
	$(call scan_shift,$(SCAN_CASE)/good/netlist.v,$(SCAN_CASE)/good,)

# The same netlist with one flop's scan enable tied low must fail, on the chains named in expected.
scan-shift-bad: $(DELAYED_CELLS)
	@rm -rf $(SCAN_CASE)/bad && mkdir -p $(SCAN_CASE)/bad
	python3 tests/cases/scan_shift/make_netlist.py $(SCAN_CASE)/bad/netlist.v scan_enable_low
	@if $(MAKE) --no-print-directory -f mk/verify.mk scan-shift-run SCAN_NETLIST=$(SCAN_CASE)/bad/netlist.v \
	  SCAN_OUT=$(SCAN_CASE)/bad > $(SCAN_CASE)/bad.log 2>&1; then \
	  cat $(SCAN_CASE)/bad.log; echo "the scan shift passed a broken chain"; exit 1; fi
	@cat $(SCAN_CASE)/bad.log
	@for expected in $$(cat tests/cases/scan_shift/expected); do \
	  grep -qF "SCAN SHIFT FAIL: $$expected" $(SCAN_CASE)/bad.log || { echo "missing failure: $$expected"; exit 1; }; done
	@echo "the scan shift failed on the bad case, as it should"

# The same netlist with a flop of the design off the chains, its clock tied like a spare's, must
# fail: only flops named spare_ with a tied clock are left out.
scan-shift-tied-bad: $(DELAYED_CELLS)
	@rm -rf $(SCAN_CASE)/tied && mkdir -p $(SCAN_CASE)/tied
	python3 tests/cases/scan_shift/make_netlist.py $(SCAN_CASE)/tied/netlist.v tied_clock
	@if $(MAKE) --no-print-directory -f mk/verify.mk scan-shift-run SCAN_NETLIST=$(SCAN_CASE)/tied/netlist.v \
	  SCAN_OUT=$(SCAN_CASE)/tied > $(SCAN_CASE)/tied.log 2>&1; then \
	  cat $(SCAN_CASE)/tied.log; echo "the scan shift passed a flop left off the chains"; exit 1; fi
	@cat $(SCAN_CASE)/tied.log
	@grep -qF "SCAN SHIFT FAIL: 1 scan flops on no chain, for example stray_flop" $(SCAN_CASE)/tied.log \
	  || { echo "missing failure: stray_flop on no chain"; exit 1; }
	@echo "the scan shift failed on the flop with a tied clock, as it should"

.PHONY: scan-shift-run
scan-shift-run: $(DELAYED_CELLS)
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_OUT),)

# drift run, built with Verilator apart from the sign-off
# drift-bad runs it with tracking left off, and must see a filling channel reach its upper limit and the
# emptying channels their lower one.
DRIFT := $(VERIFY)/drift
DRIFT_RUN := +test=drift +seed=8 +period_ns=$(CORE_PERIOD)
VERILATOR_FLAGS := --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL

.PHONY: drift drift-bad drift-integral-bad

$(DRIFT)/obj/bench: $(DESIGN_FILES) $(BENCH_FILES) $(wildcard tb/*.sv) tests/cases/drift/clock_gate.sv
	@mkdir -p $(DRIFT)
	@echo "building the bench in $(DRIFT)"
	@verilator $(VERILATOR_FLAGS) --Mdir $(DRIFT)/obj --top-module $(BENCH_TOP) -o bench -Itb \
	  $(SRAM_MODELS) tests/cases/drift/clock_gate.sv $(DESIGN_FILES) $(BENCH_FILES) > $(DRIFT)/build.log 2>&1 \
	  || { tail -n 40 $(DRIFT)/build.log; exit 1; }

drift: $(DRIFT)/obj/bench
	@$(DRIFT)/obj/bench $(DRIFT_RUN) > $(DRIFT)/run.log 2>&1 || true
	@grep -E '^(BENCH FAIL|FIGURE)|drift:' $(DRIFT)/run.log || true
	@grep -v '^- ' $(DRIFT)/run.log | tail -n 1
	@test "$$(grep -v '^- ' $(DRIFT)/run.log | tail -n 1)" = "BENCH PASS"

# The bench must fail, on the buffer limits, with every line of the expected file in its log.
drift-bad: $(DRIFT)/obj/bench
	@$(DRIFT)/obj/bench $(DRIFT_RUN) +track=0 > $(DRIFT)/bad.log 2>&1 || true
	@grep -E '^(BENCH FAIL|FIGURE)|drift:' $(DRIFT)/bad.log || true
	@if grep -q '^BENCH PASS' $(DRIFT)/bad.log; then echo "the drift run passed with tracking off"; exit 1; fi
	@grep -q '^BENCH FAIL: drift: buffer limit reached' $(DRIFT)/bad.log \
	  || { echo "the drift run failed, but not on a buffer limit"; exit 1; }
	@while read -r expected; do grep -qF "$$expected" $(DRIFT)/bad.log || { echo "missing: $$expected"; exit 1; }; \
	  done < tests/cases/drift/expected
	@echo "the drift run failed with tracking off, as it should"

# Two copies of the RTL with a fault in the loop that leaves every output sample matched, because the model
# follows the trims that the design sets. Each must fail the drift run on the line of its expected file.
# wound_up updates the integral also while the trim is clamped, so the trim stays at channel 0's bound after
# the ratio returns. gain_doubled adds 2 E to the integral, so a trim is no longer I + 528 E.
define drift_bad_rtl
	@rm -rf $(VERIFY)/drift_$(1) && mkdir -p $(VERIFY)/drift_$(1)
	@cp -r rtl $(VERIFY)/drift_$(1)/
	@patch -s -d $(VERIFY)/drift_$(1) -p1 --no-backup-if-mismatch < tests/cases/drift/integral_$(1).patch \
	  || { echo "the bad case no longer applies to the RTL"; exit 1; }
	@echo "building the bench on the RTL of integral_$(1).patch in $(VERIFY)/drift_$(1)"
	@verilator $(VERILATOR_FLAGS) --Mdir $(VERIFY)/drift_$(1)/obj --top-module $(BENCH_TOP) -o bench -Itb \
	  $(SRAM_MODELS) tests/cases/drift/clock_gate.sv $(addprefix $(VERIFY)/drift_$(1)/,$(DESIGN_FILES)) \
	  $(BENCH_FILES) > $(VERIFY)/drift_$(1)/build.log 2>&1 || { tail -n 40 $(VERIFY)/drift_$(1)/build.log; exit 1; }
	@$(VERIFY)/drift_$(1)/obj/bench $(DRIFT_RUN) > $(VERIFY)/drift_$(1)/run.log 2>&1 || true
	@grep -E '^BENCH|drift:|at_bound' $(VERIFY)/drift_$(1)/run.log || true
	@if grep -q '^BENCH PASS' $(VERIFY)/drift_$(1)/run.log; then echo "the drift run passed a faulty loop"; exit 1; fi
	@grep -qE "^BENCH FAIL: $$(cat tests/cases/drift/integral_$(1).expected)" $(VERIFY)/drift_$(1)/run.log \
	  || { echo "missing failure: $$(cat tests/cases/drift/integral_$(1).expected)"; exit 1; }
	@echo "the drift run failed on integral_$(1).patch, as it should"
endef

drift-integral-bad:
	$(call drift_bad_rtl,wound_up)
	$(call drift_bad_rtl,gain_doubled)

# A copy of the RTL with bit 6 of channel 2's newest trigger held at 1, so that its lag reads up to one sample
# high while every output sample still matches the model. The drift run must fail on where channel 2's buffer
# sits, with the line of the expected file.
LAG_SETTLE := $(VERIFY)/lag_settle

.PHONY: lag-settle-bad

lag-settle-bad:
	@rm -rf $(LAG_SETTLE) && mkdir -p $(LAG_SETTLE)
	@cp -r rtl $(LAG_SETTLE)/
	@patch -s -d $(LAG_SETTLE) -p1 --no-backup-if-mismatch < tests/cases/lag_settle/trigger_bit_stuck.patch \
	  || { echo "the bad case no longer applies to the RTL"; exit 1; }
	@echo "building the bench on the RTL of trigger_bit_stuck.patch in $(LAG_SETTLE)"
	@verilator $(VERILATOR_FLAGS) --Mdir $(LAG_SETTLE)/obj --top-module $(BENCH_TOP) -o bench -Itb \
	  $(SRAM_MODELS) tests/cases/drift/clock_gate.sv $(addprefix $(LAG_SETTLE)/,$(DESIGN_FILES)) \
	  $(BENCH_FILES) > $(LAG_SETTLE)/build.log 2>&1 || { tail -n 40 $(LAG_SETTLE)/build.log; exit 1; }
	@$(LAG_SETTLE)/obj/bench $(DRIFT_RUN) > $(LAG_SETTLE)/run.log 2>&1 || true
	@grep -E '^BENCH|drift_settle' $(LAG_SETTLE)/run.log || true
	@if grep -q '^BENCH PASS' $(LAG_SETTLE)/run.log; then echo "the drift run passed a lag that reads high"; exit 1; fi
	@grep -qE "^BENCH FAIL: $$(cat tests/cases/lag_settle/expected)" $(LAG_SETTLE)/run.log \
	  || { echo "missing failure: $$(cat tests/cases/lag_settle/expected)"; exit 1; }
	@echo "the drift run failed on trigger_bit_stuck.patch, as it should"

# Two copies of the RTL with the interpolator's requests out of step with its takes. The workload run must
# stop on the resampler assertion named in each expected file.
HANDSHAKE := $(VERIFY)/resampler_handshake

define handshake_bad_rtl
	@rm -rf $(HANDSHAKE)/$(1) && mkdir -p $(HANDSHAKE)/$(1)
	@cp -r rtl $(HANDSHAKE)/$(1)/
	@patch -s -d $(HANDSHAKE)/$(1) -p1 --no-backup-if-mismatch < tests/cases/resampler_handshake/$(1).patch \
	  || { echo "the bad case no longer applies to the RTL"; exit 1; }
	@echo "building the bench on the RTL of $(1).patch in $(HANDSHAKE)/$(1)"
	@verilator $(VERILATOR_FLAGS) --Mdir $(HANDSHAKE)/$(1)/obj --top-module $(BENCH_TOP) -o bench -Itb \
	  $(SRAM_MODELS) tests/cases/drift/clock_gate.sv $(addprefix $(HANDSHAKE)/$(1)/,$(DESIGN_FILES)) \
	  $(BENCH_FILES) > $(HANDSHAKE)/$(1)/build.log 2>&1 || { tail -n 40 $(HANDSHAKE)/$(1)/build.log; exit 1; }
	@$(HANDSHAKE)/$(1)/obj/bench +test=workload +period_ns=$(CORE_PERIOD) > $(HANDSHAKE)/$(1)/run.log 2>&1 || true
	@grep -E '^BENCH|Assertion failed' $(HANDSHAKE)/$(1)/run.log || true
	@if grep -q '^BENCH PASS' $(HANDSHAKE)/$(1)/run.log; then echo "the workload run passed $(1).patch"; exit 1; fi
	@grep -qE "$$(cat tests/cases/resampler_handshake/$(1).expected)" $(HANDSHAKE)/$(1)/run.log \
	  || { echo "missing failure: $$(cat tests/cases/resampler_handshake/$(1).expected)"; exit 1; }
	@echo "the workload run stopped on $(1).patch, as it should"
endef

.PHONY: resampler-handshake-bad

resampler-handshake-bad:
	$(call handshake_bad_rtl,request_late)
	$(call handshake_bad_rtl,request_twice)

# Three copies of the RTL in which a unit or the STICKY clear acts on a request in the cycle before its
# time-out edge. The ports run must fail on the line of each expected file.
TIMEOUT_EDGE := $(VERIFY)/timeout_edge

define timeout_edge_bad_rtl
	@rm -rf $(TIMEOUT_EDGE)/$(1) && mkdir -p $(TIMEOUT_EDGE)/$(1)
	@cp -r rtl $(TIMEOUT_EDGE)/$(1)/
	@patch -s -d $(TIMEOUT_EDGE)/$(1) -p1 --no-backup-if-mismatch < tests/cases/timeout_edge/$(1).patch \
	  || { echo "the bad case no longer applies to the RTL"; exit 1; }
	@echo "building the bench on the RTL of $(1).patch in $(TIMEOUT_EDGE)/$(1)"
	@verilator $(VERILATOR_FLAGS) --Mdir $(TIMEOUT_EDGE)/$(1)/obj --top-module $(BENCH_TOP) -o bench -Itb \
	  $(SRAM_MODELS) tests/cases/drift/clock_gate.sv $(addprefix $(TIMEOUT_EDGE)/$(1)/,$(DESIGN_FILES)) \
	  $(BENCH_FILES) > $(TIMEOUT_EDGE)/$(1)/build.log 2>&1 || { tail -n 40 $(TIMEOUT_EDGE)/$(1)/build.log; exit 1; }
	@$(TIMEOUT_EDGE)/$(1)/obj/bench +test=ports +seed=9 +period_ns=$(CORE_PERIOD) > $(TIMEOUT_EDGE)/$(1)/run.log 2>&1 || true
	@grep -E '^BENCH' $(TIMEOUT_EDGE)/$(1)/run.log || true
	@if grep -q '^BENCH PASS' $(TIMEOUT_EDGE)/$(1)/run.log; then echo "the ports run passed $(1).patch"; exit 1; fi
	@grep -qE "^BENCH FAIL: $$(cat tests/cases/timeout_edge/$(1).expected)" $(TIMEOUT_EDGE)/$(1)/run.log \
	  || { echo "missing failure: $$(cat tests/cases/timeout_edge/$(1).expected)"; exit 1; }
	@echo "the ports run failed on $(1).patch, as it should"
endef

.PHONY: timeout-edge-bad

timeout-edge-bad:
	$(call timeout_edge_bad_rtl,units)
	$(call timeout_edge_bad_rtl,mixers)
	$(call timeout_edge_bad_rtl,sticky)
