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

# netlists, written from the DEF unless a final netlist is named
SLICE_CHECK_NETLIST ?= $(CHECKS)/vcu_slice/$(SLICE_CHECK_STAGE).v
TOP_CHECK_NETLIST ?= $(CHECKS)/vcu_top/$(TOP_CHECK_STAGE).v
NETLISTS := $(SLICE_CHECK_NETLIST) $(TOP_CHECK_NETLIST)

.PHONY: check-always
check-always:

# Layout files are read, never made here: a missing one fails the check, and no rule of
# the flow is started from a check.
need = for file in $(1); do [ -f $$file ] || { echo "FAIL $$file does not exist"; exit 1; }; done
report = set -o pipefail; mkdir -p $(CHECKS) && $(1) 2>&1 | tee $(CHECKS)/$(2).txt

# netlists from layout; a named final netlist is only read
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

# all of them
.PHONY: checks test-checks
checks: check-scan-shift-slice check-scan-shift-top check-xprop
test-checks: test-check-scan-shift test-check-xprop
