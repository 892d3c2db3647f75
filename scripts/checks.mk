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

# the JTAG and APB vectors on the final netlists
TAP_VECTOR_CELLS := tests/models/$(CHECK_SRAM).sv $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
.PHONY: check-tap-vectors
check-tap-vectors: $(call written,$(NETLISTS))
	$(call need,$(NETLISTS))
	$(call report,BENCH_SIM="$(GATE_SIM)" tests/check_tap_vectors.sh $(CHECKS)/tap_vectors $(NETLISTS) \
	  $(TAP_VECTOR_CELLS),tap_vectors)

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

# stand-alone constraints for the hand-off, and their read-back against sign-off's slacks
HANDOFF_SDC ?= $(CHECKS)/handoff_sdc
.PHONY: handoff-sdc check-handoff-sdc test-check-handoff-sdc
handoff-sdc:
	python3 scripts/handoff_sdc.py --out $(HANDOFF_SDC) --logs $(HANDOFF_SDC)/logs --jobs 4

check-handoff-sdc: handoff-sdc
	$(call report,python3 scripts/handoff_sdc_check.py --sdc $(HANDOFF_SDC) --work $(CHECKS)/handoff_sdc_check \
	  --jobs 4,handoff_sdc)

test-check-handoff-sdc:
	tests/check_handoff_sdc.sh $(CHECKS)/test_handoff_sdc

# the GDS merge refuses a missing macro layout and a cell that two files draw otherwise
.PHONY: test-def-to-gds
test-def-to-gds:
	$(call need,$(SLICE_CHECK_DEF) $(TOP_CHECK_DEF) $(SLICE_CHECK_LEF))
	LAYOUT_PYTHON=$(LAYOUT_PYTHON) tests/check_def_to_gds.sh $(SLICE_CHECK_DEF) $(TOP_CHECK_DEF) $(SLICE_CHECK_LEF) \
	  $(PLATFORM_DIR)/sg13g2.lyt $(GDS_LEFS) $(GDS_CELLS)

# all of them
.PHONY: checks test-checks
checks: check-scan-shift-slice check-scan-shift-top check-xprop check-tap-vectors check-flat-timing \
  check-port-skew check-channels check-scan-wire check-handoff-sdc
test-checks: test-check-scan-shift test-check-xprop test-check-flat-timing test-check-port-skew \
  test-check-channels test-check-scan-wire test-def-to-gds test-check-handoff-sdc
