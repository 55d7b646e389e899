THREADS ?= 4
BUILD := build
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RTL := rtl/aiu_pkg.sv $(sort $(filter-out rtl/aiu_pkg.sv,$(wildcard rtl/*.sv)))

include tools/tools.mk
include tools/equiv.mk

.PHONY: all ci lint tool-versions check-floorplan check-floorplan-turned FORCE \
	aiu_chan-synth aiu_chan-floorplan aiu_chan-place aiu_chan-abstract aiu_chan-picture aiu_chan-check \
	aiu-synth aiu-floorplan aiu-place aiu-picture aiu-check

all: aiu_chan-place aiu-place

# Each stage has a stamp that holds the hash of its inputs. The stamp is rewritten only when that
# hash changes, so a stage is redone when the content of its inputs changes, never for a date alone.
define content_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

COMMON_FLOW := flow/common.tcl

# stage LEVEL, NAME, SCRIPT, INPUTS
define stage
$(BUILD)/$(1)/$(2).hash: $(3) $(4) $(COMMON_FLOW) constraints/$(1)/func.sdc FORCE
	$$(content_hash)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).hash
	BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/1_synth/$(1).v SDC=constraints/$(1)/func.sdc \
	  BLOCK_DIR=$(BUILD)/aiu_chan $$(call layout,$(3),$(BUILD)/$(1)/$(2).log)
endef

# partition
$(BUILD)/aiu_chan/1_synth.hash: $(RTL) constraints/aiu_chan/func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(content_hash)

$(BUILD)/aiu_chan/1_synth/aiu_chan.v: $(BUILD)/aiu_chan/1_synth.hash
	@mkdir -p $(@D)
	$(call synthesize,aiu_chan,constraints/aiu_chan/func.sdc,$(@D),) > $(@D)/log.txt 2>&1

$(eval $(call stage,aiu_chan,2_floorplan,flow/aiu_chan/floorplan.tcl,$(BUILD)/aiu_chan/1_synth/aiu_chan.v constraints/aiu_chan/func.sdc))
$(eval $(call stage,aiu_chan,3_pdn,flow/aiu_chan/pdn.tcl,$(BUILD)/aiu_chan/2_floorplan.odb))
$(eval $(call stage,aiu_chan,4_scan,flow/aiu_chan/scan.tcl,$(BUILD)/aiu_chan/3_pdn.odb flow/scan_swap.tcl))
$(eval $(call stage,aiu_chan,5_place,flow/aiu_chan/place.tcl,$(BUILD)/aiu_chan/4_scan.odb flow/place_reports.tcl))

# The block's views are written in one session for each corner.
$(BUILD)/aiu_chan/abstract.hash: flow/aiu_chan/abstract.tcl $(BUILD)/aiu_chan/5_place.odb $(COMMON_FLOW) \
  constraints/aiu_chan/func.sdc FORCE
	$(content_hash)

$(BUILD)/aiu_chan/aiu_chan.lef: $(BUILD)/aiu_chan/abstract.hash
	for corner in slow typical fast; do \
	  BUILD_DIR=$(BUILD)/aiu_chan SDC=constraints/aiu_chan/func.sdc CORNERS=$$corner \
	    $(call layout,flow/aiu_chan/abstract.tcl,$(BUILD)/aiu_chan/abstract_$$corner.log) || exit 1; \
	done

aiu_chan-synth: $(BUILD)/aiu_chan/1_synth/aiu_chan.v
aiu_chan-floorplan: $(BUILD)/aiu_chan/4_scan.odb
aiu_chan-place: $(BUILD)/aiu_chan/5_place.odb
aiu_chan-abstract: $(BUILD)/aiu_chan/aiu_chan.lef

# top
$(BUILD)/aiu/1_synth.hash: $(RTL) constraints/aiu/func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(content_hash)

$(BUILD)/aiu/1_synth/aiu.v: $(BUILD)/aiu/1_synth.hash
	@mkdir -p $(@D)
	$(call synthesize,aiu,constraints/aiu/func.sdc,$(@D),aiu_chan) > $(@D)/log.txt 2>&1

$(eval $(call stage,aiu,2_floorplan,flow/aiu/floorplan.tcl,$(BUILD)/aiu/1_synth/aiu.v constraints/aiu/func.sdc $(BUILD)/aiu_chan/aiu_chan.lef))
$(eval $(call stage,aiu,3_pdn,flow/aiu/pdn.tcl,$(BUILD)/aiu/2_floorplan.odb))
$(eval $(call stage,aiu,4_scan,flow/aiu/scan.tcl,$(BUILD)/aiu/3_pdn.odb flow/scan_swap.tcl))
$(eval $(call stage,aiu,5_place,flow/aiu/place.tcl,$(BUILD)/aiu/4_scan.odb flow/place_reports.tcl))

aiu-synth: $(BUILD)/aiu/1_synth/aiu.v
aiu-floorplan: $(BUILD)/aiu/4_scan.odb
aiu-place: $(BUILD)/aiu/5_place.odb

# pictures
$(BUILD)/aiu_chan/5_place.png: $(BUILD)/aiu_chan/5_place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/aiu_chan/5_place.def IMAGE=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/aiu_chan/picture.log 2>&1

$(BUILD)/aiu/5_place.png: $(BUILD)/aiu/5_place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/aiu/5_place.def IMAGE=$@ BLOCK_LEFS=$(BUILD)/aiu_chan/aiu_chan.lef \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/aiu/picture.log 2>&1

aiu_chan-picture: $(BUILD)/aiu_chan/5_place.png
aiu-picture: $(BUILD)/aiu/5_place.png

# floorplan and scan targets on the placed designs
check-floorplan: aiu_chan-check aiu-check

aiu_chan-check: $(BUILD)/aiu_chan/5_place.odb
	QT_QPA_PLATFORM=offscreen LEVEL=aiu_chan DEF=$(BUILD)/aiu_chan/5_place.def \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

aiu-check: $(BUILD)/aiu/5_place.odb
	QT_QPA_PLATFORM=offscreen LEVEL=aiu DEF=$(BUILD)/aiu/5_place.def BLOCK_LEF=$(BUILD)/aiu_chan/aiu_chan.lef \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The partition with its first staging macro turned so that its pins face the west edge must fail
# the orientation check, and only that.
check-floorplan-turned: $(BUILD)/aiu_chan/5_place.odb
	@mkdir -p $(BUILD)/check
	sed '/u_tx.u_stage.g_slice\\\[0\\\]/s/ FN ;/ N ;/' $(BUILD)/aiu_chan/5_place.def > $(BUILD)/check/turned.def
	QT_QPA_PLATFORM=offscreen LEVEL=aiu_chan DEF=$(BUILD)/check/turned.def \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/check/turned.log 2>&1; \
	  test $$? -eq 1 && grep -q 'FAIL  u_tx.u_stage.g_slice.*0.*pins face west' $(BUILD)/check/turned.log && \
	  test $$(grep -c '^FAIL' $(BUILD)/check/turned.log) -eq 1

# continuous integration
# Each step stops the target on its first error. A sign-off run passes with PASS, OPEN or PARTIAL,
# and fails on FAIL or ERROR whatever its exit status.
SIGNOFF_THREADS := 4
CI_CHECKS := --only lock,design,bench
CI_TOP_CHECKS := --only lock,design,bench,goals,mutants
CI_EQUIV := equiv-aiu_chan equiv-aiu

# $(call signoff_run,CONFIG,OPTIONS,OUT_DIR)
define signoff_run
	@mkdir -p $(3)
	signoff run $(1) $(2) --out $(3) -j $(SIGNOFF_THREADS) 2>&1 | tee $(3).log; \
	  test $${PIPESTATUS[0]} -eq 0 && ! grep -q '^SIGNOFF \(FAIL\|ERROR\)' $(3).log
endef

ci: SHELL := /bin/bash
ci:
	signoff lock
	$(call signoff_run,signoff/aiu_chan.toml,$(CI_CHECKS),$(BUILD)/so/ci_chan)
	$(call signoff_run,signoff/aiu.toml,$(CI_TOP_CHECKS),$(BUILD)/so/ci_aiu)
	$(MAKE) THREADS=$(THREADS) aiu_chan-place aiu-place
	$(call signoff_run,signoff/aiu_chan.toml,--early $(BUILD)/aiu_chan/5_place.def,$(BUILD)/so/ci_chan_early)
	$(MAKE) THREADS=$(THREADS) floorplan-reports
	$(MAKE) THREADS=$(THREADS) check-floorplan-turned
	tclsh scripts/ci_gate.tcl $(BUILD) aiu_chan aiu
	$(if $(CI_EQUIV),$(MAKE) THREADS=$(THREADS) $(CI_EQUIV))

# The same check, with its findings kept as reports for the CI gate, which
# holds each miss to signoff/pending.
floorplan-reports: $(BUILD)/aiu_chan/5_place.odb $(BUILD)/aiu/5_place.odb
	QT_QPA_PLATFORM=offscreen LEVEL=aiu_chan DEF=$(BUILD)/aiu_chan/5_place.def \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/aiu_chan/reports/floorplan_check.txt 2>&1; true
	QT_QPA_PLATFORM=offscreen LEVEL=aiu DEF=$(BUILD)/aiu/5_place.def BLOCK_LEF=$(BUILD)/aiu_chan/aiu_chan.lef \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/aiu/reports/floorplan_check.txt 2>&1; true

# Every level through the flow as far as it goes, then the whole sign-off run of
# each. It stops after placement today, so its sign-off runs fail on the layout
# checks that need routing and GDS.
signoff: aiu_chan-place aiu-place
	signoff run signoff/aiu_chan.toml --out $(BUILD)/signoff/aiu_chan -j $(SIGNOFF_THREADS)
	signoff run signoff/aiu.toml --out $(BUILD)/signoff/aiu -j $(SIGNOFF_THREADS)

# The top's early run: its slow-corner audit ran past 50 minutes without an
# end, so it stays outside CI until that is understood.
early-aiu: $(BUILD)/aiu/5_place.odb
	$(call signoff_run,signoff/aiu.toml,--early $(BUILD)/aiu/5_place.def,$(BUILD)/so/early_aiu)

# protocol models, outside CI
model:
	sh model/run_models.sh

tool-versions:
	@$(tool_versions)

# RTL lint
lint:
	@mkdir -p $(BUILD)/lint
	$(call lint_cells,$(BUILD)/lint)
	$(call lint_rtl,aiu_chan,$(BUILD)/lint)
	$(call lint_rtl,aiu,$(BUILD)/lint)

FORCE:
