# Elara-ADI back end: clock tree to GDS, hand-off views and layout checks

BE_CORES := 4
BE_OPENROAD := PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) NUM_CORES=$(BE_CORES) \
  SDC_FUNC=$(SDC_FUNC) SYNTH_NETLIST=$(SYNTH_NETLIST) \
  openroad -no_init -exit -threads $(BE_CORES)
BE_SCRATCH := $(abspath $(BUILD))/be
FINAL_DIR := $(FLOW_BUILD)/final
VIEWS_DIR := $(abspath $(BUILD))/views
BE_SETUP := flow/be_setup.tcl $(SDC_FUNC) constraints/elara_adi.shift.sdc
BE_PYTHON ?= $(PYTHON_EXE)
DESIGN := elara_adi

.PHONY: cts route final views scan-check layer-check slvt-check final-picture eco

# Stage databases
# The root stage macro carries NUM_CORES into its command, so the back-end
# stages use one of their own with BE_CORES threads.
define be_stage
$(FLOW_BUILD)/$(1).odb: $(2) flow/$(3).tcl flow/setup.tcl $(BE_SETUP)
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(4) $(BE_OPENROAD) flow/$(3).tcl 2>&1 | tee $(FLOW_BUILD)/logs/$(1).log
	$(PYTHON) flow/check_log.py $(FLOW_BUILD)/logs/$(1).log
endef

$(eval $(call be_stage,4_1_cts,$(FLOW_BUILD)/3_3_place.odb flow/scan_order.tcl,be_cts))
$(eval $(call be_stage,4_2_shift,$(FLOW_BUILD)/4_1_cts.odb,be_shift))
$(eval $(call be_stage,5_1_grt,$(FLOW_BUILD)/4_2_shift.odb,be_grt))
$(eval $(call be_stage,5_2_route,$(FLOW_BUILD)/5_1_grt.odb,be_route))
$(eval $(call be_stage,5_3_fill,$(FLOW_BUILD)/5_2_route.odb,be_fill))

$(eval $(call be_stage,6_final,$(FLOW_BUILD)/5_3_fill.odb,be_finish))

# Timing ECO on extracted parasitics, functional mode then shift
# Not in the chain to the final files: on the first routed layout its
# incremental route counted 1,649,378 markers after its first pass, so the
# stage serves to read the extracted misses until that is mended.
$(eval $(call be_stage,6_1_eco,$(FLOW_BUILD)/5_3_fill.odb,be_eco,\
  BE_MODE=func BE_ECO_INPUT=$(FLOW_BUILD)/5_3_fill.odb BE_ECO_OUTPUT=$(FLOW_BUILD)/6_1_eco.odb))
$(eval $(call be_stage,6_2_eco,$(FLOW_BUILD)/6_1_eco.odb,be_eco,\
  BE_MODE=shift BE_ECO_INPUT=$(FLOW_BUILD)/6_1_eco.odb BE_ECO_OUTPUT=$(FLOW_BUILD)/6_2_eco.odb))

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

$(BE_SCRATCH)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(BE_SCRATCH)
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(BE_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@
	test $$(grep -o '<lef-files>/' $@ | wc -l) -eq $(words $(BE_LEFS))

$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).def $(BE_SCRATCH)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	  -rd design_name=$(DESIGN) \
	  -rd in_def=$(FINAL_DIR)/$(DESIGN).def \
	  -rd 'in_files=$(BE_GDS_LIBS)' \
	  -rd seal_file= \
	  -rd out_file=$(FINAL_DIR)/$(DESIGN).partial.gds \
	  -rd tech_file=$(BE_SCRATCH)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_BUILD)/logs/6_gds.log
	! grep -q '^\[ERROR\]' $(FLOW_BUILD)/logs/6_gds.log
	mv $(FINAL_DIR)/$(DESIGN).partial.gds $@

# Final timing at SS and FF in both modes, from the extracted SPEF
$(FLOW_BUILD)/logs/6_report_%.log: $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).spef flow/be_report.tcl $(BE_SETUP)
	BE_MODE=$* $(BE_OPENROAD) flow/be_report.tcl 2>&1 | tee $@.tmp
	$(PYTHON) flow/check_log.py $@.tmp
	mv $@.tmp $@

final: $(FINAL_DIR)/$(DESIGN).gds $(FLOW_BUILD)/logs/6_report_func.log $(FLOW_BUILD)/logs/6_report_shift.log

# Hand-off views
# Each timing model is written in a session with one corner loaded, since
# with several the fast view takes the slow clock-to-output. The SDC copy
# drops set_driving_cell, which write_timing_model would otherwise count
# into every arc of the clock port.
VIEW_CORNERS := SS TT FF
VIEW_FILES := $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef \
  $(VIEWS_DIR)/$(DESIGN).func.sdc $(VIEWS_DIR)/$(DESIGN).shift.sdc $(VIEWS_DIR)/$(DESIGN).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)

$(BE_SCRATCH)/views.func.sdc: $(SDC_FUNC)
	mkdir -p $(BE_SCRATCH)
	grep -v '^ *set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).spef $(BE_SCRATCH)/views.func.sdc flow/be_views.tcl $(BE_SETUP)
	mkdir -p $(VIEWS_DIR)
	BE_CORNER=$* BE_VIEW_SDC=$(BE_SCRATCH)/views.func.sdc VIEWS_DIR=$(VIEWS_DIR) \
	  $(BE_OPENROAD) flow/be_views.tcl 2>&1 | tee $(FLOW_BUILD)/logs/7_views_$*.log
	test -s $@

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_DIR)/$(DESIGN)_SS.lib
	test -s $@

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef: $(VIEWS_DIR)/%: $(FINAL_DIR)/%
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).%.sdc: constraints/$(DESIGN).%.sdc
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


# Picture of the routed layout
final-picture: $(FLOW_BUILD)/final.png

$(FLOW_BUILD)/final.png: $(FINAL_DIR)/$(DESIGN).def flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $< $@ $(LEFS) --width 720
