# tool commands
SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQUIV   := eqcheck
SIGNOFF := signoff

KIT_REF   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_SRAM  := RM_IHPSG13_1P_512x64_c2_bm_bist
KIT_LIBS  := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             $(KIT_REF)/sg13g2_sram/lib/$(KIT_SRAM)_typ_1p20V_25C.lib

# rtl lint: $(call rtl_lint,TOP,FILE_LIST,STUBS)
rtl_lint = python3 tools/cell_stubs.py $(KIT_LIBS) > $(3) && \
	$(SYNTH) lint --rules chip --top $(1) --ours $(3) --empty-blackboxes -f $(2)

# synthesis of one level: $(call synthesize,LEVEL,FILE_LIST,SDC,OUT_DIR)
synthesize = TMPDIR=/tmp $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) > $(4)/synth.log 2>&1 || \
	{ grep -E '^(ERROR|Warning)' $(4)/synth.log | tail -20; exit 1; }

# equivalence of a netlist with the rtl: $(call prove_equal,LEVEL,FILE_LIST,NETLIST,STAGES,OUT_DIR,CLOCKS,BLACKBOXES)
EQUIV_SCRIPT := tools/eqcheck_job.py
prove_equal = python3 $(EQUIV_SCRIPT) --top $(1) --rtl $(2) --netlist $(3) --stages $(4) \
	--build build/$(1) --out $(5) $(foreach clock,$(6),--clock $(clock)) \
	$(foreach module,$(7),--blackbox $(module)) > $(5).log 2>&1 || \
	{ tail -5 $(5).log; exit 1; }

# equivalence of a layout with the synthesized netlist that it was built from:
# $(call prove_layout_equal,LEVEL,FILE_LIST,DEF,NETLIST,OUT_DIR,CLOCKS,BLACKBOXES,LEFS,BOX_SCAN_INPUTS)
prove_layout_equal = python3 $(EQUIV_SCRIPT) --top $(1) --rtl $(2) --def $(3) --golden-netlist $(4) \
	--build build/$(1) --out $(5) $(foreach clock,$(6),--clock $(clock)) \
	$(foreach module,$(7),--blackbox $(module)) $(foreach lef,$(8),--lef $(lef)) \
	$(foreach box,$(9),--tie-box-input $(box)) > $(5).log 2>&1 || \
	{ tail -5 $(5).log; exit 1; }

# place and route, one script a run, threads pinned so that runs repeat exactly
PNR_THREADS ?= 8
PNR_RUN = $(PNR) -exit -threads $(PNR_THREADS)
