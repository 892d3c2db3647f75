SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

LEVELS := vcu_slice vcu_top
BUILD  := build

.PHONY: all rtl-lint synth eq eq-layout bench early clean-synth FORCE
all: synth eq

# rtl of each level, in the order of its design file
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
SLICE_RTL := $(call rtl_files,vcu_slice)
TOP_RTL   := $(call rtl_files,vcu_top)

# A stage reruns when the content of its inputs changes, never on dates alone:
# the stamp holds the sha256 of the inputs and the settings, and is rewritten
# only when that sum changes.
define content_stamp
@mkdir -p $(@D)
@{ printf '%s\n' '$(2)'; sha256sum $(1); } | sha256sum > $@.next
@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

# file lists
$(BUILD)/%/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(call rtl_files,$*) > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi

# lint
rtl-lint: $(BUILD)/vcu_slice/rtl.f $(BUILD)/vcu_top/rtl.f
	$(call rtl_lint,vcu_slice,$(BUILD)/vcu_slice/rtl.f,$(BUILD)/vcu_slice/cell_stubs.v)
	$(call rtl_lint,vcu_top,$(BUILD)/vcu_top/rtl.f,$(BUILD)/vcu_top/cell_stubs.v)

# synthesis
SLICE_SDC := constraints/vcu_slice/flow.sdc
TOP_SDC   := constraints/vcu_top/flow.sdc
synth: $(BUILD)/vcu_slice/synth/vcu_slice.v $(BUILD)/vcu_top/synth/vcu_top.v

$(BUILD)/vcu_slice/synth/inputs.sha: FORCE
	$(call content_stamp,$(SLICE_RTL) $(SLICE_SDC) constraints/vcu_slice/common.sdc tools/synth.tcl,$(SYNTH))

$(BUILD)/vcu_top/synth/inputs.sha: FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_SDC) constraints/vcu_top/common.sdc tools/synth.tcl,$(SYNTH))

$(BUILD)/vcu_slice/synth/vcu_slice.v: $(BUILD)/vcu_slice/synth/inputs.sha $(BUILD)/vcu_slice/rtl.f
	$(call synthesize,vcu_slice,$(BUILD)/vcu_slice/rtl.f,$(SLICE_SDC),$(@D))
	@cat $(@D)/cells_by_unit.rpt

$(BUILD)/vcu_top/synth/vcu_top.v: $(BUILD)/vcu_top/synth/inputs.sha $(BUILD)/vcu_top/rtl.f
	$(call synthesize,vcu_top,$(BUILD)/vcu_top/rtl.f,$(TOP_SDC),$(@D))
	@cat $(@D)/cells_by_unit.rpt

# equivalence of the synthesized netlists with the rtl
eq: $(BUILD)/vcu_slice/eq/pass $(BUILD)/vcu_top/eq/pass

$(BUILD)/vcu_slice/eq/inputs.sha: $(BUILD)/vcu_slice/synth/vcu_slice.v FORCE
	$(call content_stamp,$< $(SLICE_RTL) $(EQUIV_SCRIPT),$(EQUIV))

$(BUILD)/vcu_top/eq/inputs.sha: $(BUILD)/vcu_top/synth/vcu_top.v FORCE
	$(call content_stamp,$< $(TOP_RTL) $(EQUIV_SCRIPT),$(EQUIV))

$(BUILD)/vcu_slice/eq/pass: $(BUILD)/vcu_slice/eq/inputs.sha
	$(call prove_equal,vcu_slice,$(BUILD)/vcu_slice/rtl.f,$(BUILD)/vcu_slice/synth/vcu_slice.v,$(BUILD)/vcu_slice/synth/stages,$(@D),clk,)
	@touch $@

$(BUILD)/vcu_top/eq/pass: $(BUILD)/vcu_top/eq/inputs.sha
	$(call prove_equal,vcu_top,$(BUILD)/vcu_top/rtl.f,$(BUILD)/vcu_top/synth/vcu_top.v,$(BUILD)/vcu_top/synth/stages,$(@D),clk apb_pclk jtag_tck,vcu_slice)
	@touch $@

# Equivalence of a layout stage with the RTL, in two proofs: the layout against the netlist
# that it was built from, which must be the synthesized netlist proved by eq. Scan is held
# off, and the slices' scan inputs, which layout rewires, are tied as in the RTL.
EQ_STAGE ?= 3_place
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT_REF)/sg13g2_sram/lef/$(KIT_SRAM).lef
eq-layout: $(BUILD)/vcu_slice/eq_$(EQ_STAGE)/pass $(BUILD)/vcu_top/eq_$(EQ_STAGE)/pass

$(BUILD)/vcu_slice/eq_$(EQ_STAGE)/inputs.sha: $(BUILD)/vcu_slice/$(EQ_STAGE).def FORCE
	$(call content_stamp,$< $(BUILD)/vcu_slice/1_synth.v $(EQUIV_SCRIPT),$(EQUIV))

$(BUILD)/vcu_top/eq_$(EQ_STAGE)/inputs.sha: $(BUILD)/vcu_top/$(EQ_STAGE).def FORCE
	$(call content_stamp,$< $(BUILD)/vcu_top/1_synth.v $(BUILD)/vcu_slice/abstract/vcu_slice.lef $(EQUIV_SCRIPT),$(EQUIV))

$(BUILD)/vcu_slice/eq_$(EQ_STAGE)/pass: $(BUILD)/vcu_slice/eq_$(EQ_STAGE)/inputs.sha $(BUILD)/vcu_slice/eq/pass
	@cmp -s $(BUILD)/vcu_slice/1_synth.v $(BUILD)/vcu_slice/synth/vcu_slice.v || \
	  { echo "the slice's layout was built from another netlist than the one proved"; exit 1; }
	$(call prove_layout_equal,vcu_slice,$(BUILD)/vcu_slice/rtl.f,$(BUILD)/vcu_slice/$(EQ_STAGE).def,$(BUILD)/vcu_slice/1_synth.v,$(@D),clk,,$(LAYOUT_LEFS),)
	@touch $@

$(BUILD)/vcu_top/eq_$(EQ_STAGE)/pass: $(BUILD)/vcu_top/eq_$(EQ_STAGE)/inputs.sha $(BUILD)/vcu_top/eq/pass
	@cmp -s $(BUILD)/vcu_top/1_synth.v $(BUILD)/vcu_top/synth/vcu_top.v || \
	  { echo "the top's layout was built from another netlist than the one proved"; exit 1; }
	$(call prove_layout_equal,vcu_top,$(BUILD)/vcu_top/rtl.f,$(BUILD)/vcu_top/$(EQ_STAGE).def,$(BUILD)/vcu_top/1_synth.v,$(@D),clk apb_pclk jtag_tck,vcu_slice,$(LAYOUT_LEFS) $(BUILD)/vcu_slice/abstract/vcu_slice.lef,vcu_slice:scan_in:4)
	@touch $@

# bench on the rtl, at both levels
bench:
	$(SIGNOFF) run signoff/vcu_slice.toml --only lock,design,bench
	$(SIGNOFF) run signoff/vcu_top.toml --only lock,design,bench

# constraints against the limits, on each level's synthesized netlist or a placed DEF
SLICE_EARLY ?= $(BUILD)/vcu_slice/synth/vcu_slice.v
TOP_EARLY   ?= $(BUILD)/vcu_top/synth/vcu_top.v
early: $(SLICE_EARLY) $(TOP_EARLY)
	$(SIGNOFF) run signoff/vcu_slice.toml --early $(SLICE_EARLY) --out $(BUILD)/vcu_slice/early
	$(SIGNOFF) run signoff/vcu_top.toml --early $(TOP_EARLY) --out $(BUILD)/vcu_top/early

# unit bench of the March C- engine against sound and faulty memories
# every level from a clean checkout to GDS, with the sign-off command and the project's checks
.PHONY: signoff
signoff:
	scripts/signoff_all.sh

# hand-off views of both levels, gathered from the flow and from sign-off's extraction
.PHONY: handoff
handoff: slice-views top-route top-views
	scripts/handoff.sh

# the tests that continuous integration runs
.PHONY: test
test:
	scripts/run_tests.sh

# JTAG and APB vectors of the scan and BIST description on the RTL, with a file whose one
# wrong bit must be refused
TAP_VECTOR_MODELS := tests/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
.PHONY: tap-vectors-unit
tap-vectors-unit:
	BENCH_SIM="$(UNIT_SIM)" tests/check_tap_vectors.sh $(BUILD)/tap_vectors $(TOP_RTL) $(TAP_VECTOR_MODELS)

.PHONY: march-unit sram-rule-unit
march-unit:
	$(UNIT_SIM) vcu_march_engine_tb tests/unit/vcu_march_engine_tb.sv tests/unit/vcu_faulty_sram.sv rtl/vcu_march_engine.sv

# the SRAM wrapper's rule around A_BIST_EN: held with arbitrary values under reset, and seen
# to fail when broken after reset
SRAM_RULE_FILES := tests/unit/vcu_sram_rule_tb.sv rtl/vcu_sram_512x64.sv tests/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
sram-rule-unit:
	$(UNIT_SIM) vcu_sram_rule_tb $(SRAM_RULE_FILES)
	@if $(UNIT_SIM) vcu_sram_rule_tb $(SRAM_RULE_FILES) +break_rule > $(BUILD)/sram_rule_broken.log 2>&1; then \
	  echo "sram-rule-unit: a broken rule passed"; exit 1; \
	else \
	  grep -m1 'vcu_sram_512x64.sv:.*assertion failed' $(BUILD)/sram_rule_broken.log || \
	    { tail -5 $(BUILD)/sram_rule_broken.log; echo "sram-rule-unit: the broken rule failed otherwise"; exit 1; }; \
	  echo "sram-rule-unit: the broken rule fails, as it must"; \
	fi

clean-synth:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth $(BUILD)/$(level)/eq*)

include flow/flow.mk
include scripts/checks.mk
