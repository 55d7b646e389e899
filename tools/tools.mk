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

# Layout tool options that the flow scripts read from the environment
# The tree builder spends skew on data paths unless it is bounded, and copies gates in the clock
# network unless told not to.
export CTS_ARGS := -max_skew 40 -no_gate_clones

# The top's repair on its routed layout (flow/aiu/eco.tcl) sources this step of the layout tool's own,
# and the port partition's (flow/aiu_port/eco.tcl and eco_shift.tcl) its own version of it.
export ROUTED_REPAIR := tools/routed_repair.tcl
export PORT_ROUTED_REPAIR := tools/port_routed_repair.tcl

# Simulation
# $(call simulate_netlist,FILES,TOP,LOG): a netlist with the kit's cell models and no timing
simulate_netlist = poppy sim -nospecify --threads $(THREADS) -f $(1) --top $(2) > $(3) 2>&1

# $(call simulate_rtl,FILES,TOP,LOG,PLUSARGS): four states, every variable starting at x
simulate_rtl = poppy sim --threads $(THREADS) --seed 1 -f $(1) --top $(2) $(4) > $(3) 2>&1

# $(call simulate_rtl_random,FILES,TOP,LOG,PLUSARGS,SEED,MODULE): two states inside MODULE, every register
# and memory word of it starting at a value drawn from SEED
simulate_rtl_random = poppy sim --threads $(THREADS) --seed 1 --two-state=random:$(5) --two-state-module $(6) \
	-f $(1) --top $(2) $(4) > $(3) 2>&1

# Own checks
# $(call layout_check,SCRIPT,LOG): one session of the layout tool, whose exit status is the script's
layout_check = laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1
