THREADS ?= 4
BUILD := build
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RTL := rtl/aiu_pkg.sv $(sort $(filter-out rtl/aiu_pkg.sv,$(wildcard rtl/*.sv)))

include tools/tools.mk
include tools/equiv.mk

.PHONY: all ci lint tool-versions check-floorplan check-floorplan-turned FORCE \
	aiu_chan-synth aiu_chan-floorplan aiu_chan-place aiu_chan-cts aiu_chan-route aiu_chan-final aiu_chan-abstract aiu_chan-picture aiu_chan-check \
	aiu_port-synth aiu_port-floorplan aiu_port-place aiu_port-cts aiu_port-route aiu_port-final aiu_port-abstract aiu_port-picture aiu_port-check \
	aiu-synth aiu-floorplan aiu-place aiu-cts aiu-groute aiu-route aiu-final aiu-gds aiu-abstract aiu-picture aiu-check

all: aiu_chan-place aiu_port-place aiu-place

# Each stage has a stamp that holds the hash of its inputs. The stamp is rewritten only when that
# hash changes, so a stage is redone when the content of its inputs changes, never for a date alone.
define content_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

COMMON_FLOW := flow/common.tcl

# The top reads the abstracts and timing views of both kinds of partition, which their abstract
# stages write.
CHAN_DIR := $(BUILD)/aiu_chan
PORT_DIR := $(BUILD)/aiu_port
PARTITION_VIEWS := $(foreach kind,aiu_chan aiu_port,$(BUILD)/$(kind)/$(kind).lef \
  $(foreach corner,slow typical fast,$(BUILD)/$(kind)/$(kind)_$(corner).lib))
PARTITION_LEFS := $(BUILD)/aiu_chan/aiu_chan.lef $(BUILD)/aiu_port/aiu_port.lef
TOP_FLOW := flow/aiu/partitions.tcl flow/aiu/repair.tcl

# Top freeze
# The top's layout up to its slew stage is frozen on the channel partition of run record 36. The
# trainer's mend after it left the partition's abstract as it was, so those stages go on reading the
# partition of the RTL at the freeze, which the partition's own flow rebuilds in build/frozen from a
# copy of the RTL with eco/top_freeze_train.patch applied, and without the repeaters at its return
# data pins, which came after the freeze. The lane stage and all that follows read the partition of
# today's RTL.
FROZEN := $(BUILD)/frozen
FROZEN_TRAIN := $(FROZEN)/rtl/aiu_chan_train.sv
FROZEN_CHAN_DIR := $(FROZEN)/aiu_chan
FROZEN_CHAN_VIEWS := $(FROZEN_CHAN_DIR)/aiu_chan.lef \
  $(foreach corner,slow typical fast,$(FROZEN_CHAN_DIR)/aiu_chan_$(corner).lib)
TOP_LAYOUT_VIEWS := $(FROZEN_CHAN_VIEWS) $(filter $(BUILD)/aiu_port/%,$(PARTITION_VIEWS))

$(FROZEN_TRAIN): rtl/aiu_chan_train.sv eco/top_freeze_train.patch
	@mkdir -p $(@D)
	patch -s -o - rtl/aiu_chan_train.sv eco/top_freeze_train.patch > $@

$(FROZEN_CHAN_VIEWS) &: $(FROZEN_TRAIN) FORCE
	$(MAKE) BUILD=$(FROZEN) RTL="$(patsubst rtl/aiu_chan_train.sv,$(FROZEN_TRAIN),$(RTL))" \
	  CHAN_ROUTED=7_route THREADS=$(CHAN_LAYOUT_THREADS) aiu_chan-abstract

# stage LEVEL, NAME, SCRIPT, INPUTS
define stage
$(BUILD)/$(1)/$(2).hash: $(3) $(4) $(COMMON_FLOW) constraints/$(1)/func.sdc FORCE
	$$(content_hash)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).hash
	BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/1_synth/$(1).v SDC=constraints/$(1)/func.sdc \
	  CHAN_DIR=$(if $(filter aiu,$(1)),$(FROZEN_CHAN_DIR),$(CHAN_DIR)) PORT_DIR=$(PORT_DIR) \
	  $$(call layout,$(3),$(BUILD)/$(1)/$(2).log)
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
$(eval $(call stage,aiu_chan,5_place,flow/aiu_chan/place.tcl,$(BUILD)/aiu_chan/4_scan.odb flow/place_reports.tcl \
  flow/aiu_chan/chains.tcl flow/scan_stitch.tcl))

# From the clock trees on, a partition's layout reads the constraints with scan_en free, so that the
# shift paths between scan flops get hold repair too.
$(BUILD)/%/flow.sdc: constraints/%/func.sdc flow/sdc_filter.tcl
	tclsh flow/sdc_filter.tcl $< $@ '^set_case_analysis 0 \[get_ports scan_en\]'

# stage_late LEVEL, NAME, SCRIPT, INPUTS
define stage_late
$(BUILD)/$(1)/$(2).hash: $(3) $(4) $(COMMON_FLOW) $(BUILD)/$(1)/flow.sdc FORCE
	$$(content_hash)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).hash
	BUILD_DIR=$(BUILD)/$(1) SDC=$(BUILD)/$(1)/flow.sdc SHIFT_SDC=constraints/$(1)/shift.sdc \
	  $$(call layout,$(3),$(BUILD)/$(1)/$(2).log)
endef

$(eval $(call stage_late,aiu_chan,6_cts,flow/aiu_chan/cts.tcl,$(BUILD)/aiu_chan/5_place.odb flow/aiu_chan/stage_reports.tcl \
  flow/scan_stitch.tcl tools/tools.mk))
$(eval $(call stage_late,aiu_chan,6_1_shift,flow/aiu_chan/shift.tcl,$(BUILD)/aiu_chan/6_cts.odb constraints/aiu_chan/shift.sdc \
  flow/scan_stitch.tcl))
$(eval $(call stage_late,aiu_chan,7_route,flow/aiu_chan/route.tcl,$(BUILD)/aiu_chan/6_1_shift.odb flow/aiu_chan/stage_reports.tcl))
# The final stage reads the routed layout with repeaters at the return data pins (CHAN_ROUTED).
export CHAN_ROUTED ?= 7_1_ports
$(eval $(call stage_late,aiu_chan,7_1_ports,flow/aiu_chan/ports.tcl,$(BUILD)/aiu_chan/7_route.odb flow/scan_stitch.tcl))
$(eval $(call stage_late,aiu_chan,8_final,flow/aiu_chan/final.tcl,$(BUILD)/aiu_chan/$(CHAN_ROUTED).odb flow/route_reports.tcl))

# GDS
# KLayout merges the cells' layouts into the routed DEF. Its technology file names the LEFs relative to
# the DEF's folder. The register files have no layout, so their cells stay empty.
ASAP7 := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeregfile_64x64.lef
CELL_GDS := $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/aiu_chan/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(CELL_LEFS) \
	  --reference-dir $(BUILD)/aiu_chan

$(BUILD)/aiu_chan/8_final.gds: $(BUILD)/aiu_chan/8_final.odb $(BUILD)/aiu_chan/klayout.lyt
	GDS_ALLOW_EMPTY='fakeregfile_64x64' klayout -zz -rd design_name=aiu_chan -rd in_def=$(BUILD)/aiu_chan/8_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/aiu_chan/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/aiu_chan/8_final_gds.log 2>&1

# Clock trees and the request lane window at each corner, each in a session of its own, because a
# forwarded clock's latency mixes corners when several are loaded.
$(BUILD)/aiu_chan/reports/clocks_slow.txt: $(BUILD)/aiu_chan/8_final.odb flow/aiu_chan/clock_report.tcl
	for corner in slow fast; do \
	  BUILD_DIR=$(BUILD)/aiu_chan STAGE=8_final SPEF=$(BUILD)/aiu_chan/final.spef SDC=$(BUILD)/aiu_chan/flow.sdc \
	    CORNERS=$$corner $(call layout,flow/aiu_chan/clock_report.tcl,$(BUILD)/aiu_chan/clocks_$$corner.log) || exit 1; \
	done

# The block's views are written from the routed block, in one session for each corner, from
# constraints without the driving cells, which would otherwise count in every arc.
$(BUILD)/aiu_chan/abstract.sdc: constraints/aiu_chan/func.sdc flow/sdc_filter.tcl
	tclsh flow/sdc_filter.tcl $< $@ '^set_driving_cell'

$(BUILD)/aiu_chan/abstract.hash: flow/aiu_chan/abstract.tcl $(BUILD)/aiu_chan/8_final.odb $(COMMON_FLOW) \
  $(BUILD)/aiu_chan/abstract.sdc FORCE
	$(content_hash)

$(BUILD)/aiu_chan/aiu_chan.lef: $(BUILD)/aiu_chan/abstract.hash
	for corner in slow typical fast; do \
	  BUILD_DIR=$(BUILD)/aiu_chan SDC=$(BUILD)/aiu_chan/abstract.sdc CORNERS=$$corner \
	    $(call layout,flow/aiu_chan/abstract.tcl,$(BUILD)/aiu_chan/abstract_$$corner.log) || exit 1; \
	done

aiu_chan-synth: $(BUILD)/aiu_chan/1_synth/aiu_chan.v
aiu_chan-floorplan: $(BUILD)/aiu_chan/4_scan.odb
aiu_chan-place: $(BUILD)/aiu_chan/5_place.odb
aiu_chan-cts: $(BUILD)/aiu_chan/6_cts.odb
aiu_chan-route: $(BUILD)/aiu_chan/7_route.odb
aiu_chan-final: $(BUILD)/aiu_chan/8_final.gds $(BUILD)/aiu_chan/reports/clocks_slow.txt $(BUILD)/aiu_chan/8_final.png \
  $(BUILD)/aiu_chan/reports/final_shift_summary.txt
aiu_chan-abstract: $(BUILD)/aiu_chan/aiu_chan.lef

# port partition
$(BUILD)/aiu_port/1_synth.hash: $(RTL) constraints/aiu_port/func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(content_hash)

$(BUILD)/aiu_port/1_synth/aiu_port.v: $(BUILD)/aiu_port/1_synth.hash
	@mkdir -p $(@D)
	$(call synthesize,aiu_port,constraints/aiu_port/func.sdc,$(@D),) > $(@D)/log.txt 2>&1

$(eval $(call stage,aiu_port,2_floorplan,flow/aiu_port/floorplan.tcl,$(BUILD)/aiu_port/1_synth/aiu_port.v constraints/aiu_port/func.sdc))
$(eval $(call stage,aiu_port,3_pdn,flow/aiu_port/pdn.tcl,$(BUILD)/aiu_port/2_floorplan.odb))
$(eval $(call stage,aiu_port,4_scan,flow/aiu_port/scan.tcl,$(BUILD)/aiu_port/3_pdn.odb flow/scan_swap.tcl))
$(eval $(call stage,aiu_port,5_place,flow/aiu_port/place.tcl,$(BUILD)/aiu_port/4_scan.odb flow/place_reports.tcl \
  flow/aiu_port/chains.tcl flow/scan_stitch.tcl))
$(eval $(call stage_late,aiu_port,6_cts,flow/aiu_port/cts.tcl,$(BUILD)/aiu_port/5_place.odb flow/aiu_port/stage_reports.tcl \
  flow/scan_stitch.tcl tools/tools.mk))
$(eval $(call stage_late,aiu_port,6_1_shift,flow/aiu_port/shift.tcl,$(BUILD)/aiu_port/6_cts.odb constraints/aiu_port/shift.sdc))
$(eval $(call stage_late,aiu_port,7_route,flow/aiu_port/route.tcl,$(BUILD)/aiu_port/6_1_shift.odb flow/aiu_port/stage_reports.tcl))
$(eval $(call stage_late,aiu_port,7_1_shift,flow/aiu_port/eco_shift.tcl,$(BUILD)/aiu_port/7_route.odb constraints/aiu_port/shift.sdc \
  $(PORT_ROUTED_REPAIR)))
$(eval $(call stage_late,aiu_port,7_2_eco,flow/aiu_port/eco.tcl,$(BUILD)/aiu_port/7_1_shift.odb $(PORT_ROUTED_REPAIR)))
$(eval $(call stage_late,aiu_port,8_final,flow/aiu_port/final.tcl,$(BUILD)/aiu_port/7_2_eco.odb flow/route_reports.tcl))

# GDS
# The join memories have no layout in the kit, so their cells stay empty.
PORT_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeram7_64x256.lef

$(BUILD)/aiu_port/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(PORT_LEFS) \
	  --reference-dir $(BUILD)/aiu_port

$(BUILD)/aiu_port/8_final.gds: $(BUILD)/aiu_port/8_final.odb $(BUILD)/aiu_port/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram7_64x256' klayout -zz -rd design_name=aiu_port -rd in_def=$(BUILD)/aiu_port/8_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/aiu_port/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/aiu_port/8_final_gds.log 2>&1

# The views are written as the channel partition's are: from the routed block, one session a corner,
# from constraints without the driving cells.
$(BUILD)/aiu_port/abstract.sdc: constraints/aiu_port/func.sdc flow/sdc_filter.tcl
	tclsh flow/sdc_filter.tcl $< $@ '^set_driving_cell'

$(BUILD)/aiu_port/abstract.hash: flow/aiu_port/abstract.tcl $(BUILD)/aiu_port/8_final.odb $(COMMON_FLOW) \
  $(BUILD)/aiu_port/abstract.sdc FORCE
	$(content_hash)

$(BUILD)/aiu_port/aiu_port.lef: $(BUILD)/aiu_port/abstract.hash
	for corner in slow typical fast; do \
	  BUILD_DIR=$(BUILD)/aiu_port SDC=$(BUILD)/aiu_port/abstract.sdc CORNERS=$$corner \
	    $(call layout,flow/aiu_port/abstract.tcl,$(BUILD)/aiu_port/abstract_$$corner.log) || exit 1; \
	done

aiu_port-synth: $(BUILD)/aiu_port/1_synth/aiu_port.v
aiu_port-floorplan: $(BUILD)/aiu_port/4_scan.odb
aiu_port-place: $(BUILD)/aiu_port/5_place.odb
aiu_port-cts: $(BUILD)/aiu_port/6_cts.odb
aiu_port-route: $(BUILD)/aiu_port/7_2_eco.odb
aiu_port-final: $(BUILD)/aiu_port/8_final.gds $(BUILD)/aiu_port/8_final.png $(BUILD)/aiu_port/reports/final_shift_summary.txt
aiu_port-abstract: $(BUILD)/aiu_port/aiu_port.lef

# top
$(BUILD)/aiu/1_synth.hash: $(RTL) constraints/aiu/func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(content_hash)

$(BUILD)/aiu/1_synth/aiu.v: $(BUILD)/aiu/1_synth.hash
	@mkdir -p $(@D)
	$(call synthesize,aiu,constraints/aiu/func.sdc,$(@D),aiu_chan aiu_port) > $(@D)/log.txt 2>&1

$(eval $(call stage,aiu,2_floorplan,flow/aiu/floorplan.tcl,$(BUILD)/aiu/1_synth/aiu.v constraints/aiu/func.sdc \
  $(TOP_FLOW) $(TOP_LAYOUT_VIEWS)))
$(eval $(call stage,aiu,3_pdn,flow/aiu/pdn.tcl,$(BUILD)/aiu/2_floorplan.odb))
$(eval $(call stage,aiu,4_scan,flow/aiu/scan.tcl,$(BUILD)/aiu/3_pdn.odb flow/scan_swap.tcl))

# The partitions' timing views are written together with their LEFs.
AIU_CHAN_VIEWS := $(foreach corner,slow typical fast,$(BUILD)/aiu_chan/aiu_chan_$(corner).lib)
$(AIU_CHAN_VIEWS): $(BUILD)/aiu_chan/aiu_chan.lef ;
AIU_PORT_VIEWS := $(foreach corner,slow typical fast,$(BUILD)/aiu_port/aiu_port_$(corner).lib)
$(AIU_PORT_VIEWS): $(BUILD)/aiu_port/aiu_port.lef ;

$(eval $(call stage,aiu,5_place,flow/aiu/place.tcl,$(BUILD)/aiu/4_scan.odb flow/place_reports.tcl \
  flow/aiu/scan_stitch.tcl flow/scan_stitch.tcl $(TOP_FLOW) $(TOP_LAYOUT_VIEWS)))

# From the clock trees on, the top reads its constraints with scan_en free, so that the shift paths
# between scan flops get hold repair too.
$(BUILD)/aiu/flow.sdc: constraints/aiu/func.sdc flow/sdc_filter.tcl
	tclsh flow/sdc_filter.tcl $< $@ '^set_case_analysis 0 \[get_ports scan_en\]'

# top_stage NAME, SCRIPT, INPUTS, FROZEN: a stage of the frozen layout has 'frozen' as its last argument
define top_stage
$(BUILD)/aiu/$(1).hash: $(2) $(3) $(COMMON_FLOW) $(TOP_FLOW) $(BUILD)/aiu/flow.sdc \
  $(if $(4),$(TOP_LAYOUT_VIEWS),$(PARTITION_VIEWS)) FORCE
	$$(content_hash)

$(BUILD)/aiu/$(1).odb: $(BUILD)/aiu/$(1).hash
	BUILD_DIR=$(BUILD)/aiu SDC=$(BUILD)/aiu/flow.sdc SHIFT_SDC=constraints/aiu/shift.sdc \
	  CHAN_DIR=$(if $(4),$(FROZEN_CHAN_DIR),$(CHAN_DIR)) PORT_DIR=$(PORT_DIR) $$(call layout,$(2),$(BUILD)/aiu/$(1).log)
endef

$(eval $(call top_stage,6_cts,flow/aiu/cts.tcl,$(BUILD)/aiu/5_place.odb flow/aiu/cts_reports.tcl tools/tools.mk,frozen))
$(eval $(call top_stage,7_0_groute,flow/aiu/groute.tcl,$(BUILD)/aiu/6_cts.odb,frozen))
$(eval $(call top_stage,7_route,flow/aiu/route.tcl,$(BUILD)/aiu/7_0_groute.odb,frozen))
$(eval $(call top_stage,7_1_shift,flow/aiu/shift.tcl,$(BUILD)/aiu/7_route.odb constraints/aiu/shift.sdc $(ROUTED_REPAIR),frozen))
$(eval $(call top_stage,7_2_eco,flow/aiu/eco.tcl,$(BUILD)/aiu/7_1_shift.odb $(ROUTED_REPAIR),frozen))
$(eval $(call top_stage,7_3_slew,flow/aiu/slew.tcl,$(BUILD)/aiu/7_2_eco.odb $(ROUTED_REPAIR),frozen))
$(eval $(call top_stage,7_4_lanes,flow/aiu/lanes.tcl,$(BUILD)/aiu/7_3_slew.odb))
$(eval $(call top_stage,8_final,flow/aiu/final.tcl,$(BUILD)/aiu/7_4_lanes.odb flow/route_reports.tcl))

# GDS: the final DEF with the kit's cells and both partitions' own GDS. The kit has no drawn view of
# the metadata macro, the port partitions' join memories or the channel partitions' register files,
# which stay empty cells.
AIU_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(PARTITION_LEFS)
AIU_GDS_IN := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(BUILD)/aiu_chan/8_final.gds $(BUILD)/aiu_port/8_final.gds

$(BUILD)/aiu/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(PARTITION_LEFS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(AIU_LEFS) \
	  --reference-dir $(BUILD)/aiu

$(BUILD)/aiu/8_final.gds: $(BUILD)/aiu/8_final.odb $(BUILD)/aiu/klayout.lyt $(BUILD)/aiu_chan/8_final.gds \
  $(BUILD)/aiu_port/8_final.gds
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=aiu -rd in_def=$(BUILD)/aiu/8_final.def \
	  -rd in_files="$(AIU_GDS_IN)" -rd seal_file="" -rd layer_map="" -rd tech_file=$(BUILD)/aiu/klayout.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/aiu/8_final_gds.log 2>&1

$(BUILD)/aiu/8_final.png: $(BUILD)/aiu/8_final.odb
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/aiu/8_final.def IMAGE=$@ BLOCK_LEFS="$(PARTITION_LEFS)" \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/aiu/final_picture.log 2>&1

aiu-synth: $(BUILD)/aiu/1_synth/aiu.v
aiu-floorplan: $(BUILD)/aiu/4_scan.odb
aiu-place: $(BUILD)/aiu/5_place.odb
aiu-cts: $(BUILD)/aiu/6_cts.odb
aiu-groute: $(BUILD)/aiu/7_0_groute.odb
aiu-route: $(BUILD)/aiu/7_4_lanes.odb
aiu-final: $(BUILD)/aiu/8_final.odb $(BUILD)/aiu/8_final.png $(BUILD)/aiu/reports/final_shift_summary.txt
aiu-gds: $(BUILD)/aiu/8_final.gds
aiu-abstract: $(BUILD)/aiu/aiu.lef

# The top's views are written as the partitions' are: from the final layout, one session a corner, from
# constraints without the driving cells.
$(BUILD)/aiu/abstract.sdc: constraints/aiu/func.sdc flow/sdc_filter.tcl
	tclsh flow/sdc_filter.tcl $< $@ '^set_driving_cell'

$(BUILD)/aiu/abstract.hash: flow/aiu/abstract.tcl $(BUILD)/aiu/8_final.odb $(COMMON_FLOW) $(TOP_FLOW) $(PARTITION_VIEWS) \
  $(BUILD)/aiu/abstract.sdc FORCE
	$(content_hash)

$(BUILD)/aiu/aiu.lef: $(BUILD)/aiu/abstract.hash
	for corner in slow typical fast; do \
	  BUILD_DIR=$(BUILD)/aiu SDC=$(BUILD)/aiu/abstract.sdc CORNERS=$$corner CHAN_DIR=$(CHAN_DIR) PORT_DIR=$(PORT_DIR) \
	    $(call layout,flow/aiu/abstract.tcl,$(BUILD)/aiu/abstract_$$corner.log) || exit 1; \
	done

AIU_VIEWS := $(foreach corner,slow typical fast,$(BUILD)/aiu/aiu_$(corner).lib)
$(AIU_VIEWS): $(BUILD)/aiu/aiu.lef ;

# The final stage of each level times the functional mode. Shift mode is timed from the same database
# and extraction in a session of its own, with the shift constraints alone.
$(BUILD)/%/reports/final_shift_summary.txt: $(BUILD)/%/8_final.odb constraints/%/shift.sdc flow/shift_reports.tcl \
  $(COMMON_FLOW) $(TOP_FLOW)
	BUILD_DIR=$(BUILD)/$* LEVEL=$* SHIFT_SDC=constraints/$*/shift.sdc CHAN_DIR=$(CHAN_DIR) PORT_DIR=$(PORT_DIR) \
	  $(call layout,flow/shift_reports.tcl,$(BUILD)/$*/final_shift.log)

# pictures
# The README's picture of the routed top is the full-size picture reduced to 480 pixels wide
# (ImageMagick): make doc-images, after aiu-final.
doc-images: $(BUILD)/aiu/8_final.png
	convert $< -resize 480x -colors 256 PNG8:doc/images/aiu_routed.png

# The lane pins along the south edge of the final top, committed in doc/ beside the script that writes
# them: make pin-order, after aiu-final.
.PHONY: pin-order
pin-order: $(BUILD)/aiu/8_final.odb
	python3 scripts/pin_order.py --def $(BUILD)/aiu/8_final.def --output doc/pin_order.csv

$(BUILD)/aiu_chan/5_place.png: $(BUILD)/aiu_chan/5_place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/aiu_chan/5_place.def IMAGE=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/aiu_chan/picture.log 2>&1

$(BUILD)/aiu/5_place.png: $(BUILD)/aiu/5_place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/aiu/5_place.def IMAGE=$@ BLOCK_LEFS="$(PARTITION_LEFS)" \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/aiu/picture.log 2>&1

$(BUILD)/aiu_chan/8_final.png: $(BUILD)/aiu_chan/8_final.odb
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/aiu_chan/8_final.def IMAGE=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/aiu_chan/picture_final.log 2>&1

$(BUILD)/aiu_port/5_place.png: $(BUILD)/aiu_port/5_place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/aiu_port/5_place.def IMAGE=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/aiu_port/picture.log 2>&1

$(BUILD)/aiu_port/8_final.png: $(BUILD)/aiu_port/8_final.odb
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/aiu_port/8_final.def IMAGE=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/aiu_port/picture_final.log 2>&1

aiu_chan-picture: $(BUILD)/aiu_chan/5_place.png $(BUILD)/aiu_chan/8_final.png
aiu_port-picture: $(BUILD)/aiu_port/5_place.png $(BUILD)/aiu_port/8_final.png
aiu-picture: $(BUILD)/aiu/5_place.png

# floorplan and scan targets on the final layouts
check-floorplan: aiu_chan-check aiu_port-check aiu-check

aiu_chan-check: $(BUILD)/aiu_chan/8_final.odb
	QT_QPA_PLATFORM=offscreen LEVEL=aiu_chan DEF=$(BUILD)/aiu_chan/8_final.def \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

aiu_port-check: $(BUILD)/aiu_port/8_final.odb
	QT_QPA_PLATFORM=offscreen LEVEL=aiu_port DEF=$(BUILD)/aiu_port/8_final.def \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

aiu-check: $(BUILD)/aiu/8_final.odb
	QT_QPA_PLATFORM=offscreen LEVEL=aiu DEF=$(BUILD)/aiu/8_final.def BLOCK_LEFS="$(PARTITION_LEFS)" \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The partition with its first staging macro turned so that its pins face the west edge must fail
# the orientation check, and only that.
check-floorplan-turned: $(BUILD)/aiu_chan/8_final.odb
	@mkdir -p $(BUILD)/check
	sed '/u_tx.u_stage.g_slice\\\[0\\\]/s/ FN ;/ N ;/' $(BUILD)/aiu_chan/8_final.def > $(BUILD)/check/turned.def
	QT_QPA_PLATFORM=offscreen LEVEL=aiu_chan DEF=$(BUILD)/check/turned.def \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/check/turned.log 2>&1; \
	  test $$? -eq 1 && grep -q 'FAIL  u_tx.u_stage.g_slice.*0.*pins face west' $(BUILD)/check/turned.log && \
	  test $$(grep -c '^FAIL' $(BUILD)/check/turned.log) -eq 1

# continuous integration
# Each step stops its branch on the first error. A sign-off run passes with PASS, OPEN or PARTIAL,
# and fails on FAIL or ERROR whatever its exit status. The function checks need only the sources and
# run beside the layout.
SIGNOFF_THREADS := 4
# The layouts are pinned to the thread counts that made the recorded runs, so that they repeat.
CHAN_LAYOUT_THREADS := 4
PORT_LAYOUT_THREADS := 4
TOP_LAYOUT_THREADS := 8
CI_CHECKS := --only lock,design,bench,coverage,mutants
CI_TOP_CHECKS := --only lock,design,bench,coverage,goals,mutants
CI_EQUIV := equiv-aiu_chan equiv-aiu_port equiv-aiu equiv-aiu_chan-broken

# $(call signoff_run,CONFIG,OPTIONS,OUT_DIR)
define signoff_run
	@mkdir -p $(3)
	signoff run $(1) $(2) --out $(3) -j $(SIGNOFF_THREADS) 2>&1 | tee $(3).log; \
	  $(call signoff_verdict,$(3).log,$${PIPESTATUS[0]})
endef

# $(call signoff_verdict,LOG,STATUS): a run that exited 0 with one of the passing verdicts and no other
signoff_verdict = test $(2) -eq 0 && grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)\( \|$$\)' $(1) && \
  ! grep -q '^SIGNOFF \(FAIL\|ERROR\)' $(1)

# The verdict test must pass an open run, and fail a run that ends in FAIL or ERROR whatever its exit
# status, one cut off before its verdict, and one killed after it.
VERDICT_BAD := $(BUILD)/check/verdict

.PHONY: signoff-verdict-bad
signoff-verdict-bad: SHELL := /bin/bash
signoff-verdict-bad:
	@mkdir -p $(VERDICT_BAD)
	printf '  pass lock\nSIGNOFF OPEN aiu_chan (not signed off): 2 passed; open: slack\n' > $(VERDICT_BAD)/open.log
	printf '  fail slack\nSIGNOFF FAIL aiu_chan (not signed off): 1 passed; failed: slack\n' > $(VERDICT_BAD)/fail.log
	printf 'SIGNOFF ERROR: signoff/aiu_chan.toml cannot be read\n' > $(VERDICT_BAD)/error.log
	printf '  pass lock\n  pass design\n' > $(VERDICT_BAD)/cut.log
	$(call signoff_verdict,$(VERDICT_BAD)/open.log,0)
	! { $(call signoff_verdict,$(VERDICT_BAD)/fail.log,0); }
	! { $(call signoff_verdict,$(VERDICT_BAD)/error.log,0); }
	! { $(call signoff_verdict,$(VERDICT_BAD)/cut.log,0); }
	! { $(call signoff_verdict,$(VERDICT_BAD)/open.log,137); }

.PHONY: ci-function ci-layout

ci: SHELL := /bin/bash
ci:
	signoff lock
	$(MAKE) $(SIM_CELLS)
	$(MAKE) -j2 ci-function ci-layout

ci-function: SHELL := /bin/bash
ci-function:
	$(call signoff_run,signoff/aiu_chan.toml,$(CI_CHECKS),$(BUILD)/so/ci_chan)
	$(call signoff_run,signoff/aiu_port.toml,$(CI_CHECKS),$(BUILD)/so/ci_port)
	$(call signoff_run,signoff/aiu.toml,$(CI_TOP_CHECKS),$(BUILD)/so/ci_aiu)
	$(MAKE) THREADS=$(THREADS) xcheck xcheck-bad assertions-bad bench-random-start bench-reset-sweep \
	  bench-snapshot-sweep bench-rx-fifo-sweep reset-sweeps-bad bench-cases signoff-verdict-bad

# Both partitions to their final layouts and the top through placement; then, side by side, the early
# checks on the placed layouts and the top's routing with the floorplan targets, the gate on the routed
# reports, equivalence of the final netlists and the scan shift.
.PHONY: ci-early ci-routed

ci-layout:
	$(MAKE) THREADS=$(CHAN_LAYOUT_THREADS) aiu_chan-final aiu_chan-abstract
	$(MAKE) THREADS=$(PORT_LAYOUT_THREADS) aiu_port-final aiu_port-abstract
	$(MAKE) THREADS=$(TOP_LAYOUT_THREADS) aiu-place
	$(MAKE) -j2 ci-early ci-routed

ci-early: SHELL := /bin/bash
ci-early:
	$(call signoff_run,signoff/aiu_chan.toml,--early $(BUILD)/aiu_chan/5_place.def,$(BUILD)/so/ci_chan_early)
	$(call signoff_run,signoff/aiu_port.toml,--early $(BUILD)/aiu_port/5_place.def,$(BUILD)/so/ci_port_early)
	$(call signoff_run,signoff/aiu.toml,--early $(BUILD)/aiu/5_place.def,$(BUILD)/so/ci_aiu_early)

ci-routed:
	$(MAKE) THREADS=$(TOP_LAYOUT_THREADS) aiu-final
	$(MAKE) THREADS=$(THREADS) floorplan-reports check-floorplan-turned
	tclsh scripts/ci_gate.tcl $(BUILD) final aiu_chan aiu_port aiu
	$(MAKE) ci-gate-bad
	$(MAKE) THREADS=$(THREADS) $(CI_EQUIV)
	$(MAKE) THREADS=$(THREADS) scan-shift-aiu_chan scan-shift-aiu_port scan-shift-aiu scan-shift-broken

# The same check, with its findings kept as reports for the CI gate, which
# holds each miss to signoff/pending.
floorplan-reports: $(BUILD)/aiu_chan/8_final.odb $(BUILD)/aiu_port/8_final.odb $(BUILD)/aiu/8_final.odb
	QT_QPA_PLATFORM=offscreen LEVEL=aiu_chan DEF=$(BUILD)/aiu_chan/8_final.def \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/aiu_chan/reports/floorplan_check.txt 2>&1; true
	QT_QPA_PLATFORM=offscreen LEVEL=aiu_port DEF=$(BUILD)/aiu_port/8_final.def \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/aiu_port/reports/floorplan_check.txt 2>&1; true
	QT_QPA_PLATFORM=offscreen LEVEL=aiu DEF=$(BUILD)/aiu/8_final.def BLOCK_LEFS="$(PARTITION_LEFS)" \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/aiu/reports/floorplan_check.txt 2>&1; true

# The gate must fail on copies of the channel partition's final reports with one fault each: an
# unconstrained endpoint that signoff/pending does not name, one fewer of those it names, shift-mode
# hold missed at the fast corner, and no shift-mode summary.
GATE_BAD := $(BUILD)/check/gate
GATE_REPORTS := $(BUILD)/aiu_chan/reports
GATE_CASE = $(GATE_BAD)/$(1)/aiu_chan/reports
BAD_ENDPOINT := awk 'match($$0, /[0-9]+ unconstrained endpoints?\.$$/) {$$0 = substr($$0, 1, RSTART - 1) \
  (substr($$0, RSTART) + 1) " unconstrained endpoints."; print; print "  u_status.extra$$_DFF_P_/D"; found = 1; next} \
  {print} END {if (!found) print "Warning: There is 1 unconstrained endpoint.\n  u_status.extra$$_DFF_P_/D"}'
FEWER_ENDPOINTS := awk 'match($$0, /[0-9]+ unconstrained endpoints?\.$$/) {$$0 = substr($$0, 1, RSTART - 1) \
  (substr($$0, RSTART) - 1) " unconstrained endpoints."; print; skip = 1; next} skip {skip = 0; next} {print}'

.PHONY: ci-gate-bad
ci-gate-bad: $(BUILD)/aiu_chan/8_final.odb $(GATE_REPORTS)/final_shift_summary.txt
	rm -rf $(GATE_BAD)
	for case in endpoint fewer shift missing; do \
	  mkdir -p $(call GATE_CASE,$$case) && cp $(GATE_REPORTS)/* $(call GATE_CASE,$$case) && \
	  cp $(BUILD)/aiu_chan/8_final.log $(GATE_BAD)/$$case/aiu_chan || exit 1; \
	done
	$(BAD_ENDPOINT) $(GATE_REPORTS)/final_check.txt > $(call GATE_CASE,endpoint)/final_check.txt
	$(FEWER_ENDPOINTS) $(GATE_REPORTS)/final_check.txt > $(call GATE_CASE,fewer)/final_check.txt
	sed 's/^worst slack min fast .*/worst slack min fast -3.0/' $(GATE_REPORTS)/final_shift_summary.txt \
	  > $(call GATE_CASE,shift)/final_shift_summary.txt
	rm $(call GATE_CASE,missing)/final_shift_summary.txt
	for case in endpoint fewer shift missing; do \
	  tclsh scripts/ci_gate.tcl $(GATE_BAD)/$$case final aiu_chan > $(GATE_BAD)/$$case.log; \
	  test $$? -eq 1 || exit 1; \
	done
	grep '^FAIL  aiu_chan_final_unconstrained .*1 not named in signoff/pending (u_status.extra' $(GATE_BAD)/endpoint.log
	grep '^FAIL  aiu_chan_final_unconstrained .* matches [0-9]*, listed as' $(GATE_BAD)/fewer.log
	grep '^FAIL  aiu_chan_final_shift_hold_fast  ' $(GATE_BAD)/shift.log
	grep '^FAIL  aiu_chan_final_shift  .* is missing' $(GATE_BAD)/missing.log

# Every level from a clean checkout to GDS, the whole sign-off run of each, recorded, and the
# project's own checks on what the sign-off runs wrote. Each run and check goes on after another
# fails, and the target fails if any of them did. Outside CI.
.PHONY: signoff signoff-aiu_chan signoff-aiu_port signoff-aiu

signoff:
	$(MAKE) THREADS=$(CHAN_LAYOUT_THREADS) aiu_chan-final aiu_chan-abstract aiu_chan-picture
	$(MAKE) THREADS=$(PORT_LAYOUT_THREADS) aiu_port-final aiu_port-abstract aiu_port-picture
	$(MAKE) THREADS=$(TOP_LAYOUT_THREADS) aiu-final aiu-gds
	$(MAKE) -k signoff-aiu_chan signoff-aiu_port signoff-aiu own-checks-aiu_chan own-checks-aiu_port own-checks-aiu \
	  scan-shift-aiu_chan scan-shift-aiu xcheck

signoff-aiu_chan signoff-aiu_port signoff-aiu: SHELL := /bin/bash
signoff-aiu_chan:
	$(call signoff_run,signoff/aiu_chan.toml,--record,$(CHAN_SIGNOFF))

signoff-aiu_port:
	$(call signoff_run,signoff/aiu_port.toml,--record,$(PORT_SIGNOFF))

signoff-aiu:
	$(call signoff_run,signoff/aiu.toml,--record,$(AIU_SIGNOFF))

# The port partition's and the top's early runs on their placed layouts
early-aiu_port early-aiu: SHELL := /bin/bash
early-aiu_port: $(BUILD)/aiu_port/5_place.odb
	$(call signoff_run,signoff/aiu_port.toml,--early $(BUILD)/aiu_port/5_place.def,$(BUILD)/so/early_port)

early-aiu: $(BUILD)/aiu/5_place.odb
	$(call signoff_run,signoff/aiu.toml,--early $(BUILD)/aiu/5_place.def,$(BUILD)/so/early_aiu)

# protocol models, outside CI
.PHONY: model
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

# scan shift on the netlists and the four-state run after reset
.PHONY: doc-images scan-shift-aiu_chan scan-shift-aiu_port scan-shift-aiu scan-shift-broken xcheck xcheck-bad

SCAN_NETLIST_aiu_chan ?= $(BUILD)/aiu_chan/8_final.v
SCAN_NETLIST_aiu_port ?= $(BUILD)/aiu_port/8_final.v
SCAN_NETLIST_aiu ?= $(BUILD)/aiu/8_final.v
SIM_CELLS := $(BUILD)/sim/cells.v
MACRO_MODELS := $(wildcard rtl/models/*.sv)
SIM_TIMEOUT_S := 3600

# The partition leaves the first stage of every synchronizer off its chains, since in a chain that
# stage would get a second load. Any other flop that no chain reaches fails.
SCAN_UNCHAINED := (sync|_reset)\.stage1\$$

# The final stage writes each level's netlist beside its layout.
$(BUILD)/aiu_chan/8_final.v: $(BUILD)/aiu_chan/8_final.odb ;
$(BUILD)/aiu_port/8_final.v: $(BUILD)/aiu_port/8_final.odb ;
$(BUILD)/aiu/8_final.v: $(BUILD)/aiu/8_final.odb ;

$(SIM_CELLS): scripts/sim_cells.py
	python3 scripts/sim_cells.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# $(call scan_shift,OUT_DIR,NETLIST,PARTITION_NETLIST)
define scan_shift
	python3 scripts/scan_shift.py prepare --netlist $(2) $(foreach netlist,$(3),--partition $(netlist)) --cells $(SIM_CELLS) \
	  --macro-models $(MACRO_MODELS) --unchained '$(SCAN_UNCHAINED)' --out $(1)
	timeout $(SIM_TIMEOUT_S) $(call simulate_netlist,$(1)/files.f,scan_shift_tb,$(1)/sim.log); \
	  python3 scripts/scan_shift.py check --out $(1) --log $(1)/sim.log --status $$?
endef

scan-shift-aiu_chan: $(SIM_CELLS) $(SCAN_NETLIST_aiu_chan)
	$(call scan_shift,$(BUILD)/scan_shift/aiu_chan,$(SCAN_NETLIST_aiu_chan),)

scan-shift-aiu_port: $(SIM_CELLS) $(SCAN_NETLIST_aiu_port)
	$(call scan_shift,$(BUILD)/scan_shift/aiu_port,$(SCAN_NETLIST_aiu_port),)

scan-shift-aiu: $(SIM_CELLS) $(SCAN_NETLIST_aiu) $(SCAN_NETLIST_aiu_chan) $(SCAN_NETLIST_aiu_port)
	$(call scan_shift,$(BUILD)/scan_shift/aiu,$(SCAN_NETLIST_aiu),$(SCAN_NETLIST_aiu_chan) $(SCAN_NETLIST_aiu_port))

# Two copies of the partition must fail on chain 3 alone. In the first, one flop takes its own QN
# on SI, which the trace must report. In the second, that flop's SE is tied low, which only the
# simulation can see.
BROKEN_SI := $(BUILD)/scan_shift/broken_si
BROKEN_SE := $(BUILD)/scan_shift/broken_se

scan-shift-broken: $(SIM_CELLS) $(SCAN_NETLIST_aiu_chan)
	python3 scripts/scan_shift.py break --mode si --chain 3 --netlist $(SCAN_NETLIST_aiu_chan) --cells $(SIM_CELLS) \
	  --macro-models $(MACRO_MODELS) --output $(BROKEN_SI)/netlist.v
	! python3 scripts/scan_shift.py prepare --netlist $(BROKEN_SI)/netlist.v --cells $(SIM_CELLS) \
	  --macro-models $(MACRO_MODELS) --unchained '$(SCAN_UNCHAINED)' --out $(BROKEN_SI) > $(BROKEN_SI)/trace.log
	grep '^FAIL' $(BROKEN_SI)/trace.log
	grep -q '^FAIL  aiu_chan chain 3: broken' $(BROKEN_SI)/trace.log
	test $$(grep -c '^FAIL  aiu_chan chain [0-9]' $(BROKEN_SI)/trace.log) -eq 1
	python3 scripts/scan_shift.py break --mode se --chain 3 --netlist $(SCAN_NETLIST_aiu_chan) --cells $(SIM_CELLS) \
	  --macro-models $(MACRO_MODELS) --output $(BROKEN_SE)/netlist.v
	python3 scripts/scan_shift.py prepare --netlist $(BROKEN_SE)/netlist.v --cells $(SIM_CELLS) \
	  --macro-models $(MACRO_MODELS) --unchained '$(SCAN_UNCHAINED)' --out $(BROKEN_SE) > $(BROKEN_SE)/trace.log
	timeout $(SIM_TIMEOUT_S) $(call simulate_netlist,$(BROKEN_SE)/files.f,scan_shift_tb,$(BROKEN_SE)/sim.log); \
	  python3 scripts/scan_shift.py check --out $(BROKEN_SE) --log $(BROKEN_SE)/sim.log --status $$? \
	  > $(BROKEN_SE)/check.log; test $$? -eq 1
	grep '^FAIL' $(BROKEN_SE)/check.log
	grep -q '^FAIL  chain 3: [0-9]* mismatches$$' $(BROKEN_SE)/check.log
	test $$(grep -c '^FAIL  chain .* mismatches$$' $(BROKEN_SE)/check.log) -eq 1

# The four-state run passes only with its own PASS line. The bad run leaves fab_rst_n high from the
# start and must end with unknown outputs.
XCHECK_FILES := $(BUILD)/xcheck/files.f

$(XCHECK_FILES): $(RTL) $(MACRO_MODELS) tb/aiu_tb_pkg.sv tb/aiu_ctrl_model.sv tests/xcheck/aiu_xcheck_tb.sv \
  $(SIM_CELLS)
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

xcheck: $(XCHECK_FILES)
	timeout 600 $(call simulate_rtl,$(XCHECK_FILES),aiu_xcheck_tb,$(BUILD)/xcheck/run.log,); status=$$?; \
	  grep -E '^(resets|first unknown|channel|response|[0-9]+ outputs)|XCHECK' $(BUILD)/xcheck/run.log; \
	  test $$status -eq 0 && grep -q '^XCHECK PASS' $(BUILD)/xcheck/run.log

xcheck-bad: $(XCHECK_FILES)
	timeout 600 $(call simulate_rtl,$(XCHECK_FILES),aiu_xcheck_tb,$(BUILD)/xcheck/bad.log,+skip_reset=fab); \
	  status=$$?; grep -E '^(reset|first unknown|[0-9]+ outputs)|XCHECK' $(BUILD)/xcheck/bad.log; \
	  test $$status -ne 0 && grep -q '^first unknown output' $(BUILD)/xcheck/bad.log && \
	  grep -q 'XCHECK FAIL' $(BUILD)/xcheck/bad.log

# RTL assertions on broken copies
# Each case in tests/cases/assertions copies the RTL and the testbench, breaks them with sed, and runs the
# bench run that reaches the broken line. It passes only if that run fails with the assertion's message.
ASSERT_CASES := $(sort $(wildcard tests/cases/assertions/*.break))
ASSERT_BAD := $(BUILD)/assert

.PHONY: assertions-bad

# $(call broken_runs,CASES,OUT_DIR)
define broken_runs
	@test -n "$(strip $(1))" || { echo "FAIL  no broken copies to run"; exit 1; }
	@failed=0; for case in $(1); do \
	  out=$(2)/$$(basename $$case .break); \
	  python3 scripts/assertion_breaks.py prepare --case $$case --cells $(SIM_CELLS) --out $$out || { failed=1; continue; }; \
	  timeout 900 $(call simulate_rtl,$$out/files.f,aiu_tb,$$out/run.log,+test=$$(cat $$out/test) $$(cat $$out/plusargs)); \
	  python3 scripts/assertion_breaks.py check --case $$case --log $$out/run.log --status $$? || failed=1; \
	done; exit $$failed
endef

assertions-bad: $(SIM_CELLS)
	$(call broken_runs,$(ASSERT_CASES),$(ASSERT_BAD))

# The reset runs from random starts. Every register and memory word of aiu starts at a value drawn
# from each seed, while the bench, the controller models and the ring master start as written.
.PHONY: bench-random-start bench-reset-sweep bench-snapshot-sweep bench-rx-fifo-sweep reset-sweeps-bad

BENCH_FILES := $(BUILD)/bench/files.f
RANDOM_START_RUNS := fab_reset ring_reset both_resets
RANDOM_START_SEEDS := 1 2 3

# These runs also bind the bypass probe into the bench. It looks inside the design, so the sign-off
# command's bench leaves it out.
$(BENCH_FILES): $(RTL) $(MACRO_MODELS) tb/aiu_tb_pkg.sv tb/aiu_ctrl_model.sv tb/aiu_ring_master.sv tb/aiu_tb.sv \
  tb/aiu_bypass_probe.sv $(SIM_CELLS)
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

bench-random-start: $(BENCH_FILES)
	for run in $(RANDOM_START_RUNS); do \
	  for seed in $(RANDOM_START_SEEDS); do \
	    log=$(BUILD)/bench/random_start.$$run.$$seed.log; \
	    timeout 600 $(call simulate_rtl_random,$(BENCH_FILES),aiu_tb,$$log,+test=$$run,$$seed,aiu); \
	    status=$$?; echo "$$run from random start $$seed: $$(tail -n 1 $$log)"; \
	    test $$status -eq 0 && test "$$(tail -n 1 $$log)" = "BENCH PASS" || exit 1; \
	  done; \
	done

# Runs of single cases at the block's ports, each ending in BENCH PASS. They stay outside the sign-off
# command's bench list, whose runs must take under 40 seconds together.
BENCH_CASE_RUNS := commit_readback link_error_counts bypass train_restart train_error train_lock_flip rsp_stall \
  rsp_stall_streams rsp_stall_two rsp_stall_three

.PHONY: bench-cases
bench-cases: $(BENCH_FILES)
	@failed=0; for run in $(BENCH_CASE_RUNS); do \
	  log=$(BUILD)/bench/case.$$run.log; \
	  timeout 600 $(call simulate_rtl,$(BENCH_FILES),aiu_tb,$$log,+test=$$run); \
	  status=$$?; echo "$$run: $$(tail -n 1 $$log)"; \
	  test $$status -eq 0 && test "$$(tail -n 1 $$log)" = "BENCH PASS" || failed=1; \
	done; exit $$failed

# Credit loop runs. A stream of single-sector reads goes to channel CREDIT_CHANNEL from all four
# ports and then from port 0 alone, with that channel's controller CREDIT_LATE cycles late (a list),
# and the workload runs with every controller as late, all with the bench's seed CREDIT_SEED. The
# probe times the loop at the controller's pins. It queues its stream ahead of the port-pair run and
# adds reads of its own, so it stays out of BENCH_FILES. An OUTSTANDING other than the package's runs
# from a copy of the package in the build folder.
CREDIT_OUTSTANDING ?= 32
CREDIT_CHANNEL ?= 0
CREDIT_LATE ?= 0
CREDIT_SEED ?= 1
CREDIT_DIR := $(BUILD)/credit/o$(CREDIT_OUTSTANDING)
CREDIT_FILES := $(CREDIT_DIR)/files.f

.PHONY: credit-loop

$(CREDIT_DIR)/aiu_pkg.sv: rtl/aiu_pkg.sv
	@mkdir -p $(@D)
	sed 's/\(localparam int OUTSTANDING = \)[0-9]*;/\1$(CREDIT_OUTSTANDING);/' $< > $@
	grep -q 'localparam int OUTSTANDING = $(CREDIT_OUTSTANDING);' $@

$(CREDIT_FILES): $(BENCH_FILES) $(CREDIT_DIR)/aiu_pkg.sv tb/aiu_credit_probe.sv
	sed 's#^rtl/aiu_pkg.sv$$#$(CREDIT_DIR)/aiu_pkg.sv#' $(BENCH_FILES) > $@
	echo tb/aiu_credit_probe.sv >> $@

credit-loop: $(CREDIT_FILES)
	@failed=0; for late in $(CREDIT_LATE); do \
	  for ports in 15 1; do \
	    log=$(CREDIT_DIR)/stream_channel$(CREDIT_CHANNEL).ports$$ports.late$$late.seed$(CREDIT_SEED).log; \
	    timeout 600 $(call simulate_rtl,$(CREDIT_FILES),aiu_tb,$$log,+test=port_pair +seed=$(CREDIT_SEED) +watchdog=30000 \
	      +credit_probe +credit_channel=$(CREDIT_CHANNEL) +credit_ports=$$ports +credit_late=$$late); \
	    status=$$?; echo "OUTSTANDING $(CREDIT_OUTSTANDING), seed $(CREDIT_SEED), channel $(CREDIT_CHANNEL)," \
	      "ports $$ports, $$late late:" \
	      $$(grep -E '^FIGURE credit_' $$log | cut -d' ' -f2- | tr '\n' ' ') "$$(tail -n 1 $$log)"; \
	    test $$status -eq 0 && test "$$(tail -n 1 $$log)" = "BENCH PASS" || failed=1; \
	  done; \
	  log=$(CREDIT_DIR)/workload.late$$late.seed$(CREDIT_SEED).log; \
	  timeout 600 $(call simulate_rtl,$(CREDIT_FILES),aiu_tb,$$log,+test=workload +seed=$(CREDIT_SEED) +credit_late_all=$$late); \
	  status=$$?; echo "OUTSTANDING $(CREDIT_OUTSTANDING), seed $(CREDIT_SEED), workload, $$late late:" \
	    $$(grep -E '^FIGURE throughput_gbps' $$log | cut -d' ' -f2-) "$$(tail -n 1 $$log)"; \
	  test $$status -eq 0 && test "$$(tail -n 1 $$log)" = "BENCH PASS" || failed=1; \
	done; exit $$failed

# The reset sweeps, each a bench run that ends in BENCH PASS. The first cuts the commit handshake
# with an fclk reset at each of its 64 fclk offsets, the second the snapshot handshakes of the top's
# node and channel 0's with a ring reset at each ring cycle and an fclk reset at each fclk cycle,
# and the third an rx FIFO word's crossing with an fclk reset at each fclk cycle.
# $(call bench_sweep,LOG,PLUSARGS)
define bench_sweep
	timeout 600 $(call simulate_rtl,$(BENCH_FILES),aiu_tb,$(1),$(2)); \
	  status=$$?; grep -E '^(fclk|ring) reset at offset|BENCH' $(1); \
	  test $$status -eq 0 && test "$$(tail -n 1 $(1))" = "BENCH PASS"
endef

bench-reset-sweep: $(BENCH_FILES)
	$(call bench_sweep,$(BUILD)/bench/reset_sweep.log,+test=both_resets +fclk_sweep_all +watchdog=80000)

bench-snapshot-sweep: $(BENCH_FILES)
	$(call bench_sweep,$(BUILD)/bench/snapshot_sweep.log,+test=snapshot_resets)

bench-rx-fifo-sweep: $(BENCH_FILES)
	$(call bench_sweep,$(BUILD)/bench/rx_fifo_sweep.log,+test=rx_fifo_resets)

# Each case in tests/cases/resets breaks one line of the RTL, and the sweep that it names must then
# fail with the case's message.
RESET_CASES := $(sort $(wildcard tests/cases/resets/*.break))

reset-sweeps-bad: $(SIM_CELLS)
	$(call broken_runs,$(RESET_CASES),$(BUILD)/reset_breaks)

# own checks on the final layouts
# Clock trees, request lanes, SLVT share, flat timing, utilization and channels, which the sign-off
# command doesn't judge. Each level's inputs are its final layout and its sign-off output folder.
# own-checks-LEVEL runs every check of the level and fails if one misses or can't run.
.PHONY: own-checks-aiu_chan own-checks-aiu_port own-checks-aiu own-checks-aiu_chan-bad own-checks-aiu_port-bad \
  own-checks-aiu-bad

CHAN_FINAL_DEF ?= $(BUILD)/aiu_chan/8_final.def
PORT_FINAL_DEF ?= $(BUILD)/aiu_port/8_final.def
AIU_FINAL_DEF ?= $(BUILD)/aiu/8_final.def
CHAN_SIGNOFF ?= $(BUILD)/so/chan_full
PORT_SIGNOFF ?= $(BUILD)/so/port_full
AIU_SIGNOFF ?= $(BUILD)/so/aiu_full

OWN_INPUTS_aiu_chan = LEVEL=aiu_chan NETLIST=$(CHAN_SIGNOFF)/layout/final.v PARASITICS=$(CHAN_SIGNOFF)/parasitics
OWN_INPUTS_aiu_port = LEVEL=aiu_port NETLIST=$(PORT_SIGNOFF)/layout/final.v PARASITICS=$(PORT_SIGNOFF)/parasitics
OWN_INPUTS_aiu = LEVEL=aiu NETLIST=$(AIU_SIGNOFF)/layout/final.v PARASITICS=$(AIU_SIGNOFF)/parasitics \
  BLOCK_NETLIST=$(CHAN_SIGNOFF)/layout/final.v BLOCK_PARASITICS=$(CHAN_SIGNOFF)/parasitics \
  PORT_NETLIST=$(PORT_SIGNOFF)/layout/final.v PORT_PARASITICS=$(PORT_SIGNOFF)/parasitics
FINAL_DEF_aiu_chan = $(CHAN_FINAL_DEF)
FINAL_DEF_aiu_port = $(PORT_FINAL_DEF)
FINAL_DEF_aiu = $(AIU_FINAL_DEF)

# $(call own_verdicts,LOGS): each log's misses and verdict; fails where a log has no pass
define own_verdicts
	@failed=0; for log in $(1); do \
	  grep -h '^FAIL' $$log 2>/dev/null | head -n 4; \
	  verdict=$$(grep -E '^(all targets met|[0-9]+ targets missed)$$' $$log 2>/dev/null | tail -n 1); \
	  printf '%-56s %s\n' $$log "$${verdict:-did not finish}"; \
	  test "$$verdict" = "all targets met" || failed=1; \
	done; exit $$failed
endef

own-checks-aiu_chan:
	$(MAKE) -k clock-targets-aiu_chan lane-report-aiu_chan slvt-share-aiu_chan utilization-aiu_chan

own-checks-aiu_port:
	$(MAKE) -k clock-targets-aiu_port slvt-share-aiu_port utilization-aiu_port

own-checks-aiu:
	$(MAKE) -k clock-targets-aiu lane-report-aiu slvt-share-aiu utilization-aiu flat-timing-aiu

# The tree targets are read at the slow corner in functional mode, clock-path slew at every corner
# and mode.
clock-targets-%:
	@mkdir -p $(BUILD)/$*/reports
	for corner in slow fast; do for mode in func shift; do \
	  $(OWN_INPUTS_$*) CORNER=$$corner MODE=$$mode \
	    $(call layout_check,scripts/clock_targets.tcl,$(BUILD)/$*/reports/clock_targets_$${corner}_$$mode.log); \
	done; done; true
	$(call own_verdicts,$(foreach corner,slow fast,$(foreach mode,func shift,\
	  $(BUILD)/$*/reports/clock_targets_$(corner)_$(mode).log)))

lane-report-%:
	@mkdir -p $(BUILD)/$*/reports
	rm -f $(BUILD)/$*/reports/lane_report_slow.txt $(BUILD)/$*/reports/lane_report_fast.txt
	for corner in slow fast; do \
	  $(OWN_INPUTS_$*) CORNER=$$corner REPORT_DIR=$(BUILD)/$*/reports \
	    $(call layout_check,scripts/lane_report.tcl,$(BUILD)/$*/reports/lane_report_$$corner.log); \
	done; true
	$(call own_verdicts,$(BUILD)/$*/reports/lane_report_slow.log $(BUILD)/$*/reports/lane_report_fast.log)

# Each partition is judged alone, and the top for its own cells and for the whole block, with every
# copy of each partition.
SLVT_NETLISTS_aiu_chan = --partition $(CHAN_SIGNOFF)/layout/final.v
SLVT_NETLISTS_aiu_port = --partition $(PORT_SIGNOFF)/layout/final.v
SLVT_NETLISTS_aiu = $(SLVT_NETLISTS_aiu_chan) $(SLVT_NETLISTS_aiu_port) --top $(AIU_SIGNOFF)/layout/final.v

slvt-share-%:
	@mkdir -p $(BUILD)/$*/reports
	python3 scripts/slvt_share.py $(SLVT_NETLISTS_$*) > $(BUILD)/$*/reports/slvt_share.txt 2>&1; true
	$(call own_verdicts,$(BUILD)/$*/reports/slvt_share.txt)

utilization-%:
	@mkdir -p $(BUILD)/$*/reports
	LEVEL=$* DEF=$(FINAL_DEF_$*) BLOCK_LEFS="$(PARTITION_LEFS)" \
	  $(call layout_check,scripts/utilization.tcl,$(BUILD)/$*/reports/utilization.txt); true
	$(call own_verdicts,$(BUILD)/$*/reports/utilization.txt)

# Flat timing is a report: the target records it, with each miss, and fails only where a run did
# not finish.
flat-timing-%:
	@mkdir -p $(BUILD)/$*/reports
	for corner in slow fast; do for mode in func shift; do \
	  $(OWN_INPUTS_$*) CORNER=$$corner MODE=$$mode REPORT_DIR=$(BUILD)/$*/reports \
	    $(call layout_check,scripts/flat_timing.tcl,$(BUILD)/$*/reports/flat_timing_$${mode}_$$corner.log); \
	done; done; true
	-$(call own_verdicts,$(foreach corner,slow fast,$(foreach mode,func shift,\
	  $(BUILD)/$*/reports/flat_timing_$(mode)_$(corner).log)))
	@! grep -L -E '^(all targets met|[0-9]+ targets missed)$$' $(foreach corner,slow fast,$(foreach mode,func shift,\
	  $(BUILD)/$*/reports/flat_timing_$(mode)_$(corner).log)) | grep .

# bad inputs
# Each check must fail on a copy of the final data with one fault, with the line that names it.
OWN_BAD := $(BUILD)/check/own
# lane 3's return clock mux in RVT
BAD_MUX := sed '/u_rx.g_lane\[3\].u_lane.u_clock_mux.u_mux /s/_ASAP7_75t_SL /_ASAP7_75t_R /'
# $(call bad_wire,FACTOR): tx_clk5's wire at FACTOR times its resistance. The SPEF may name its nets by
# index. The partition's case takes 300 and the top's 3000, because the wire's delay scales with the load
# behind it. In the partition that is the 15 fF that the SDC sets on the lane pins, while at the top the
# pin drives only the port buffer's input and 0.3 fF of wire, about 1 fF in all.
bad_wire = awk '/^\*[0-9]+ / && NF == 2 {name[$$1] = $$2} /^\*D_NET /{net = ($$2 in name) ? name[$$2] : $$2} \
  /^\*(CONN|CAP|RES)/{section = $$1} net == "tx_clk5" && section == "*RES" && NF == 4 {$$4 = $$4 * $(1)} {print}'
# every RVT cell in SLVT
BAD_SLVT := sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /'
# the fclk leaf net at the fab reset synchronizer's first stage at three thousand times its resistance
BAD_LEAF := awk '/^\*[0-9]+ / && NF == 2 && $$2 ~ /^u_fab_reset.*stage1/ {sink = $$1} /^\*D_NET /{hit = 0} \
  /^\*(CONN|CAP|RES)/{section = $$1} section == "*CONN" && $$1 == "*I" && \
  ($$2 == sink ":CLK" || $$2 ~ /^u_fab_reset.*stage1.*:CLK$$/) {hit = 1} hit && section == "*RES" && NF == 4 {$$4 = $$4 * 3000} {print}'
# the partition's rows a third longer
BAD_ROWS := awk '/^ROW /{$$8 = int($$8 * 4 / 3)} {print}'
# u_chan3 moved 5 um east
BAD_MOVE := awk '$$2 == "u_chan3" && $$3 == "aiu_chan" {$$7 = $$7 + 5000} {print}'
# the partition's parasitics without its unnamed inner nets
BAD_BARE := awk '/^\*[0-9]+ / && NF == 2 {name[$$1] = $$2} \
  /^\*D_NET /{skip = (($$2 in name) ? name[$$2] : $$2) ~ /^_/} !skip {print} /^\*END/{skip = 0}'

own-checks-aiu_chan-bad:
	@mkdir -p $(OWN_BAD)/aiu_chan/wire
	$(BAD_MUX) $(CHAN_SIGNOFF)/layout/final.v > $(OWN_BAD)/aiu_chan/mux.v
	$(OWN_INPUTS_aiu_chan) NETLIST=$(OWN_BAD)/aiu_chan/mux.v CORNER=slow MODE=func \
	  $(call layout_check,scripts/clock_targets.tcl,$(OWN_BAD)/aiu_chan/clock_targets.log); \
	  test $$? -eq 1 && grep '^FAIL  rx_lane3: .*u_clock_mux' $(OWN_BAD)/aiu_chan/clock_targets.log
	@mkdir -p $(OWN_BAD)/aiu_chan/leaf
	$(BAD_LEAF) $(CHAN_SIGNOFF)/parasitics/SS.spef > $(OWN_BAD)/aiu_chan/leaf/SS.spef
	$(OWN_INPUTS_aiu_chan) PARASITICS=$(OWN_BAD)/aiu_chan/leaf CORNER=slow MODE=func \
	  $(call layout_check,scripts/clock_targets.tcl,$(OWN_BAD)/aiu_chan/clock_leaf.log); \
	  test $$? -eq 1 && grep '^FAIL  fclk insertion' $(OWN_BAD)/aiu_chan/clock_leaf.log && \
	  grep '^FAIL  fclk skew .* within the partition' $(OWN_BAD)/aiu_chan/clock_leaf.log
	$(call bad_wire,300) $(CHAN_SIGNOFF)/parasitics/SS.spef > $(OWN_BAD)/aiu_chan/wire/SS.spef
	$(OWN_INPUTS_aiu_chan) PARASITICS=$(OWN_BAD)/aiu_chan/wire CORNER=slow REPORT_DIR=$(OWN_BAD)/aiu_chan \
	  $(call layout_check,scripts/lane_report.tcl,$(OWN_BAD)/aiu_chan/lane_report.log); \
	  test $$? -eq 1 && grep '^FAIL  aiu_chan forwarded clock edges' $(OWN_BAD)/aiu_chan/lane_report.log
	$(BAD_SLVT) $(CHAN_SIGNOFF)/layout/final.v > $(OWN_BAD)/aiu_chan/slvt.v
	python3 scripts/slvt_share.py --partition $(OWN_BAD)/aiu_chan/slvt.v > $(OWN_BAD)/aiu_chan/slvt_share.log; \
	  test $$? -eq 1 && grep '^FAIL  aiu_chan: ' $(OWN_BAD)/aiu_chan/slvt_share.log
	$(BAD_ROWS) $(CHAN_FINAL_DEF) > $(OWN_BAD)/aiu_chan/rows.def
	LEVEL=aiu_chan DEF=$(OWN_BAD)/aiu_chan/rows.def \
	  $(call layout_check,scripts/utilization.tcl,$(OWN_BAD)/aiu_chan/utilization.log); \
	  test $$? -eq 1 && grep '^FAIL  utilization' $(OWN_BAD)/aiu_chan/utilization.log

own-checks-aiu_port-bad:
	@mkdir -p $(OWN_BAD)/aiu_port/leaf
	$(BAD_LEAF) $(PORT_SIGNOFF)/parasitics/SS.spef > $(OWN_BAD)/aiu_port/leaf/SS.spef
	$(OWN_INPUTS_aiu_port) PARASITICS=$(OWN_BAD)/aiu_port/leaf CORNER=slow MODE=func \
	  $(call layout_check,scripts/clock_targets.tcl,$(OWN_BAD)/aiu_port/clock_leaf.log); \
	  test $$? -eq 1 && grep '^FAIL  fclk insertion' $(OWN_BAD)/aiu_port/clock_leaf.log && \
	  grep '^FAIL  fclk skew .* within the partition' $(OWN_BAD)/aiu_port/clock_leaf.log
	$(BAD_SLVT) $(PORT_SIGNOFF)/layout/final.v > $(OWN_BAD)/aiu_port/slvt.v
	python3 scripts/slvt_share.py --partition $(OWN_BAD)/aiu_port/slvt.v > $(OWN_BAD)/aiu_port/slvt_share.log; \
	  test $$? -eq 1 && grep '^FAIL  aiu_port: ' $(OWN_BAD)/aiu_port/slvt_share.log

own-checks-aiu-bad:
	@mkdir -p $(OWN_BAD)/aiu/wire $(OWN_BAD)/aiu/bare $(OWN_BAD)/aiu/leaf
	$(BAD_MUX) $(CHAN_SIGNOFF)/layout/final.v > $(OWN_BAD)/aiu/mux.v
	$(OWN_INPUTS_aiu) BLOCK_NETLIST=$(OWN_BAD)/aiu/mux.v CORNER=slow MODE=func \
	  $(call layout_check,scripts/clock_targets.tcl,$(OWN_BAD)/aiu/clock_targets.log); \
	  test $$? -eq 1 && grep '^FAIL  ch0_rx_lane3: .*u_clock_mux' $(OWN_BAD)/aiu/clock_targets.log
	$(BAD_LEAF) $(CHAN_SIGNOFF)/parasitics/SS.spef > $(OWN_BAD)/aiu/leaf/SS.spef
	$(OWN_INPUTS_aiu) BLOCK_PARASITICS=$(OWN_BAD)/aiu/leaf CORNER=slow MODE=func \
	  $(call layout_check,scripts/clock_targets.tcl,$(OWN_BAD)/aiu/clock_leaf.log); \
	  test $$? -eq 1 && grep '^FAIL  fclk skew .* block-wide' $(OWN_BAD)/aiu/clock_leaf.log && \
	  grep '^FAIL  fclk skew .* within u_chan0' $(OWN_BAD)/aiu/clock_leaf.log
	$(call bad_wire,3000) $(CHAN_SIGNOFF)/parasitics/SS.spef > $(OWN_BAD)/aiu/wire/SS.spef
	$(OWN_INPUTS_aiu) BLOCK_PARASITICS=$(OWN_BAD)/aiu/wire CORNER=slow REPORT_DIR=$(OWN_BAD)/aiu \
	  $(call layout_check,scripts/lane_report.tcl,$(OWN_BAD)/aiu/lane_report.log); \
	  test $$? -eq 1 && grep '^FAIL  u_chan0 forwarded clock edges' $(OWN_BAD)/aiu/lane_report.log
	$(BAD_SLVT) $(CHAN_SIGNOFF)/layout/final.v > $(OWN_BAD)/aiu/slvt_chan.v
	$(BAD_SLVT) $(PORT_SIGNOFF)/layout/final.v > $(OWN_BAD)/aiu/slvt_port.v
	$(BAD_SLVT) $(AIU_SIGNOFF)/layout/final.v > $(OWN_BAD)/aiu/slvt.v
	python3 scripts/slvt_share.py --partition $(OWN_BAD)/aiu/slvt_chan.v --partition $(OWN_BAD)/aiu/slvt_port.v \
	  --top $(OWN_BAD)/aiu/slvt.v > $(OWN_BAD)/aiu/slvt_share.log; \
	  test $$? -eq 1 && grep "^FAIL  aiu's own cells" $(OWN_BAD)/aiu/slvt_share.log && \
	  grep '^FAIL  the block' $(OWN_BAD)/aiu/slvt_share.log
	python3 scripts/slvt_share.py $(SLVT_NETLISTS_aiu_chan) --top $(AIU_SIGNOFF)/layout/final.v \
	  > $(OWN_BAD)/aiu/slvt_one_kind.log; \
	  test $$? -eq 1 && grep '^FAIL  unknown master aiu_port' $(OWN_BAD)/aiu/slvt_one_kind.log
	$(BAD_MOVE) $(AIU_FINAL_DEF) > $(OWN_BAD)/aiu/moved.def
	LEVEL=aiu DEF=$(OWN_BAD)/aiu/moved.def BLOCK_LEFS="$(PARTITION_LEFS)" \
	  $(call layout_check,scripts/utilization.tcl,$(OWN_BAD)/aiu/utilization.log); \
	  test $$? -eq 1 && grep '^FAIL  channel .* u_chan2 and u_chan3' $(OWN_BAD)/aiu/utilization.log
	$(BAD_BARE) $(CHAN_SIGNOFF)/parasitics/SS.spef > $(OWN_BAD)/aiu/bare/SS.spef
	$(OWN_INPUTS_aiu) BLOCK_PARASITICS=$(OWN_BAD)/aiu/bare CORNER=slow MODE=func REPORT_DIR=$(OWN_BAD)/aiu \
	  $(call layout_check,scripts/flat_timing.tcl,$(OWN_BAD)/aiu/flat_timing.log); \
	  test $$? -eq 1 && grep '^FAIL  .* loaded nets without parasitics' $(OWN_BAD)/aiu/flat_timing.log

# hand-off to chip integration
# make handoff gathers every view the chip needs into one folder, with a manifest of each file's size,
# checksum, commit and the target that wrote it, and fails when any view is missing or empty.
.PHONY: handoff lane-report-handoff lane-report-handoff-bad

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
LEVELS := aiu_chan aiu_port aiu
HANDOFF_THREADS := 4

# The hand-off's own sessions run on a pinned thread count, which the layouts that they read do not
# inherit.
$(BUILD)/aiu/aiu.lef $(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).spef)) \
  $(HANDOFF)/lane_report_slow.txt $(HANDOFF)/lane_report_fast.txt lane-report-handoff-bad: private override \
  THREADS := $(HANDOFF_THREADS)

# views of the levels' own targets, copied
# $(call handoff_copy,FILE,SOURCE)
define handoff_copy
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(LEVELS),\
  $(eval $(call handoff_copy,$(level).gds,$(BUILD)/$(level)/8_final.gds)) \
  $(eval $(call handoff_copy,$(level).v,$(BUILD)/$(level)/8_final.v)) \
  $(eval $(call handoff_copy,$(level).lef,$(BUILD)/$(level)/$(level).lef)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(level)_$(corner).lib,$(BUILD)/$(level)/$(level)_$(corner).lib))))

# Parasitics of each level's final layout, extracted in a session of its own for each corner
# $(call handoff_spef,LEVEL,CORNER)
define handoff_spef
$(HANDOFF)/$(1)_$(2).spef: $(BUILD)/$(1)/8_final.odb flow/corner_spef.tcl $(COMMON_FLOW)
	@mkdir -p $$(@D) $(BUILD)/$(1)/reports
	BUILD_DIR=$(BUILD)/$(1) CORNERS=$(2) SPEF=$$@ $$(call layout,flow/corner_spef.tcl,$(BUILD)/$(1)/reports/spef_$(2).log)
endef

$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(level),$(corner)))))

# Each level's constraints for both modes, as its sign-off configuration lists them
$(foreach level,$(LEVELS),$(HANDOFF)/$(level)_func.sdc $(HANDOFF)/$(level)_shift.sdc) &: \
  $(foreach level,$(LEVELS),signoff/$(level).toml constraints/$(level)/func.sdc constraints/$(level)/shift.sdc) \
  scripts/handoff.py
	for level in $(LEVELS); do python3 scripts/handoff.py sdc --config signoff/$$level.toml --level $$level --out $(HANDOFF) \
	  || exit 1; done

# the top's black box: its ports alone, from the RTL
$(HANDOFF)/aiu_ports.v: $(RTL) $(MACRO_MODELS) scripts/blackbox.py
	python3 scripts/blackbox.py --top aiu --lib-dir $(LIB_DIR) --output $@ --commit $$(git describe --always --dirty) \
	  $(RTL) $(MACRO_MODELS)

# the lane pins along the south edge
$(HANDOFF)/aiu_pin_order.csv: $(BUILD)/aiu/8_final.odb scripts/pin_order.py
	python3 scripts/pin_order.py --def $(BUILD)/aiu/8_final.def --output $@

# The lane report on the hand-off's netlists and parasitics. It records every miss and fails the hand-off
# only where it did not finish, when the report is missing.
HANDOFF_TIMING = LEVEL=aiu NETLIST=$(HANDOFF)/aiu.v PARASITICS=$(HANDOFF)/aiu_$(1).spef \
  BLOCK_NETLIST=$(HANDOFF)/aiu_chan.v BLOCK_PARASITICS=$(HANDOFF)/aiu_chan_$(1).spef \
  PORT_NETLIST=$(HANDOFF)/aiu_port.v PORT_PARASITICS=$(HANDOFF)/aiu_port_$(1).spef CORNER=$(1)
HANDOFF_LANE_INPUTS := $(foreach level,$(LEVELS),$(HANDOFF)/$(level).v $(HANDOFF)/$(level)_slow.spef \
  $(HANDOFF)/$(level)_fast.spef)

$(HANDOFF)/lane_report_slow.txt $(HANDOFF)/lane_report_fast.txt &: $(HANDOFF_LANE_INPUTS) scripts/lane_report.tcl \
  scripts/timing_session.tcl constraints/aiu/func.sdc
	@mkdir -p $(BUILD)/aiu/reports
	rm -f $(HANDOFF)/lane_report_slow.txt $(HANDOFF)/lane_report_fast.txt
	for corner in slow fast; do \
	  $(call HANDOFF_TIMING,$$corner) REPORT_DIR=$(HANDOFF) \
	    $(call layout_check,scripts/lane_report.tcl,$(BUILD)/aiu/reports/lane_report_handoff_$$corner.log); \
	done; true
	-$(call own_verdicts,$(BUILD)/aiu/reports/lane_report_handoff_slow.log $(BUILD)/aiu/reports/lane_report_handoff_fast.log)

lane-report-handoff: $(HANDOFF)/lane_report_slow.txt

# The report must fail on a copy of the top's parasitics in which channel 2's return lane 5 clock wire
# has a thousand times its resistance: that lane's hold margin is then negative.
BAD_RX_WIRE := awk '/^\*[0-9]+ / && NF == 2 {name[$$1] = $$2} /^\*D_NET /{net = ($$2 in name) ? name[$$2] : $$2} \
  /^\*(CONN|CAP|RES)/{section = $$1} net == "ch2_rx_clk5" && section == "*RES" && NF == 4 {$$4 = $$4 * 1000} {print}'

lane-report-handoff-bad: $(HANDOFF_LANE_INPUTS)
	@mkdir -p $(OWN_BAD)/handoff
	$(BAD_RX_WIRE) $(HANDOFF)/aiu_slow.spef > $(OWN_BAD)/handoff/aiu_slow.spef
	$(call HANDOFF_TIMING,slow) PARASITICS=$(OWN_BAD)/handoff/aiu_slow.spef REPORT_DIR=$(OWN_BAD)/handoff \
	  $(call layout_check,scripts/lane_report.tcl,$(OWN_BAD)/handoff/lane_report.log); \
	  test $$? -eq 1 && grep '^FAIL  u_chan2 return lane 5: .*misses .*hold' $(OWN_BAD)/handoff/lane_report.log
	test $$(grep -c '^FAIL  .* misses .*hold' $(OWN_BAD)/handoff/lane_report.log) -eq 1

# everything, with the manifest; the top's black box, abstract and timing views must agree pin for pin
HANDOFF_ENTRIES := \
  $(foreach level,aiu_chan aiu_port,$(level).gds=$(level)-final $(level).lef=$(level)-abstract \
    $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib=$(level)-abstract)) \
  aiu.gds=aiu-gds aiu.lef=aiu-abstract $(foreach corner,$(HANDOFF_CORNERS),aiu_$(corner).lib=aiu-abstract) \
  $(foreach level,$(LEVELS),$(level).v=$(level)-final \
    $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).spef=handoff:flow/corner_spef.tcl) \
    $(foreach mode,func shift,$(level)_$(mode).sdc=handoff:signoff/$(level).toml)) \
  aiu_ports.v=handoff:scripts/blackbox.py aiu_pin_order.csv=handoff:scripts/pin_order.py \
  lane_report_slow.txt=lane-report-handoff lane_report_fast.txt=lane-report-handoff

handoff: $(addprefix $(HANDOFF)/,$(foreach entry,$(HANDOFF_ENTRIES),$(firstword $(subst =, ,$(entry)))))
	python3 scripts/handoff.py pins --verilog $(HANDOFF)/aiu_ports.v --lef $(HANDOFF)/aiu.lef \
	  --lib $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/aiu_$(corner).lib)
	python3 scripts/handoff.py manifest --folder $(HANDOFF) --output $(HANDOFF)/manifest.txt $(HANDOFF_ENTRIES)
	@cat $(HANDOFF)/manifest.txt

FORCE:
