FLOW_DIR := flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
LIB_TCL := $(wildcard $(FLOW_DIR)/lib/*.tcl)
pnr = $(PNR_RUN)
layout_image = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_init -threads 4 scripts/layout_image.tcl

# slice
SLICE_BUILD := build/vcu_slice
SLICE_NETLIST ?= $(SLICE_BUILD)/synth/vcu_slice.v
SLICE_SDC ?= constraints/vcu_slice/flow.sdc
SLICE_SETUP := $(FLOW_DIR)/vcu_slice/setup.tcl $(LIB_TCL)
slice_env = FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(SLICE_BUILD) \
  NETLIST=$(SLICE_BUILD)/1_synth.v SDC=$(SLICE_SDC)

# A stage reruns when the content of its inputs changes, never on dates alone: its stamp
# holds the sha256 of the inputs and is rewritten only when that sum changes.
SLICE_STAMPS := $(SLICE_BUILD)/stamps
SLICE_SDC_FILES := $(SLICE_SDC) constraints/vcu_slice/common.sdc

$(SLICE_BUILD)/1_synth.v: $(SLICE_NETLIST)
	mkdir -p $(@D)/logs $(@D)/reports
	cmp -s $< $@ || cp $< $@

$(SLICE_STAMPS)/2_1_floorplan.sha: $(SLICE_BUILD)/1_synth.v FORCE
	$(call content_stamp,$(SLICE_BUILD)/1_synth.v $(SLICE_SDC_FILES) $(FLOW_DIR)/vcu_slice/floorplan.tcl $(SLICE_SETUP),floorplan)

$(SLICE_BUILD)/2_1_floorplan.odb: $(SLICE_STAMPS)/2_1_floorplan.sha
	$(slice_env) $(pnr) $(FLOW_DIR)/vcu_slice/floorplan.tcl > $(SLICE_BUILD)/logs/2_1_floorplan.log 2>&1

$(SLICE_STAMPS)/2_floorplan.sha: $(SLICE_BUILD)/2_1_floorplan.odb FORCE
	$(call content_stamp,$(SLICE_BUILD)/2_1_floorplan.odb $(FLOW_DIR)/vcu_slice/pdn.tcl $(SLICE_SETUP),pdn)

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_STAMPS)/2_floorplan.sha
	$(slice_env) $(pnr) $(FLOW_DIR)/vcu_slice/pdn.tcl > $(SLICE_BUILD)/logs/2_2_pdn.log 2>&1

$(SLICE_STAMPS)/3_place.sha: $(SLICE_BUILD)/2_floorplan.odb FORCE
	$(call content_stamp,$(SLICE_BUILD)/2_floorplan.odb $(SLICE_SDC_FILES) $(FLOW_DIR)/vcu_slice/place.tcl $(SLICE_SETUP),place)

$(SLICE_BUILD)/3_place.odb: $(SLICE_STAMPS)/3_place.sha
	$(slice_env) $(pnr) $(FLOW_DIR)/vcu_slice/place.tcl > $(SLICE_BUILD)/logs/3_place.log 2>&1

$(SLICE_STAMPS)/4_cts.sha: $(SLICE_BUILD)/3_place.odb FORCE
	$(call content_stamp,$(SLICE_BUILD)/3_place.odb $(SLICE_SDC_FILES) $(FLOW_DIR)/vcu_slice/clock.tcl $(SLICE_SETUP),cts)

$(SLICE_BUILD)/4_cts.odb: $(SLICE_STAMPS)/4_cts.sha
	$(slice_env) $(pnr) $(FLOW_DIR)/vcu_slice/clock.tcl > $(SLICE_BUILD)/logs/4_cts.log 2>&1

$(SLICE_STAMPS)/5_3_routed.sha: $(SLICE_BUILD)/4_cts.odb FORCE
	$(call content_stamp,$(SLICE_BUILD)/4_cts.odb $(SLICE_SDC_FILES) $(FLOW_DIR)/vcu_slice/route.tcl $(SLICE_SETUP),route)

$(SLICE_BUILD)/5_3_routed.odb: $(SLICE_STAMPS)/5_3_routed.sha
	$(slice_env) $(pnr) $(FLOW_DIR)/vcu_slice/route.tcl > $(SLICE_BUILD)/logs/5_route.log 2>&1

# eco on the flow's own extraction of the routed slice
$(SLICE_STAMPS)/6_final.sha: $(SLICE_BUILD)/5_3_routed.odb FORCE
	$(call content_stamp,$(SLICE_BUILD)/5_3_routed.odb $(SLICE_SDC_FILES) $(FLOW_DIR)/vcu_slice/eco.tcl $(SLICE_SETUP),eco)

$(SLICE_BUILD)/6_final.odb: $(SLICE_STAMPS)/6_final.sha
	$(slice_env) $(pnr) $(FLOW_DIR)/vcu_slice/eco.tcl > $(SLICE_BUILD)/logs/6_eco.log 2>&1

$(SLICE_BUILD)/6_final.def: $(SLICE_BUILD)/6_final.odb

# GDS: the routed DEF merged with the kit's cell layouts, each cell once
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(KIT_SRAM).lef
GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_sram/gds/$(KIT_SRAM).gds
GDS_MERGE := scripts/def_to_gds.py $(PLATFORM_DIR)/sg13g2.lyt $(GDS_LEFS) $(GDS_CELLS)
# $(call def_to_gds,DEF,GDS,BLOCK_LEFS,BLOCK_GDS)
def_to_gds = $(LAYOUT_PYTHON) scripts/def_to_gds.py $(1) $(2) --tech $(PLATFORM_DIR)/sg13g2.lyt \
  $(foreach lef,$(GDS_LEFS) $(3),--lef $(lef)) $(foreach gds,$(GDS_CELLS) $(4),--gds $(gds))

$(SLICE_STAMPS)/6_final_gds.sha: $(SLICE_BUILD)/6_final.odb FORCE
	$(call content_stamp,$(SLICE_BUILD)/6_final.def $(GDS_MERGE),gds)

$(SLICE_BUILD)/6_final.gds: $(SLICE_STAMPS)/6_final_gds.sha
	$(call def_to_gds,$(SLICE_BUILD)/6_final.def,$@,,) > $(SLICE_BUILD)/logs/6_gds.log 2>&1 || { tail -3 $(SLICE_BUILD)/logs/6_gds.log; exit 1; }
	tail -1 $(SLICE_BUILD)/logs/6_gds.log

$(SLICE_BUILD)/reports/3_place_check.txt: $(SLICE_BUILD)/3_place.odb scripts/check_floorplan.py
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py vcu_slice $(SLICE_BUILD)/3_place.def \
	  --setup $(FLOW_DIR)/vcu_slice/setup.tcl > $@.next || { cat $@.next; exit 1; }
	mv $@.next $@
	cat $@

.PHONY: slice-floorplan slice-place slice-check slice-cts slice-route slice-eco slice-ci test-check-floorplan
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-place: $(SLICE_BUILD)/3_place.odb
slice-check: $(SLICE_BUILD)/reports/3_place_check.txt
slice-cts: $(SLICE_BUILD)/4_cts.odb
slice-route: $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.gds
slice-eco: $(SLICE_BUILD)/6_final.odb

# the check must refuse a slice whose SRAM is turned
test-check-floorplan: $(SLICE_BUILD)/3_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) tests/check_floorplan.sh $(SLICE_BUILD)/3_place.def $(FLOW_DIR)/vcu_slice/setup.tcl

slice-ci: slice-check test-check-floorplan test-flow-checks


# slice views for the top, one corner a session
SLICE_ABSTRACT_STAGE ?= 6_final
SLICE_VIEWS_SDC ?= constraints/vcu_slice/views.sdc
SLICE_VIEWS := $(SLICE_BUILD)/abstract
$(SLICE_STAMPS)/views_%.sha: $(SLICE_BUILD)/$(SLICE_ABSTRACT_STAGE).odb FORCE
	$(call content_stamp,$(SLICE_BUILD)/$(SLICE_ABSTRACT_STAGE).odb $(FLOW_DIR)/vcu_slice/abstract.tcl $(SLICE_VIEWS_SDC) $(SLICE_SETUP),views $* $(SLICE_ABSTRACT_STAGE))

# the stamps stay, or make would drop them as intermediate and write the views again
.PRECIOUS: $(SLICE_STAMPS)/views_%.sha
$(SLICE_VIEWS)/vcu_slice_%.lib: $(SLICE_STAMPS)/views_%.sha
	$(slice_env) CORNER=$* ABSTRACT_STAGE=$(SLICE_ABSTRACT_STAGE) VIEWS_SDC=$(SLICE_VIEWS_SDC) \
	  $(pnr) $(FLOW_DIR)/vcu_slice/abstract.tcl > $(SLICE_BUILD)/logs/abstract_$*.log 2>&1

.PHONY: slice-views
slice-views: $(SLICE_VIEWS)/vcu_slice_slow.lib $(SLICE_VIEWS)/vcu_slice_typ.lib $(SLICE_VIEWS)/vcu_slice_fast.lib

$(SLICE_VIEWS)/vcu_slice.lef: $(SLICE_VIEWS)/vcu_slice_slow.lib

# the flow's own checks must refuse a spoiled slice
test-flow-checks: $(SLICE_BUILD)/3_place.odb
	FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PLACED=$(SLICE_BUILD)/3_place.odb $(pnr) tests/flow_checks.tcl

.PHONY: test-flow-checks

# picture of the routed slice with its TopMetal1 straps
doc/images/vcu_slice.png: $(SLICE_BUILD)/6_final.odb scripts/layout_image.tcl
	mkdir -p $(@D)
	DEF=$(SLICE_BUILD)/6_final.def IMAGE=$(SLICE_BUILD)/reports/6_final.png IMAGE_WIDTH=400 IMAGE_LAYERS=TopMetal1 \
	  $(layout_image) > $(SLICE_BUILD)/logs/image.log 2>&1
	convert $(SLICE_BUILD)/reports/6_final.png -colors 32 $@

.PHONY: images
images: doc/images/vcu_slice.png

include $(FLOW_DIR)/top.mk
