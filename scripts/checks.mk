include tools/simulate.mk

CHECKS ?= build/checks
CHECK_TIMEOUT ?= 1800
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist

# layouts under check: the final stage, or an earlier one while layout goes on
SLICE_CHECK_STAGE ?= 6_final
TOP_CHECK_STAGE ?= 6_final
SLICE_CHECK_DEF ?= build/vcu_slice/$(SLICE_CHECK_STAGE).def
TOP_CHECK_DEF ?= build/vcu_top/$(TOP_CHECK_STAGE).def
SLICE_CHECK_LEF ?= build/vcu_slice/abstract/vcu_slice.lef

# netlists: the flow's own for the stage, or else one written here from the DEF
stage_netlist = $(or $(wildcard build/$(1)/$(2).v),$(CHECKS)/$(1)/$(2).v)
SLICE_CHECK_NETLIST ?= $(call stage_netlist,vcu_slice,$(SLICE_CHECK_STAGE))
TOP_CHECK_NETLIST ?= $(call stage_netlist,vcu_top,$(TOP_CHECK_STAGE))
NETLISTS := $(SLICE_CHECK_NETLIST) $(TOP_CHECK_NETLIST)

.PHONY: check-always
check-always:

# Layout files are read, never made here: a missing one fails the check, and no rule of
# the flow is started from a check.
need = for file in $(1); do [ -f $$file ] || { echo "FAIL $$file does not exist"; exit 1; }; done
report = set -o pipefail; mkdir -p $(CHECKS) && $(1) 2>&1 | tee $(CHECKS)/$(2).txt

# netlists from layout; one that the flow wrote is only read
written = $(filter $(CHECKS)/%,$(1))
def_netlist = $(call need,$(1) $(2)) && mkdir -p $(@D) && PLATFORM_DIR=$(CHECK_PLATFORM) BLOCK_LEFS="$(2)" DEF=$(1) \
  NETLIST=$@ openroad -exit -no_init scripts/netlist_from_def.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(CHECKS)/vcu_slice/$(SLICE_CHECK_STAGE).v: check-always
	$(call def_netlist,$(SLICE_CHECK_DEF),)

$(CHECKS)/vcu_top/$(TOP_CHECK_STAGE).v: check-always
	$(call def_netlist,$(TOP_CHECK_DEF),$(SLICE_CHECK_LEF))

# gate-level benches
CELL_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(CHECK_KIT)/sg13g2_sram/verilog/$(CHECK_SRAM).v $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
bench_env = CELL_MODELS="$(CELL_MODELS)" GATE_SIM="$(GATE_SIM)" CHECK_TIMEOUT=$(CHECK_TIMEOUT)

# scan shift through every chain
.PHONY: check-scan-shift-slice check-scan-shift-top test-check-scan-shift
check-scan-shift-slice: $(call written,$(SLICE_CHECK_NETLIST))
	$(call need,$(SLICE_CHECK_NETLIST))
	$(call report,$(bench_env) scripts/scan_shift.sh slice $(CHECKS)/scan_shift_slice \
	  $(SLICE_CHECK_NETLIST),scan_shift_slice)

check-scan-shift-top: $(call written,$(NETLISTS))
	$(call need,$(NETLISTS))
	$(call report,$(bench_env) scripts/scan_shift.sh top $(CHECKS)/scan_shift_top \
	  $(TOP_CHECK_NETLIST) $(SLICE_CHECK_NETLIST),scan_shift_top)

test-check-scan-shift: $(call written,$(NETLISTS))
	$(call need,$(NETLISTS))
	$(bench_env) tests/check_scan_shift.sh $(SLICE_CHECK_NETLIST) $(TOP_CHECK_NETLIST) $(CHECKS)/test_scan_shift

# control outputs known after reset, in four states
.PHONY: check-xprop test-check-xprop
check-xprop: $(call written,$(NETLISTS))
	$(call need,$(NETLISTS))
	$(call report,$(bench_env) scripts/run_bench.sh "xprop top" $(CHECKS)/xprop scripts/vcu_xprop_top_tb.sv \
	  $(TOP_CHECK_NETLIST) $(SLICE_CHECK_NETLIST),xprop)

test-check-xprop: $(call written,$(NETLISTS))
	$(call need,$(NETLISTS))
	$(bench_env) tests/check_xprop.sh $(TOP_CHECK_NETLIST) $(SLICE_CHECK_NETLIST) $(CHECKS)/test_xprop

# flat timing of the top with its four slices, one mode and corner a session (make -j4)
FLAT_TIMER ?= sta -no_init -exit
FLAT_MODES ?= func shift capture bist
CHECK_CORNERS := slow fast

# sign-off's parasitics, NAME/parasitics/CORNER.spef below this folder; empty to time without
CHECK_SPEF ?= build/signoff
corner_name.slow := slow_1p08V_125C
corner_name.fast := fast_1p32V_m40C
spef = $(if $(CHECK_SPEF),$(CHECK_SPEF)/$(1)/parasitics/$(corner_name.$(2)).spef)

flat_env = CORNER=$(1) KIT_REF=$(CHECK_KIT) SRAM=$(CHECK_SRAM) TOP_NETLIST=$(TOP_CHECK_NETLIST) \
  SLICE_NETLIST=$(SLICE_CHECK_NETLIST) TOP_SPEF=$(call spef,vcu_top,$(1)) SLICE_SPEF=$(call spef,vcu_slice,$(1)) \
  FLAT_TIMER="$(FLAT_TIMER)" CHECK_TIMEOUT=$(CHECK_TIMEOUT)
flat_session = mkdir -p $(@D) && $(flat_env) SDC=constraints/vcu_top/$(2).sdc PATHS=$(@:.log=.paths) \
  timeout $(CHECK_TIMEOUT) $(FLAT_TIMER) scripts/$(3).tcl > $@ 2>&1 || { tail -20 $@; exit 1; }

.PHONY: check-flat-timing test-check-flat-timing
$(CHECKS)/flat_timing/%.log: $(call written,$(NETLISTS)) check-always
	$(call need,$(NETLISTS))
	$(call flat_session,$(lastword $(subst _, ,$*)),$(firstword $(subst _, ,$*)),flat_timing)

check-flat-timing: $(foreach mode,$(FLAT_MODES),$(CHECK_CORNERS:%=$(CHECKS)/flat_timing/$(mode)_%.log))
	$(call report,python3 scripts/flat_timing_report.py $^,flat_timing)

test-check-flat-timing: $(call written,$(NETLISTS))
	$(call need,$(NETLISTS))
	$(call flat_env,slow) tests/check_flat_timing.sh $(CHECKS)/test_flat_timing

# clock arrival on both sides of each slice's ports, flat, in the functional mode
.PHONY: check-port-skew test-check-port-skew
$(CHECKS)/port_skew/%.log: $(call written,$(NETLISTS)) check-always
	$(call need,$(NETLISTS))
	$(call flat_session,$*,func,port_skew)

check-port-skew: $(CHECK_CORNERS:%=$(CHECKS)/port_skew/%.log)
	$(call report,python3 scripts/port_skew_report.py $^,port_skew)

test-check-port-skew: $(call written,$(NETLISTS))
	$(call need,$(NETLISTS))
	$(call flat_env,slow) tests/check_port_skew.sh $(CHECKS)/test_port_skew

# plain channels between the slices
.PHONY: check-channels test-check-channels
check-channels:
	$(call need,$(TOP_CHECK_DEF) $(SLICE_CHECK_LEF))
	$(call report,PLATFORM_DIR=$(CHECK_PLATFORM) python3 scripts/channels.py $(TOP_CHECK_DEF) \
	  --lef $(SLICE_CHECK_LEF),channels)

test-check-channels:
	$(call need,$(TOP_CHECK_DEF) $(SLICE_CHECK_LEF))
	PLATFORM_DIR=$(CHECK_PLATFORM) tests/check_channels.sh $(TOP_CHECK_DEF) $(SLICE_CHECK_LEF)

# routed scan wire at each level
.PHONY: check-scan-wire test-check-scan-wire
check-scan-wire:
	$(call need,$(SLICE_CHECK_DEF) $(TOP_CHECK_DEF) $(SLICE_CHECK_LEF))
	$(call report,{ PLATFORM_DIR=$(CHECK_PLATFORM) python3 scripts/scan_wire.py $(SLICE_CHECK_DEF); slice=$$?; \
	  PLATFORM_DIR=$(CHECK_PLATFORM) python3 scripts/scan_wire.py $(TOP_CHECK_DEF) --lef $(SLICE_CHECK_LEF) && \
	  [ $$slice -eq 0 ]; },scan_wire)

test-check-scan-wire:
	$(call need,$(SLICE_CHECK_DEF))
	PLATFORM_DIR=$(CHECK_PLATFORM) tests/check_scan_wire.sh $(SLICE_CHECK_DEF)

# antenna rules with a diode counted only where it protects, on each level's GDS
# (an hour or so at the top); Python with KLayout's module
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
SLICE_CHECK_GDS ?= build/vcu_slice/$(SLICE_CHECK_STAGE).gds
TOP_CHECK_GDS ?= build/vcu_top/$(TOP_CHECK_STAGE).gds
KIT_ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
KIT_CELL_GDS := $(CHECK_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
strict_antenna = $(CHECK_PYTHON) scripts/strict_antenna.py $(1) $(2) --kit-deck $(KIT_ANTENNA_DECK) \
  --work $(CHECKS)/antenna_$(2) --timeout 7200

.PHONY: check-antenna-strict test-check-antenna-strict
check-antenna-strict:
	$(call need,$(SLICE_CHECK_GDS) $(TOP_CHECK_GDS))
	$(call report,{ $(call strict_antenna,$(SLICE_CHECK_GDS),vcu_slice); slice=$$?; \
	  $(call strict_antenna,$(TOP_CHECK_GDS),vcu_top) && [ $$slice -eq 0 ]; },antenna_strict)

test-check-antenna-strict:
	PATH=$(dir $(CHECK_PYTHON)):$$PATH tests/check_strict_antenna.sh $(CHECKS)/test_antenna $(KIT_CELL_GDS) \
	  $(KIT_ANTENNA_DECK)

# the flow's step that keeps one copy of each cell a block's GDS also holds, on small layouts
.PHONY: test-gds-cells-once
test-gds-cells-once:
	CHECK_PYTHON=$(CHECK_PYTHON) tests/check_gds_cells_once.sh

# LVS of each level's GDS with the kit's KLayout deck, against a schematic written from the
# final netlists with the kit's CDL read in place, beside the sign-off command's LVS; Python
# with KLayout's module
KIT_LVS_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/lvs/sg13g2.lvs
KIT_CELL_CDL := $(CHECK_KIT)/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl
KIT_SRAM_CDL := $(CHECK_KIT)/sg13g2_sram/cdl/$(CHECK_SRAM).cdl
LVS_TIMEOUT ?= 10800
# the SRAM by its pins alone: the kit's deck does not match the kit's own SRAM GDS to its own CDL
# (cells RSC_IHPSG13_WLDRVX8 and RSC_IHPSG13_CDLYX1_DUMMY), so its inside is not compared
LVS_OPTIONS := --cdl $(KIT_CELL_CDL) --cdl $(KIT_SRAM_CDL) --black-box $(CHECK_SRAM)
# The top holds the slice as a hardened block, compared by its pins as the sign-off command
# compares a block whose own LVS has passed: the slice's own LVS (check-lvs-slice) covers its
# inside, and the top's wires are checked not to touch its metal outside its pins.
LVS_TOP_OPTIONS := --cdl $(KIT_CELL_CDL) --block vcu_slice=$(SLICE_CHECK_LEF) --layer-map $(CHECK_PLATFORM)/sg13g2.map
own_lvs = $(CHECK_PYTHON) scripts/own_lvs.py $(1) $(2) $(3:%=--verilog %) $(4) --kit-deck $(KIT_LVS_DECK) \
  --work $(CHECKS)/lvs/$(2) --timeout $(LVS_TIMEOUT)

.PHONY: check-lvs-slice check-lvs-top check-lvs-top-whole test-check-lvs test-check-lvs-block
check-lvs-slice: $(call written,$(SLICE_CHECK_NETLIST))
	$(call need,$(SLICE_CHECK_GDS) $(SLICE_CHECK_NETLIST))
	$(call report,$(call own_lvs,$(SLICE_CHECK_GDS),vcu_slice,$(SLICE_CHECK_NETLIST),$(LVS_OPTIONS)),lvs_slice)

check-lvs-top: $(call written,$(NETLISTS))
	$(call need,$(TOP_CHECK_GDS) $(NETLISTS) $(SLICE_CHECK_LEF))
	$(call report,$(call own_lvs,$(TOP_CHECK_GDS),vcu_top,$(TOP_CHECK_NETLIST) $(SLICE_CHECK_NETLIST),$(LVS_TOP_OPTIONS)),lvs_top)

# the whole top, the slices' inside included, against both levels' netlists; the SRAM by its pins
check-lvs-top-whole: $(call written,$(NETLISTS))
	$(call need,$(TOP_CHECK_GDS) $(NETLISTS))
	$(call report,$(CHECK_PYTHON) scripts/own_lvs.py $(TOP_CHECK_GDS) vcu_top \
	  $(TOP_CHECK_NETLIST:%=--verilog %) $(SLICE_CHECK_NETLIST:%=--verilog %) $(LVS_OPTIONS) --kit-deck $(KIT_LVS_DECK) \
	  --work $(CHECKS)/lvs/vcu_top_whole --timeout $(LVS_TIMEOUT),lvs_top_whole)

test-check-lvs: $(call written,$(SLICE_CHECK_NETLIST))
	$(call need,$(SLICE_CHECK_GDS) $(SLICE_CHECK_NETLIST))
	PATH=$(dir $(CHECK_PYTHON)):$$PATH CHECK_TIMEOUT=$(LVS_TIMEOUT) tests/check_own_lvs.sh $(CHECKS)/test_lvs \
	  $(SLICE_CHECK_GDS) $(SLICE_CHECK_NETLIST) $(KIT_LVS_DECK) $(LVS_OPTIONS)

test-check-lvs-block: $(call written,$(NETLISTS))
	$(call need,$(TOP_CHECK_GDS) $(NETLISTS) $(SLICE_CHECK_LEF))
	PATH=$(dir $(CHECK_PYTHON)):$$PATH CHECK_TIMEOUT=$(LVS_TIMEOUT) tests/check_own_lvs_block.sh $(CHECKS)/test_lvs_block \
	  $(TOP_CHECK_GDS) vcu_top $(TOP_CHECK_NETLIST) vcu_slice $(SLICE_CHECK_NETLIST) $(SLICE_CHECK_LEF) \
	  $(CHECK_PLATFORM)/sg13g2.map --cdl $(KIT_CELL_CDL) --kit-deck $(KIT_LVS_DECK)

# the kit's DRC on the top's GDS with its main rules, as a release of over 10,000 cells is held
# to; beside the sign-off command's drc of the top, which holds the slice as a black box, it
# reads the slices' inside too. A marker inside the SRAM is set apart only where the kit's
# SRAM alone has it too. Four tables need more memory than the
# machine has on the whole top, so they run in tiles. The fill tables are left out, since every
# rule of theirs takes a fill layer and the layout has no fill, which the check verifies.
KIT_DRC_RUNNER := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
KIT_DRC_TABLES := psd cont contbar pwellblock activ thickgateox gatpoly npnsubstratetie schottkydiode latchup \
  metal1 metaln via1 vian topvia1 topmetal1 topmetal1filler topvia2 topmetal2 topmetal2filler passiv sealring \
  mim copperpillar pad solderbump metalslits lbe forbidden pin
KIT_DRC_TILED := nwell nbulay offgrid angle
KIT_SRAM_GDS := $(CHECK_KIT)/sg13g2_sram/gds/$(CHECK_SRAM).gds
kit_drc = $(CHECK_PYTHON) scripts/kit_drc.py $(1) $(2) --kit-runner $(KIT_DRC_RUNNER) --main-rules \
  --fill-tables-out --threads 2 --timeout 7200 --work $(CHECKS)/kit_drc_$(2)/$(3) --macro-gds $(KIT_SRAM_GDS)

.PHONY: check-kit-drc-top test-check-kit-drc
check-kit-drc-top:
	$(call need,$(TOP_CHECK_GDS))
	$(call report,{ $(call kit_drc,$(TOP_CHECK_GDS),vcu_top,whole) --jobs 4 $(KIT_DRC_TABLES:%=--table %); whole=$$?; \
	  $(call kit_drc,$(TOP_CHECK_GDS),vcu_top,tiled) --tiles 3x2 --halo 20 --jobs 5 $(KIT_DRC_TILED:%=--table %) \
	  && [ $$whole -eq 0 ]; },kit_drc_top)

test-check-kit-drc:
	PATH=$(dir $(CHECK_PYTHON)):$$PATH tests/check_kit_drc.sh $(CHECKS)/test_kit_drc $(KIT_DRC_RUNNER)

# all of them
.PHONY: checks test-checks
checks: check-scan-shift-slice check-scan-shift-top check-xprop check-flat-timing check-port-skew \
  check-channels check-scan-wire check-antenna-strict check-kit-drc-top
test-checks: test-check-scan-shift test-check-xprop test-check-flat-timing test-check-port-skew \
  test-check-channels test-check-scan-wire test-check-antenna-strict test-check-kit-drc test-gds-cells-once
