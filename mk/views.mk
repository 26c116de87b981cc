VIEWS := build/views
VIEWS_FINAL := build/flow/final
VIEWS_THREADS := 4
VIEWS_OPENROAD := openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_STA := sta -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_PYTHON := $(or $(PYTHON_EXE),python3)
VIEWS_MODES := func shift
VIEWS_CORNERS := slow typ fast
VIEWS_DATABASE := $(VIEWS_FINAL)/results/6_final.odb
SRAM_GDS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/,RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
  RM_IHPSG13_2P_256x32_c2_bm_bist.gds)

# view keys
# Each step writes a stamp named by a hash of its scripts and of the final folder that the link
# names, whose own name is a hash of the database's inputs. A step reruns when either changes,
# and a step that reads another's views carries that step's key in its own.
VIEWS_SOURCE := $(notdir $(realpath $(VIEWS_FINAL)))
view_key = $(shell (echo '$(VIEWS_SOURCE) $(2)'; cat $(1)) | sha1sum | cut -c1-12)
OPENROAD_VERSION := $(shell openroad -version)

GDS_KEY := $(call view_key,flow/views_gds.py,$(shell klayout -v))
LAYOUT_KEY := $(call view_key,flow/views_layout.tcl flow/views_common.tcl scripts/pin_summary.tcl,$(OPENROAD_VERSION))
SPEF_KEY := $(call view_key,flow/views_spef.tcl flow/eco_spef.tcl,)
SDC_KEY := $(call view_key,flow/views_sdc.tcl flow/views_common.tcl constraints/func.sdc constraints/shift.sdc,$(SPEF_KEY) $(OPENROAD_VERSION))
MODEL_KEY := $(call view_key,flow/views_model.tcl flow/views_common.tcl,$(SDC_KEY))

stamp = $(VIEWS)/keys/$(1)-$(2)
final_present = test -n "$(VIEWS_SOURCE)" -a -f $(VIEWS_DATABASE) || { echo "views wait for the final database (make final)"; exit 1; }
restamp = rm -f $(VIEWS)/keys/$(1)-* && touch $(VIEWS)/keys/$(1)-$(2)

VIEW_STAMPS := $(call stamp,gds,$(GDS_KEY)) $(call stamp,layout,$(LAYOUT_KEY)) $(call stamp,spef,$(SPEF_KEY)) \
  $(foreach mode,$(VIEWS_MODES),$(call stamp,sdc-$(mode),$(SDC_KEY)) \
  $(foreach corner,$(VIEWS_CORNERS),$(call stamp,model-$(mode)-$(corner),$(MODEL_KEY))))

.PHONY: views views-check views-check-bad

views: $(VIEW_STAMPS)
	@echo "views of $(VIEWS_SOURCE) in $(VIEWS)"

# layout, with the macros merged
$(call stamp,gds,$(GDS_KEY)):
	@$(final_present)
	mkdir -p $(VIEWS)/keys $(VIEWS)/logs
	$(VIEWS_PYTHON) flow/views_gds.py $(VIEWS_FINAL)/results/6_final.gds $(VIEWS)/src_translator.gds $(SRAM_GDS) \
	  > $(VIEWS)/logs/gds.log 2>&1
	@$(call restamp,gds,$(GDS_KEY))

# abstract, netlists and pin tables
$(call stamp,layout,$(LAYOUT_KEY)):
	@$(final_present)
	mkdir -p $(VIEWS)/keys $(VIEWS)/logs
	VIEWS=$(VIEWS) DATABASE=$(VIEWS_DATABASE) $(VIEWS_OPENROAD) flow/views_layout.tcl > $(VIEWS)/logs/layout.log 2>&1
	tclsh scripts/pin_summary.tcl $(VIEWS)/src_translator_pins.tsv $(VIEWS)/pins_summary.rst
	@$(call restamp,layout,$(LAYOUT_KEY))

# parasitics by corner
$(call stamp,spef,$(SPEF_KEY)):
	@$(final_present)
	mkdir -p $(VIEWS)/keys $(VIEWS)/logs
	tclsh flow/views_spef.tcl $(VIEWS_FINAL)/results/6_final.spef $(VIEWS)/src_translator > $(VIEWS)/logs/spef.log 2>&1
	@$(call restamp,spef,$(SPEF_KEY))

# constraints by mode, resolved against the routed clock trees
$(call stamp,sdc-%,$(SDC_KEY)): $(call stamp,spef,$(SPEF_KEY))
	@$(final_present)
	VIEWS=$(VIEWS) DATABASE=$(VIEWS_DATABASE) MODE=$* SDC=constraints/$*.sdc $(VIEWS_OPENROAD) flow/views_sdc.tcl \
	  > $(VIEWS)/logs/sdc_$*.log 2>&1
	@$(call restamp,sdc-$*,$(SDC_KEY))

# timing models, one session for each mode and corner
define model_rule
$(call stamp,model-$(1)-$(2),$(MODEL_KEY)): $(call stamp,sdc-$(1),$(SDC_KEY))
	@$$(final_present)
	VIEWS=$(VIEWS) DATABASE=$(VIEWS_DATABASE) MODE=$(1) CORNER=$(2) $(VIEWS_OPENROAD) flow/views_model.tcl \
	  > $(VIEWS)/logs/model_$(1)_$(2).log 2>&1
	@$$(call restamp,model-$(1)-$(2),$(MODEL_KEY))
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call model_rule,$(mode),$(corner)))))

# read-back
# Every part runs to its end, and the target fails if any did. The block's port timing comes from
# the hand-off netlist, SPEF and constraints, the model's from the Liberty view alone.
VIEWS_CHECK := $(VIEWS)/check
VIEWS_COMPARES := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),views-compare-$(mode)-$(corner)))
VIEWS_LIBERTY_CHECKS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),views-check-liberty-$(mode)-$(corner)))
VIEWS_CHECK_PARTS := views-check-abstract $(VIEWS_LIBERTY_CHECKS) views-check-netlist views-check-gds \
  $(addprefix views-check-sdc-,$(VIEWS_MODES)) $(VIEWS_COMPARES)

# Any other message of the tools fails the part. Two are expected: axi_clk is generated from
# core_clk, which reaches it only outside the block, and the netlist session reads no Liberty.
timer_messages = ! grep -E '^(Error|Warning|\[ERROR|\[WARNING)' $(1) | grep -v -e 'Warning 1062: generated clock axi_clk source pin axi_clk' \
  -e '\[WARNING STA-1062\] generated clock axi_clk source pin axi_clk' -e '\[WARNING ORD-2011\] LEF master .* has no liberty cell' \
  || { echo "FAIL inputs: $(2) read with the messages above"; exit 1; }

.PHONY: views-check-abstract views-check-netlist views-check-gds $(VIEWS_LIBERTY_CHECKS) $(VIEWS_COMPARES)

views-check: views
	@rm -rf $(VIEWS_CHECK) && mkdir -p $(VIEWS_CHECK)
	@$(MAKE) --no-print-directory -k $(VIEWS_CHECK_PARTS)
	@echo "every view read back and every port figure within its tolerance"

views-check-abstract:
	@mkdir -p $(VIEWS_CHECK)
	@echo "== abstract"
	@status=0; PART=abstract VIEWS=$(VIEWS) DEF=$(VIEWS_FINAL)/results/6_final.def $(VIEWS_OPENROAD) scripts/check_views.tcl \
	  > $(VIEWS_CHECK)/abstract.log 2>&1 || status=1; grep -E '^(PASS|FAIL|[0-9]+ passed)' $(VIEWS_CHECK)/abstract.log; \
	  $(call timer_messages,$(VIEWS_CHECK)/abstract.log,the abstract); exit $$status

define liberty_rule
views-check-liberty-$(1)-$(2):
	@mkdir -p $(VIEWS_CHECK)
	@echo "== timing model, $(1) mode at the $(2) corner"
	@status=0; PART=liberty MODE=$(1) CORNER=$(2) VIEWS=$(VIEWS) DEF=$(VIEWS_FINAL)/results/6_final.def $(VIEWS_OPENROAD) \
	  scripts/check_views.tcl > $(VIEWS_CHECK)/liberty_$(1)_$(2).log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|[0-9]+ passed)' $(VIEWS_CHECK)/liberty_$(1)_$(2).log; \
	  $(call timer_messages,$(VIEWS_CHECK)/liberty_$(1)_$(2).log,the $(1) model at $(2)); exit $$$$status
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call liberty_rule,$(mode),$(corner)))))

views-check-netlist:
	@mkdir -p $(VIEWS_CHECK)
	@echo "== netlist with supply pins"
	@status=0; PART=netlist VIEWS=$(VIEWS) DEF=$(VIEWS_FINAL)/results/6_final.def $(VIEWS_OPENROAD) scripts/check_views.tcl \
	  > $(VIEWS_CHECK)/netlist.log 2>&1 || status=1; grep -E '^(PASS|FAIL|[0-9]+ passed)' $(VIEWS_CHECK)/netlist.log; \
	  $(call timer_messages,$(VIEWS_CHECK)/netlist.log,the netlist); exit $$status

# a pattern rule, so not phony
views-check-sdc-%:
	@mkdir -p $(VIEWS_CHECK)
	@echo "== $* constraints on the netlist"
	@status=0; VIEWS=$(VIEWS) MODE=$* $(VIEWS_STA) scripts/read_sdc_view.tcl > $(VIEWS_CHECK)/sdc_$*.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(VIEWS_CHECK)/sdc_$*.log; $(call timer_messages,$(VIEWS_CHECK)/sdc_$*.log,the $* constraints); \
	  exit $$status

views-check-gds:
	@mkdir -p $(VIEWS_CHECK)
	@echo "== layout"
	@$(VIEWS_PYTHON) scripts/check_views_gds.py $(VIEWS)/src_translator.gds $(VIEWS_FINAL)/results/6_final.def \
	  > $(VIEWS_CHECK)/gds.log 2>&1 || { cat $(VIEWS_CHECK)/gds.log; exit 1; }; cat $(VIEWS_CHECK)/gds.log

define port_timing
	VIEWS=$(VIEWS) MODE=$(1) CORNER=$(2) SIDE=$(3) FIGURES=$(4) $(5) $(VIEWS_STA) scripts/port_timing.tcl > $(basename $(4)).log 2>&1 \
	  || { cat $(basename $(4)).log; echo "FAIL inputs: the $(3) timing of $(1) at $(2) did not finish"; exit 1; }
	@$(call timer_messages,$(basename $(4)).log,the $(3) timing of $(1) at $(2))
endef

define compare_rule
views-compare-$(1)-$(2):
	@mkdir -p $(VIEWS_CHECK)
	@echo "== port timing, $(1) mode at the $(2) corner"
	@$(call port_timing,$(1),$(2),block,$(VIEWS_CHECK)/$(1)_$(2)_block.tsv,)
	@$(call port_timing,$(1),$(2),model,$(VIEWS_CHECK)/$(1)_$(2)_model.tsv,)
	@status=0; tclsh scripts/compare_ports.tcl $(VIEWS_CHECK)/$(1)_$(2)_block.tsv $(VIEWS_CHECK)/$(1)_$(2)_model.tsv \
	  $(VIEWS)/src_translator_$(1)_$(2).lib $(VIEWS)/model/$(1)_$(2).sdc > $(VIEWS_CHECK)/$(1)_$(2).log 2>&1 || status=1; \
	  grep -v '^PASS' $(VIEWS_CHECK)/$(1)_$(2).log; exit $$$$status
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call compare_rule,$(mode),$(corner)))))

# The bad case shifts one arc of a model by 10 ps, and the comparison must fail on it alone.
VIEWS_BAD := $(VIEWS_CHECK)/bad
VIEWS_BAD_CASE := tests/cases/views_compare

views-check-bad: views
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	tclsh $(VIEWS_BAD_CASE)/shift_arc.tcl $(VIEWS)/src_translator_func_slow.lib $(VIEWS_BAD)/shifted.lib
	@$(call port_timing,func,slow,block,$(VIEWS_BAD)/block.tsv,)
	@$(call port_timing,func,slow,model,$(VIEWS_BAD)/model.tsv,MODEL_LIB=$(VIEWS_BAD)/shifted.lib)
	@if tclsh scripts/compare_ports.tcl $(VIEWS_BAD)/block.tsv $(VIEWS_BAD)/model.tsv $(VIEWS_BAD)/shifted.lib \
	  $(VIEWS)/model/func_slow.sdc > $(VIEWS_BAD)/compare.log 2>&1; then \
	  cat $(VIEWS_BAD)/compare.log; echo "the port timing comparison passed a shifted arc"; exit 1; fi
	@grep -v '^PASS' $(VIEWS_BAD)/compare.log
	@while read -r expected; do grep -qF "FAIL $$expected" $(VIEWS_BAD)/compare.log \
	  || { echo "missing failure: $$expected"; exit 1; }; done < $(VIEWS_BAD_CASE)/expected
	@test $$(grep -c '^FAIL' $(VIEWS_BAD)/compare.log) -eq $$(wc -l < $(VIEWS_BAD_CASE)/expected) \
	  || { echo "the comparison failed on more than the shifted arc"; exit 1; }
	@echo "the port timing comparison failed on the bad case, as it should"
