# Synthesis, layout and lint commands, included by the Makefile

# $(call synthesize,TOP,SDC,OUT_DIR,BLACKBOXES)
synthesize = THREADS=$(THREADS) gatesyn tools/synth.tcl $(1) $(2) $(3) "$(4)" $(RTL)

# $(call layout,SCRIPT,LOG)
layout = laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null

# $(call lint_cells,DIR): models of the kit cells that the wrappers instantiate
lint_cells = gatesyn models -o $(1)/cells.sv \
	--lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz \
	--lib $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz \
	--lib $(LIB_DIR)/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz && \
	printf 'module ICGx2_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);\nendmodule\n' > $(1)/gates.sv

# $(call lint_rtl,TOP,DIR)
lint_rtl = gatesyn lint --rules chip --top $(1) --ours $(2)/cells.sv --ours $(2)/gates.sv --empty-blackboxes \
	$(RTL) rtl/models/*.sv

tool_versions = gatesyn --version; laypnr -version
