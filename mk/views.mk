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

.PHONY: views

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
