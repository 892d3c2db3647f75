# top
TOP_BUILD := build/vcu_top
TOP_NETLIST ?= $(TOP_BUILD)/synth/vcu_top.v
TOP_SDC ?= constraints/vcu_top/flow.sdc
TOP_SDCS := $(TOP_SDC) constraints/vcu_top/common.sdc
TOP_VIEWS := $(SLICE_VIEWS)/vcu_slice.lef $(SLICE_VIEWS)/vcu_slice_slow.lib $(SLICE_VIEWS)/vcu_slice_fast.lib \
  $(SLICE_VIEWS)/vcu_slice_typ.lib
TOP_SETUP := $(FLOW_DIR)/vcu_top/setup.tcl $(LIB_TCL) $(TOP_VIEWS)
top_env = FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(TOP_BUILD) \
  NETLIST=$(TOP_BUILD)/1_synth.v SDC=$(TOP_SDC) SLICE_VIEWS=$(SLICE_VIEWS) \
  SLICE_CHAINS=$(SLICE_BUILD)/reports/3_scan_chains.txt

$(TOP_BUILD)/1_synth.v: $(TOP_NETLIST)
	mkdir -p $(@D)/logs $(@D)/reports
	cp $< $@

# A stage reruns when the content of its inputs changes, the stage before it included, and not
# on dates: its stamp holds their sums and is rewritten only when they change.
# top_stage NAME, SCRIPT, LOG, INPUTS
define top_stage
$(TOP_BUILD)/stamps/$(1).sha: $(4) FORCE
	$$(call content_stamp,$(4),$$(PNR) $$(PNR_THREADS))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/stamps/$(1).sha
	$$(top_env) $$(pnr) $(2) > $(TOP_BUILD)/logs/$(3).log 2>&1
endef

$(eval $(call top_stage,2_1_floorplan,$(FLOW_DIR)/vcu_top/floorplan.tcl,2_1_floorplan,\
  $(TOP_BUILD)/1_synth.v $(TOP_SDCS) $(FLOW_DIR)/vcu_top/floorplan.tcl $(TOP_SETUP)))

$(eval $(call top_stage,2_floorplan,$(FLOW_DIR)/vcu_top/pdn.tcl,2_2_pdn,\
  $(TOP_BUILD)/2_1_floorplan.odb $(TOP_SDCS) $(FLOW_DIR)/vcu_top/pdn.tcl $(TOP_SETUP)))

$(eval $(call top_stage,3_place,$(FLOW_DIR)/vcu_top/place.tcl,3_place,\
  $(TOP_BUILD)/2_floorplan.odb $(TOP_SDCS) $(FLOW_DIR)/vcu_top/place.tcl $(FLOW_DIR)/vcu_top/scan.tcl \
  $(TOP_SETUP) $(SLICE_BUILD)/reports/3_scan_chains.txt))

$(eval $(call top_stage,4_cts,$(FLOW_DIR)/vcu_top/clock.tcl,4_cts,\
  $(TOP_BUILD)/3_place.odb $(TOP_SDCS) $(FLOW_DIR)/vcu_top/clock.tcl $(TOP_SETUP)))

$(eval $(call top_stage,6_final,$(FLOW_DIR)/vcu_top/route.tcl,5_route,\
  $(TOP_BUILD)/4_cts.odb $(TOP_SDCS) $(FLOW_DIR)/vcu_top/route.tcl $(FLOW_DIR)/vcu_top/antenna.tcl $(TOP_SETUP)))

# ECO on sign-off's parasitics of the routed top, from a whole sign-off run
TOP_ECO_SIGNOFF ?= build/signoff/vcu_top
$(eval $(call top_stage,6_eco,$(FLOW_DIR)/vcu_top/eco.tcl,6_eco,\
  $(TOP_BUILD)/6_final.odb $(TOP_SDCS) $(FLOW_DIR)/vcu_top/eco.tcl $(FLOW_DIR)/vcu_top/antenna.tcl $(TOP_SETUP) \
  $(TOP_ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(TOP_ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef))

$(TOP_BUILD)/6_eco.odb: top_env += ECO_SPEF=$(TOP_ECO_SIGNOFF)/parasitics

# GDS of a routed stage, with the slice cell taken whole from the slice's own GDS
define top_gds
$(TOP_BUILD)/stamps/$(1)_gds.sha: $(TOP_BUILD)/$(1).odb $(SLICE_BUILD)/6_final.gds FORCE
	$$(call content_stamp,$(TOP_BUILD)/$(1).def $(SLICE_VIEWS)/vcu_slice.lef $(SLICE_BUILD)/6_final.gds $$(GDS_MERGE),gds)

$(TOP_BUILD)/$(1).gds: $(TOP_BUILD)/stamps/$(1)_gds.sha
	$$(call def_to_gds,$(TOP_BUILD)/$(1).def,$$@,$(SLICE_VIEWS)/vcu_slice.lef,$(SLICE_BUILD)/6_final.gds) \
	  > $(TOP_BUILD)/logs/$(1)_gds.log 2>&1 || { tail -3 $(TOP_BUILD)/logs/$(1)_gds.log; exit 1; }
	tail -1 $(TOP_BUILD)/logs/$(1)_gds.log
endef
$(eval $(call top_gds,6_final))
$(eval $(call top_gds,6_eco))

$(TOP_BUILD)/reports/3_place_check.txt: $(TOP_BUILD)/3_place.odb scripts/check_floorplan.py
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py vcu_top $(TOP_BUILD)/3_place.def \
	  --setup $(FLOW_DIR)/vcu_top/setup.tcl --lef $(SLICE_VIEWS)/vcu_slice.lef \
	  --block-def $(SLICE_BUILD)/3_place.def > $@.next || { cat $@.next; exit 1; }
	mv $@.next $@
	cat $@

# the top's views for the chip, one corner a session
TOP_VIEWS_SDC ?= constraints/vcu_top/views.sdc
TOP_ABSTRACT := $(TOP_BUILD)/abstract
$(TOP_BUILD)/stamps/views_%.sha: $(TOP_BUILD)/6_final.odb FORCE
	$(call content_stamp,$(TOP_BUILD)/6_final.odb $(FLOW_DIR)/vcu_top/abstract.tcl $(TOP_VIEWS_SDC) $(TOP_SDCS) $(TOP_SETUP),views $*)

.PRECIOUS: $(TOP_BUILD)/stamps/views_%.sha
$(TOP_ABSTRACT)/vcu_top_%.lib: $(TOP_BUILD)/stamps/views_%.sha
	$(top_env) CORNER=$* VIEWS_SDC=$(TOP_VIEWS_SDC) $(pnr) $(FLOW_DIR)/vcu_top/abstract.tcl \
	  > $(TOP_BUILD)/logs/abstract_$*.log 2>&1

$(TOP_ABSTRACT)/vcu_top.lef: $(TOP_ABSTRACT)/vcu_top_slow.lib

.PHONY: top-floorplan top-place top-check top-cts top-route top-eco top-views
top-views: $(TOP_ABSTRACT)/vcu_top_slow.lib $(TOP_ABSTRACT)/vcu_top_typ.lib $(TOP_ABSTRACT)/vcu_top_fast.lib
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb
top-check: $(TOP_BUILD)/reports/3_place_check.txt
top-cts: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds
top-eco: $(TOP_BUILD)/6_eco.odb $(TOP_BUILD)/6_eco.gds

# picture of the routed top, drawn large and reduced so that the band's cells show
doc/images/vcu_top.png: $(TOP_BUILD)/6_final.odb scripts/layout_image.tcl
	mkdir -p $(@D)
	DEF=$(TOP_BUILD)/6_final.def IMAGE=$(TOP_BUILD)/reports/6_final.png IMAGE_WIDTH=1600 \
	  EXTRA_LEFS=$(SLICE_VIEWS)/vcu_slice.lef $(layout_image) > $(TOP_BUILD)/logs/image.log 2>&1
	convert $(TOP_BUILD)/reports/6_final.png -resize 800x -colors 32 $@

images: doc/images/vcu_top.png
