# Equivalence of each level's final netlist with the RTL, included by the Makefile

.PHONY: equiv equiv-aiu_chan equiv-aiu_port equiv-aiu equiv-aiu_chan-broken

EQUIV_WALL_S ?= 1800

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(1)))]

# slow corner cells and the memories, as synthesis reads them
equiv_libs := $(foreach vt,RVT LVT SLVT, \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
	$(foreach macro,fakeregfile_64x64 fakeram7_64x256 fakeram_256x64,$(LIB_DIR)/$(macro).lib)

equiv_lanes := 0 1 2 3 4 5 6 7
equiv_clocks_aiu_chan := fclk ring_clk scan_clk $(addprefix rx_clk,$(equiv_lanes))
equiv_clocks_aiu_port := fclk scan_clk
equiv_clocks_aiu := fclk ring_clk scan_clk $(foreach chan,0 1 2 3,$(addprefix ch$(chan)_rx_clk,$(equiv_lanes)))

equiv_golden_x_aiu_chan := free
equiv_golden_x_aiu_port := free
equiv_golden_x_aiu := free

# $(call equiv_job,LEVEL,NETLIST,OUT_DIR), with paths from the level's build folder
# The check runs in the level's build folder with its inputs in the folders below. With several
# clocks the pulse rule is off, so glitches and clock crossings are left to timing and simulation.
define equiv_job
input_paths:
  - ['equiv/ref.v', 'equiv/ref.v.boxes']
  - ['$(2)', 'equiv/ref.v.boxes']
verilog_design1_top: $(1)
verilog_design2_top: $(1)
liberty_files: $(call yaml_list,$(patsubst %,'%',$(equiv_libs)))
mode: replace
golden_x: $(equiv_golden_x_$(1))
coarse_cells: true
clock: $(call yaml_list,$(equiv_clocks_$(1)))
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['1_synth/stages']
threads: $(THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: $(3)/report.json
log_file: $(3)/eqcheck.log
endef

# $(call run_equiv,LEVEL,OUT_DIR,EXIT): passes if the check ends with the expected exit status
run_equiv = (cd $(realpath $(BUILD)/$(1)) && eqcheck --config $(2)/job.yaml > $(2)/check.log 2>&1); \
	status=$$?; grep -h 'Verdict:' $(BUILD)/$(1)/$(2)/check.log; test $$status -eq $(3)

# The netlist checked is the final one, or that of the last stage a level's flow reaches, named
# as EQUIV_STAGE_LEVEL.
equiv_stage = $(or $(EQUIV_STAGE_$(1)),8_final)

# equiv LEVEL, BLACKBOXES
define equiv
$(BUILD)/$(1)/equiv/ref.v: $(RTL) tools/equiv.mk
	@mkdir -p $$(@D)
	gatesyn ref --top $(1) $$(addprefix --lib ,$$(equiv_libs)) $(addprefix --blackbox ,$(2)) \
	  --remove-port scan_out --threads $$(THREADS) --findings $$(@D)/ref.findings -o $$@ \
	  $$(RTL) > $$(@D)/ref.log 2>&1

$(BUILD)/$(1)/equiv/final.v $(BUILD)/$(1)/equiv/net.v &: $(BUILD)/$(1)/$(call equiv_stage,$(1)).odb flow/netlist.tcl
	@mkdir -p $$(@D)
	BUILD_DIR=$(BUILD)/$(1) STAGE=$(call equiv_stage,$(1)) NETLIST=$(BUILD)/$(1)/equiv/final.v \
	  FUNCTIONAL_NETLIST=$(BUILD)/$(1)/equiv/net.v \
	  $$(call layout,flow/netlist.tcl,$(BUILD)/$(1)/equiv/netlist.log)

equiv-$(1): $(BUILD)/$(1)/equiv/ref.v $(BUILD)/$(1)/equiv/net.v $(BUILD)/$(1)/1_synth/$(1).v
	$$(file >$(BUILD)/$(1)/equiv/job.yaml,$$(call equiv_job,$(1),equiv/net.v,equiv))
	$$(call run_equiv,$(1),equiv,0)
endef

$(eval $(call equiv,aiu_chan,))
$(eval $(call equiv,aiu_port,))
$(eval $(call equiv,aiu,aiu_chan aiu_port))

equiv: equiv-aiu_chan equiv-aiu_port equiv-aiu

# The same check on a copy of the partition whose port buffer for cr_valid is made an inverter. It
# passes only if the checker reports the difference (exit 1). A port buffer is changed because a
# gate deep in the logic can end as exit 2 (no answer), which would fail this target for the wrong
# reason.
$(BUILD)/aiu_chan/equiv/broken/net.v: $(BUILD)/aiu_chan/equiv/net.v
	@mkdir -p $(@D)
	sed -E '/^ BUF[^ ]+ [^ ]+ \(\.A\([^)]*\),$$/{N;s/^ BUF[^ ]+ (.*\n *\.Y\(cr_valid\)\);)$$/ INVx2_ASAP7_75t_R \1/}' $< > $@
	! cmp -s $< $@

equiv-aiu_chan-broken: $(BUILD)/aiu_chan/equiv/ref.v $(BUILD)/aiu_chan/equiv/broken/net.v
	$(file >$(BUILD)/aiu_chan/equiv/broken/job.yaml,$(call equiv_job,aiu_chan,equiv/broken/net.v,equiv/broken))
	$(call run_equiv,aiu_chan,equiv/broken,1) && \
	  grep -qF 'Verdict: NOT-EQUIVALENT (exit 1)' $(BUILD)/aiu_chan/equiv/broken/check.log
