# Elara-ADI hand-off views: corner SDCs, the committed views folder and their checks
# Included after flow/back_end.mk, whose variables it uses.

HANDOFF_MODES := func shift
HANDOFF_WORK := $(BE_SCRATCH)/handoff
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN).$(mode).$(corner).sdc))
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
COMMITTED_VIEWS := $(DESIGN).lef $(notdir $(VIEW_LIBS)) $(notdir $(HANDOFF_SDCS))

.PHONY: handoff-sdc handoff-sdc-check abstract-check liberty-check views-check views-tests views-commit views-stable

# Hand-off SDCs, one session a mode and corner
# Each session also writes the project SDC's own figures, which the check
# compares against.
define handoff_sdc_rule
$(eval $(call stage_inputs,7_handoff_$(1)_$(2),$(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).spef \
  flow/handoff_sdc.tcl flow/timing_figures.tcl $(BE_SETUP),$(OPENROAD_VERSION) $(BE_OPENROAD)))
$(VIEWS_DIR)/$(DESIGN).$(1).$(2).sdc: $(STAMPS)/7_handoff_$(1)_$(2).inputs
	mkdir -p $(VIEWS_DIR) $(HANDOFF_WORK) $(FLOW_BUILD)/logs
	BE_MODE=$(1) BE_CORNER=$(2) HANDOFF_DIR=$(VIEWS_DIR) HANDOFF_FIGURES=$(HANDOFF_WORK) \
	  $(BE_OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(FLOW_BUILD)/logs/7_handoff_$(1)_$(2).log
	$(PYTHON) flow/check_log.py $(FLOW_BUILD)/logs/7_handoff_$(1)_$(2).log
	test -s $(HANDOFF_WORK)/$(DESIGN).$(1).$(2).project.figures
	test -s $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

handoff-sdc: $(HANDOFF_SDCS)

# Each hand-off SDC read alone in sta on the final netlist and SPEF
HANDOFF_CHECKS := $(patsubst $(VIEWS_DIR)/%.sdc,$(HANDOFF_WORK)/%.sdc_checked,$(HANDOFF_SDCS))

define handoff_check_rule
$(eval $(call stage_inputs,7_check_$(1),$(VIEWS_DIR)/$(1).sdc scripts/check_handoff_sdc.py flow/be_setup.tcl \
  flow/timing_figures.tcl $(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).spef,$(OPENROAD_VERSION)))
$(HANDOFF_WORK)/$(1).sdc_checked: $(STAMPS)/7_check_$(1).inputs
	$(PYTHON) scripts/check_handoff_sdc.py --sdc $(VIEWS_DIR)/$(1).sdc --reference $(HANDOFF_WORK)/$(1).project.figures \
	  --corner $(lastword $(subst ., ,$(1))) --netlist $(FINAL_DIR)/$(DESIGN).v --spef $(FINAL_DIR)/$(DESIGN).spef \
	  --platform $(PLATFORM_DIR) --work $(HANDOFF_WORK)/check | tee $$@.tmp
	mv $$@.tmp $$@
endef
$(foreach sdc,$(HANDOFF_SDCS),$(eval $(call handoff_check_rule,$(basename $(notdir $(sdc))))))

handoff-sdc-check: $(HANDOFF_CHECKS)

# Abstract against the final DEF and the pin plan
$(eval $(call stage_inputs,7_check_abstract,$(VIEWS_DIR)/$(DESIGN).lef $(FINAL_DIR)/$(DESIGN).def flow/pins.tcl \
  scripts/check_abstract.py scripts/check_layers.py $(PLATFORM_STAMP),check_abstract))
$(HANDOFF_WORK)/abstract_checked: $(STAMPS)/7_check_abstract.inputs
	mkdir -p $(HANDOFF_WORK)
	$(PYTHON) scripts/check_abstract.py --lef $(VIEWS_DIR)/$(DESIGN).lef --def $(FINAL_DIR)/$(DESIGN).def --pins flow/pins.tcl \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef | tee $@.tmp
	mv $@.tmp $@

abstract-check: $(HANDOFF_WORK)/abstract_checked

# Liberty views in a small top, against the block's own port timing
# The figures without derates come from the hand-off SDC's check session.
define liberty_check_rule
$(eval $(call stage_inputs,7_check_liberty_$(1),$(VIEWS_DIR)/$(DESIGN)_$(1).lib $(HANDOFF_WORK)/$(DESIGN).func.$(1).sdc_checked \
  scripts/check_liberty.py $(PLATFORM_STAMP),$(OPENROAD_VERSION)))
$(HANDOFF_WORK)/liberty_$(1)_checked: $(STAMPS)/7_check_liberty_$(1).inputs
	$(PYTHON) scripts/check_liberty.py --lib $(VIEWS_DIR)/$(DESIGN)_$(1).lib --sdc $(VIEWS_DIR)/$(DESIGN).func.$(1).sdc \
	  --reference $(HANDOFF_WORK)/$(DESIGN).func.$(1).project.figures \
	  --underated $(HANDOFF_WORK)/check/$(DESIGN).func.$(1).underated.figures \
	  --corner $(1) --platform $(PLATFORM_DIR) --work $(HANDOFF_WORK)/liberty | tee $$@.tmp
	mv $$@.tmp $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_check_rule,$(corner))))

liberty-check: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/liberty_$(corner)_checked)

views: $(HANDOFF_SDCS)

views-check: handoff-sdc-check abstract-check liberty-check

# Each check seen to fail on its planted fault
views-tests: $(HANDOFF_SDCS) $(VIEW_LIBS) $(VIEWS_DIR)/$(DESIGN).lef
	PYTHON=$(PYTHON) sh tests/views/run.sh

# Same layout, same bytes
# Every committed view is written a second time into a scratch folder and
# compared byte for byte with the first.
VIEWS_AGAIN := $(BE_SCRATCH)/views_again

views-stable: $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(BE_SCRATCH)/views.func.sdc
	rm -rf $(VIEWS_AGAIN)
	mkdir -p $(VIEWS_AGAIN)/figures
	for corner in $(VIEW_CORNERS); do \
	  BE_CORNER=$$corner BE_VIEW_SDC=$(BE_SCRATCH)/views.func.sdc VIEWS_DIR=$(VIEWS_AGAIN) \
	    $(BE_OPENROAD) flow/be_views.tcl > $(VIEWS_AGAIN)/views_$$corner.log 2>&1 || exit 1; \
	  for mode in $(HANDOFF_MODES); do \
	    BE_MODE=$$mode BE_CORNER=$$corner HANDOFF_DIR=$(VIEWS_AGAIN) HANDOFF_FIGURES=$(VIEWS_AGAIN)/figures \
	      $(BE_OPENROAD) flow/handoff_sdc.tcl > $(VIEWS_AGAIN)/handoff_$${mode}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	for file in $(COMMITTED_VIEWS); do cmp $(VIEWS_DIR)/$$file $(VIEWS_AGAIN)/$$file || exit 1; done
	! grep -l -e '$(abspath .)' -e '$(realpath $(BUILD))' $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS))
	@echo "views-stable: $(words $(COMMITTED_VIEWS)) views equal byte for byte"

# Copy into the committed folder
views-commit: $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views-check
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/
