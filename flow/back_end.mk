# Elara-ADI back end: clock tree to GDS, hand-off views and layout checks

BE_CORES := $(NUM_CORES)
BE_OPENROAD := PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) NUM_CORES=$(BE_CORES) \
  SDC_FUNC=$(SDC_FUNC) SYNTH_NETLIST=$(SYNTH_NETLIST) \
  openroad -no_init -exit -threads $(BE_CORES)
BE_SCRATCH := $(abspath $(BUILD))/be
FINAL_DIR := $(FLOW_BUILD)/final
VIEWS_DIR := $(abspath $(BUILD))/views
BE_SETUP := flow/be_setup.tcl flow/setup.tcl flow/netlist_query.tcl $(SDC_FUNC) constraints/elara_adi.shift.sdc \
  $(SDC_HELPER) $(PLATFORM_STAMP)
BE_PYTHON ?= $(PYTHON_EXE)
DESIGN := elara_adi

.PHONY: cts route final views scan-check layer-check slvt-check final-picture eco

# Stage databases
# The root stage macro carries NUM_CORES into its command, so the back-end
# stages use one of their own with BE_CORES threads and an environment
# argument of their own.
define be_stage
$(eval $(call stage_inputs,$(1),$(2) flow/$(3).tcl $(BE_SETUP),$(OPENROAD_VERSION) $(4) $(BE_OPENROAD)))
$(FLOW_BUILD)/$(1).odb: $(STAMPS)/$(1).inputs
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(4) $(BE_OPENROAD) flow/$(3).tcl 2>&1 | tee $(FLOW_BUILD)/logs/$(1).log
	$(PYTHON) flow/check_log.py $(FLOW_BUILD)/logs/$(1).log
endef

$(eval $(call be_stage,4_1_cts,$(FLOW_BUILD)/3_4_place.odb flow/scan_order.tcl,be_cts))
$(eval $(call be_stage,4_2_shift,$(FLOW_BUILD)/4_1_cts.odb,be_shift))
$(eval $(call be_stage,5_1_grt,$(FLOW_BUILD)/4_2_shift.odb,be_grt))
$(eval $(call be_stage,5_2_route,$(FLOW_BUILD)/5_1_grt.odb,be_route))
$(eval $(call be_stage,5_3_fill,$(FLOW_BUILD)/5_2_route.odb,be_fill))

# Timing ECO on extracted parasitics, functional mode then shift
# Each round repairs what the extracted wires miss, routes the whole die again
# from its guides and swaps the Vt of drivers left over a slew limit. The
# functional round repairs the shift mode's hold too. A round that finds
# nothing to repair writes its input unchanged.
$(eval $(call be_stage,6_1_eco,$(FLOW_BUILD)/5_3_fill.odb flow/eco_checks.tcl flow/be_eco_route.tcl flow/be_eco_swap.tcl,be_eco,\
  BE_MODE=func BE_ECO_INPUT=$(FLOW_BUILD)/5_3_fill.odb BE_ECO_OUTPUT=$(FLOW_BUILD)/6_1_eco.odb))
$(eval $(call be_stage,6_2_eco,$(FLOW_BUILD)/6_1_eco.odb flow/eco_checks.tcl flow/be_eco_route.tcl flow/be_eco_swap.tcl,be_eco,\
  BE_MODE=shift BE_ECO_INPUT=$(FLOW_BUILD)/6_1_eco.odb BE_ECO_OUTPUT=$(FLOW_BUILD)/6_2_eco.odb))

$(eval $(call be_stage,6_final,$(FLOW_BUILD)/6_2_eco.odb,be_finish,BE_FINISH_INPUT=$(FLOW_BUILD)/6_2_eco.odb))

eco: $(FLOW_BUILD)/6_2_eco.odb

cts: $(FLOW_BUILD)/4_2_shift.odb

route: $(FLOW_BUILD)/5_3_fill.odb

# Final files
# be_finish writes the database, DEF, netlists and SPEF under final/ next to
# 6_final.odb.
# The recipe makes make read their times again once 6_final.odb is rebuilt.
# Without one, the GDS was judged against the old DEF's time and not streamed.
FINAL_FILES := $(addprefix $(FINAL_DIR)/$(DESIGN),.odb .def .v _physical.v .spef)
$(FINAL_FILES): $(FLOW_BUILD)/6_final.odb
	test -s $@

# GDS
# KLayout reads the LEFs of a .lyt relative to the DEF's folder, and a GDS
# streamed with wrong paths loses its vias with only a warning. The run-time
# copy of the platform's .lyt therefore names every LEF by its absolute path.
# The macros have no layout, so their cells stay empty (GDS_ALLOW_EMPTY).
BE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
BE_GDS_LIBS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The LEF paths are resolved through the build folder's link, so that every
# checkout over one build folder writes the same file.
$(BE_SCRATCH)/klayout.lyt: $(PLATFORM_STAMP)
	mkdir -p $(BE_SCRATCH)
	sed -e "s|<lef-files>.*</lef-files>|$(foreach lef,$(BE_LEFS),<lef-files>$$(realpath $(lef))</lef-files>)|" \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $@.partial
	test $$(grep -o '<lef-files>/' $@.partial | wc -l) -eq $(words $(BE_LEFS))
	cmp -s $@.partial $@ && rm $@.partial || mv $@.partial $@

GDS_COMMAND := GDS_ALLOW_EMPTY='fake.*' klayout -zz \
  -rd design_name=$(DESIGN) \
  -rd in_def=$(FINAL_DIR)/$(DESIGN).def \
  -rd 'in_files=$(BE_GDS_LIBS)' \
  -rd seal_file= \
  -rd out_file=$(FINAL_DIR)/$(DESIGN).partial.gds \
  -rd tech_file=$(BE_SCRATCH)/klayout.lyt \
  -rd layer_map= \
  -r $(FLOW_HOME)/util/def2stream.py

$(eval $(call stage_inputs,6_gds,$(FINAL_DIR)/$(DESIGN).def $(BE_SCRATCH)/klayout.lyt $(FLOW_HOME)/util/def2stream.py,$(KLAYOUT_VERSION) $(GDS_COMMAND)))
$(FINAL_DIR)/$(DESIGN).gds: $(STAMPS)/6_gds.inputs
	$(GDS_COMMAND) 2>&1 | tee $(FLOW_BUILD)/logs/6_gds.log
	! grep -q '^\[ERROR\]' $(FLOW_BUILD)/logs/6_gds.log
	mv $(FINAL_DIR)/$(DESIGN).partial.gds $@

# Final timing at SS and FF in both modes, from the extracted SPEF
define report_stage
$(eval $(call stage_inputs,6_report_$(1),$(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).spef flow/be_report.tcl $(BE_SETUP),$(OPENROAD_VERSION) $(BE_OPENROAD)))
$(FLOW_BUILD)/logs/6_report_$(1).log: $(STAMPS)/6_report_$(1).inputs
	BE_MODE=$(1) $(BE_OPENROAD) flow/be_report.tcl 2>&1 | tee $$@.tmp
	$(PYTHON) flow/check_log.py $$@.tmp
	mv $$@.tmp $$@
endef
$(foreach mode,func shift,$(eval $(call report_stage,$(mode))))

final: $(FINAL_DIR)/$(DESIGN).gds $(FLOW_BUILD)/logs/6_report_func.log $(FLOW_BUILD)/logs/6_report_shift.log

# Hand-off views
# Each raw timing model is written in a session with one corner loaded, since
# with several the fast view takes the slow clock-to-output. The SDC copy
# drops set_driving_cell, which write_timing_model would otherwise count
# into every arc of the clock port. The raw model gives the arcs, pins and
# load tables, with scalar checks. scripts/liberty_model.py then indexes the
# checks and delays by input transition and fits a late and an early copy to
# the block's own figures with the hand-off SDC, at each drive condition of
# flow/model_figures.tcl (flow/be_model.tcl). The single model that a 1.0 build left is removed, since sign-off compares
# every built model with a committed one.
VIEW_CORNERS := SS TT FF
MODEL_DIR := $(BE_SCRATCH)/model
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner)_late.lib $(VIEWS_DIR)/$(DESIGN)_$(corner)_early.lib)
VIEW_FILES := $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef \
  $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_LIBS)

$(eval $(call stage_inputs,views_sdc,$(SDC_FUNC),grep -v set_driving_cell))
$(BE_SCRATCH)/views.func.sdc: $(STAMPS)/views_sdc.inputs
	mkdir -p $(BE_SCRATCH)
	grep -v '^ *set_driving_cell' $(SDC_FUNC) > $@
	! grep -q set_driving_cell $@

define view_stage
$(eval $(call stage_inputs,7_views_$(1),$(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).spef $(BE_SCRATCH)/views.func.sdc flow/be_views.tcl $(BE_SETUP),$(OPENROAD_VERSION) $(BE_OPENROAD)))
$(MODEL_DIR)/$(DESIGN)_$(1).raw.lib: $(STAMPS)/7_views_$(1).inputs
	mkdir -p $(VIEWS_DIR) $(MODEL_DIR)
	BE_CORNER=$(1) BE_VIEW_SDC=$(BE_SCRATCH)/views.func.sdc VIEWS_DIR=$(VIEWS_DIR) MODEL_RAW=$$@ \
	  $(BE_OPENROAD) flow/be_views.tcl 2>&1 | tee $(FLOW_BUILD)/logs/7_views_$(1).log
	test -s $$@

$(eval $(call stage_inputs,7_model_figures_$(1),$(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).spef \
  $(VIEWS_DIR)/$(DESIGN).func.$(1).sdc flow/be_model.tcl flow/model_figures.tcl $(BE_SETUP),$(OPENROAD_VERSION) $(BE_OPENROAD)))
$(MODEL_DIR)/$(DESIGN)_$(1).figures: $(STAMPS)/7_model_figures_$(1).inputs
	mkdir -p $(MODEL_DIR)
	BE_CORNER=$(1) BE_HANDOFF_SDC=$(VIEWS_DIR)/$(DESIGN).func.$(1).sdc BE_MODEL_FIGURES=$$@.tmp \
	  $(BE_OPENROAD) flow/be_model.tcl 2>&1 | tee $(FLOW_BUILD)/logs/7_model_figures_$(1).log
	$(PYTHON) flow/check_log.py $(FLOW_BUILD)/logs/7_model_figures_$(1).log
	mv $$@.tmp $$@

$(eval $(call stage_inputs,7_model_$(1),$(MODEL_DIR)/$(DESIGN)_$(1).raw.lib $(MODEL_DIR)/$(DESIGN)_$(1).figures \
  $(VIEWS_DIR)/$(DESIGN).func.$(1).sdc $(FINAL_DIR)/$(DESIGN).def scripts/liberty_model.py scripts/check_handoff_sdc.py \
  flow/model_figures.tcl flow/be_setup.tcl $(PLATFORM_STAMP),$(OPENROAD_VERSION)))
$(VIEWS_DIR)/$(DESIGN)_$(1)_late.lib: $(STAMPS)/7_model_$(1).inputs
	rm -f $(VIEWS_DIR)/$(DESIGN)_$(1).lib
	$(PYTHON) scripts/liberty_model.py --raw $(MODEL_DIR)/$(DESIGN)_$(1).raw.lib --figures $(MODEL_DIR)/$(DESIGN)_$(1).figures \
	  --sdc $(VIEWS_DIR)/$(DESIGN).func.$(1).sdc --corner $(1) --platform $(PLATFORM_DIR) --def $(FINAL_DIR)/$(DESIGN).def \
	  --late $$@ --early $(VIEWS_DIR)/$(DESIGN)_$(1)_early.lib --work $(MODEL_DIR)/$(1) \
	  2>&1 | tee $(FLOW_BUILD)/logs/7_model_$(1).log
	grep -q '^MODEL PASS' $(FLOW_BUILD)/logs/7_model_$(1).log
	test -s $$@

$(VIEWS_DIR)/$(DESIGN)_$(1)_early.lib: $(VIEWS_DIR)/$(DESIGN)_$(1)_late.lib
	test -s $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_stage,$(corner))))

$(VIEWS_DIR)/$(DESIGN).lef: $(MODEL_DIR)/$(DESIGN)_SS.raw.lib
	test -s $@

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef: $(VIEWS_DIR)/%: $(FINAL_DIR)/%
	mkdir -p $(VIEWS_DIR)
	cp $< $@

views: $(VIEW_FILES)

# Layout checks of the project
scan-check: $(FINAL_DIR)/$(DESIGN).v
	$(PYTHON) scripts/scan_shift.py --netlist $< --platform $(PLATFORM_DIR) --work $(BE_SCRATCH)/scan

layer-check: $(FINAL_DIR)/$(DESIGN).gds $(FINAL_DIR)/$(DESIGN).def
	test -n "$(BE_PYTHON)"
	$(BE_PYTHON) scripts/check_layers.py --gds $(FINAL_DIR)/$(DESIGN).gds --def $(FINAL_DIR)/$(DESIGN).def \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

slvt-check: $(FINAL_DIR)/$(DESIGN).v
	$(PYTHON) scripts/slvt_share.py $<

# Hold-repair cells by the class of path they repair
# Areas and pin directions are read from the SS views, as in the placement stages.
HOLD_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: hold-cells
hold-cells: $(FINAL_DIR)/$(DESIGN).v
	$(PYTHON) scripts/hold_cells.py --netlist $< $(addprefix --liberty ,$(HOLD_LIBERTY)) \
	  --out $(FLOW_BUILD)/reports/hold_cells.txt --cells $(FLOW_BUILD)/reports/hold_cells_list.txt


# Picture of the routed layout
# Drawn from the GDS, a few layers at 0.227 um a pixel, in seconds, with the
# spare groups marked from the final DEF.
final-picture: $(FLOW_BUILD)/final.png

$(eval $(call stage_inputs,final_picture,$(FINAL_DIR)/$(DESIGN).gds $(FINAL_DIR)/$(DESIGN).def flow/route_image.py,$(PYTHON_EXE) --width 900))
$(FLOW_BUILD)/final.png: $(STAMPS)/final_picture.inputs
	$(PYTHON_EXE) flow/route_image.py $(FINAL_DIR)/$(DESIGN).gds $@ $(LEFS) --def $(FINAL_DIR)/$(DESIGN).def --width 900
