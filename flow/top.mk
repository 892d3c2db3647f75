# top
TOP_BUILD := build/vcu_top
TOP_NETLIST ?= $(TOP_BUILD)/synth/vcu_top.v
TOP_SDC ?= constraints/vcu_top/flow.sdc
TOP_SETUP := $(FLOW_DIR)/vcu_top/setup.tcl $(LIB_TCL) $(SLICE_VIEWS)/vcu_slice.lef $(SLICE_VIEWS)/vcu_slice_slow.lib
top_env = FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(TOP_BUILD) \
  NETLIST=$(TOP_BUILD)/1_synth.v SDC=$(TOP_SDC) SLICE_VIEWS=$(SLICE_VIEWS) \
  SLICE_CHAINS=$(SLICE_BUILD)/reports/3_scan_chains.txt

$(TOP_BUILD)/1_synth.v: $(TOP_NETLIST)
	mkdir -p $(@D)/logs $(@D)/reports
	cp $< $@

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_SDC) $(FLOW_DIR)/vcu_top/floorplan.tcl $(TOP_SETUP)
	$(top_env) $(pnr) $(FLOW_DIR)/vcu_top/floorplan.tcl > $(TOP_BUILD)/logs/2_1_floorplan.log 2>&1

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_1_floorplan.odb $(FLOW_DIR)/vcu_top/pdn.tcl $(TOP_SETUP)
	$(top_env) $(pnr) $(FLOW_DIR)/vcu_top/pdn.tcl > $(TOP_BUILD)/logs/2_2_pdn.log 2>&1

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_floorplan.odb $(FLOW_DIR)/vcu_top/place.tcl $(TOP_SETUP) $(SLICE_BUILD)/3_place.odb
	$(top_env) $(pnr) $(FLOW_DIR)/vcu_top/place.tcl > $(TOP_BUILD)/logs/3_place.log 2>&1

$(TOP_BUILD)/reports/3_place_check.txt: $(TOP_BUILD)/3_place.odb scripts/check_floorplan.py
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py vcu_top $(TOP_BUILD)/3_place.def \
	  --setup $(FLOW_DIR)/vcu_top/setup.tcl --lef $(SLICE_VIEWS)/vcu_slice.lef \
	  --block-def $(SLICE_BUILD)/3_place.def > $@.next || { cat $@.next; exit 1; }
	mv $@.next $@
	cat $@

.PHONY: top-floorplan top-place top-check
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb
top-check: $(TOP_BUILD)/reports/3_place_check.txt

# picture of the placed top, drawn large and reduced so that the band's cells show
doc/images/vcu_top.png: $(TOP_BUILD)/3_place.odb scripts/layout_image.tcl
	mkdir -p $(@D)
	DEF=$(TOP_BUILD)/3_place.def IMAGE=$(TOP_BUILD)/reports/3_place.png IMAGE_WIDTH=1600 \
	  EXTRA_LEFS=$(SLICE_VIEWS)/vcu_slice.lef $(layout_image) > $(TOP_BUILD)/logs/image.log 2>&1
	convert $(TOP_BUILD)/reports/3_place.png -resize 800x -colors 32 $@

images: doc/images/vcu_top.png
