THREADS ?= 8
BUILD ?= build
export FLOW_HOME PDK_ROOT THREADS
export TMPDIR = /tmp
export STAMP_BUILD = $(BUILD)

COMMON_RTL = rtl/common/formatter_pkg.sv $(filter-out rtl/common/formatter_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_track_group ?= $(COMMON_RTL) $(sort $(wildcard rtl/group/*.sv))
RTL_track_formatter ?= $(RTL_track_group) $(sort $(wildcard rtl/top/*.sv))
SDC_track_group ?= constraints/track_group/func.sdc
SDC_track_formatter ?= constraints/track_formatter/func.sdc

YOSYS = yosys -q -c
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
# a stage repeats exactly only at the thread count it was run with, so each level's stages are pinned to the count of
# its signed-off build
FLOW_THREADS_track_group = 6
FLOW_THREADS_track_formatter = 8
level_openroad = THREADS=$(FLOW_THREADS_$(1)) openroad -no_init -no_splash -threads $(FLOW_THREADS_$(1)) -exit
LEVELS = track_group track_formatter
TOP_VIEWS = $(addprefix $(BUILD)/track_formatter/abstract/track_formatter.,lef slow.lib fast.lib typ.lib)
GROUP_VIEWS = $(addprefix $(BUILD)/track_group/abstract/track_group.,lef slow.lib fast.lib typ.lib slow.latency fast.latency typ.latency)

.PHONY: all synth floorplan place cts grt route eco final gds views pictures chains abstract ci ci-place ci-early width-study clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)
floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/floorplan.odb)
place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.odb)
cts: $(foreach level,$(LEVELS),$(BUILD)/$(level)/cts.odb)
grt: $(foreach level,$(LEVELS),$(BUILD)/$(level)/grt.odb)
route: $(foreach level,$(LEVELS),$(BUILD)/$(level)/route.odb)
eco: $(foreach level,$(LEVELS),$(BUILD)/$(level)/eco.odb)
final: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb)
gds: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds)
views: $(foreach level,$(LEVELS),$(level)-views) ir-maps

# IR maps of both rails of each level, for the sustained workload (the sign-off command's own analysis, run alone) and
# for shift with every clock gate open (the project's shift check)
.PHONY: ir-maps
ir-maps: $(foreach level,$(LEVELS),$(level)-views)
	mkdir -p $(BUILD)/ir_workload
	status=0; \
	for level in $(LEVELS); do \
	  signoff run -j $(THREADS) -D build=$(BUILD) signoff/$$level.toml --only ir --out $(BUILD)/ir_workload/$$level \
	    > $(BUILD)/ir_workload/$$level.log 2>&1 || { tail -5 $(BUILD)/ir_workload/$$level.log; status=1; }; \
	  for net in VDD VSS; do \
	    $(PYTHON_EXE) scripts/checks/ir_map.py $(BUILD)/ir_workload/$$level/ir/$$net.voltage.csv \
	      $$([ $$net = VDD ] && echo 1.2 || echo 0) $(BUILD)/$$level/views/$$level.ir_workload_$$net.png || status=1; \
	  done; \
	done; \
	$(MAKE) check-ir-shift || status=1; \
	for level in $(LEVELS); do for net in VDD VSS; do \
	  cp $(CHECKS_DIR)/ir/$${level}_$$net.png $(BUILD)/$$level/views/$$level.ir_shift_$$net.png || status=1; \
	done; done; \
	exit $$status

# layout pictures of both levels, the picture in the README among them
.PHONY: pictures
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds)
	for level in $(LEVELS); do \
	  klayout -zz -r scripts/layout_image.py -rd gds_file=$(BUILD)/$$level/final.gds -rd def_file=$(BUILD)/$$level/final.def \
	    -rd png_file=$(BUILD)/$$level/layout.png -rd width=900 || exit 1; \
	done

chains: $(foreach level,$(LEVELS),views/$(level).chains)
abstract: $(GROUP_VIEWS)

$(foreach level,$(LEVELS),$(eval $(level)-synth: $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: $(BUILD)/$(level)/floorplan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place: $(BUILD)/$(level)/place.odb))
$(foreach level,$(LEVELS),$(eval $(level)-cts: $(BUILD)/$(level)/cts.odb))
$(foreach level,$(LEVELS),$(eval $(level)-grt: $(BUILD)/$(level)/grt.odb))
$(foreach level,$(LEVELS),$(eval $(level)-route: $(BUILD)/$(level)/route.odb))
$(foreach level,$(LEVELS),$(eval $(level)-eco: $(BUILD)/$(level)/eco.odb))
$(foreach level,$(LEVELS),$(eval $(level)-fix: $(BUILD)/$(level)/fix.odb))
$(foreach level,$(LEVELS),$(eval $(level)-post: $(BUILD)/$(level)/post.odb))
$(foreach level,$(LEVELS),$(eval $(level)-final: $(BUILD)/$(level)/final.odb $(BUILD)/$(level)/final.gds))
.PHONY: $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-place $(level)-cts $(level)-grt \
  $(level)-route $(level)-eco $(level)-fix $(level)-post $(level)-final $(level)-views)

# stage inputs, hashed by content so that a fresh checkout does not rerun the flow
define level_rules
$(BUILD)/$(1)/synth.stamp: FORCE
	@STAMP_EXTRA="$$(RTL_$(1))" scripts/stamp $$@ $$(RTL_$(1)) flow/lib/synth.tcl flow/lib/common.tcl flow/$(1)/setup.tcl

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) RTL_FILES="$$(RTL_$(1))" SDC_FILE=$$(SDC_$(1)) \
	  $(YOSYS) flow/lib/synth.tcl -l $(BUILD)/$(1)/synth.log
	@cat $(BUILD)/$(1)/synth_cells.rpt

$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/synth.v $(2) FORCE
	@scripts/stamp $$@ $(BUILD)/$(1)/synth.v $(2) $$(SDC_$(1)) flow/lib/floorplan.tcl flow/lib/boundary_diodes.tcl flow/lib/common.tcl flow/lib/openroad.tcl \
	  flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$$(SDC_$(1)) \
	  $(call level_openroad,$(1)) flow/lib/floorplan.tcl -log $(BUILD)/$(1)/floorplan.log

$(BUILD)/$(1)/place.stamp: $(BUILD)/$(1)/floorplan.odb $(2) FORCE
	@scripts/stamp $$@ $(BUILD)/$(1)/floorplan.odb $(2) $$(SDC_$(1)) flow/lib/place.tcl flow/lib/scan.tcl flow/lib/reset_tree.tcl flow/lib/common.tcl flow/$(1)/clock.tcl \
	  flow/lib/clock_distribution.tcl flow/lib/openroad.tcl flow/$(1)/setup.tcl

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.stamp
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$$(SDC_$(1)) \
	  $(call level_openroad,$(1)) flow/lib/place.tcl -log $(BUILD)/$(1)/place.log

$(BUILD)/$(1)/cts.stamp: $(BUILD)/$(1)/place.odb $(2) FORCE
	@scripts/stamp $$@ $(BUILD)/$(1)/place.odb $(2) $$(SDC_$(1)) flow/lib/cts.tcl $(STAGE_COMMON) flow/$(1)/setup.tcl \
	  flow/$(1)/clock.tcl flow/lib/clock_distribution.tcl

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.stamp
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$$(SDC_$(1)) \
	  $(call level_openroad,$(1)) flow/lib/cts.tcl -log $(BUILD)/$(1)/cts.log

$(BUILD)/$(1)/grt.stamp: $(BUILD)/$(1)/cts.odb FORCE
	@scripts/stamp $$@ $(BUILD)/$(1)/cts.odb flow/lib/global_route.tcl flow/lib/boundary_diodes.tcl $(STAGE_COMMON) flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/lib/clock_distribution.tcl

$(BUILD)/$(1)/grt.odb: $(BUILD)/$(1)/grt.stamp
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$$(SDC_$(1)) \
	  $(call level_openroad,$(1)) flow/lib/global_route.tcl -log $(BUILD)/$(1)/grt.log

$(BUILD)/$(1)/route.stamp: $(BUILD)/$(1)/grt.odb FORCE
	@scripts/stamp $$@ $(BUILD)/$(1)/grt.odb flow/lib/detail_route.tcl $(STAGE_COMMON) flow/$(1)/setup.tcl

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.stamp
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$$(SDC_$(1)) \
	  $(call level_openroad,$(1)) flow/lib/detail_route.tcl -log $(BUILD)/$(1)/route.log

$(BUILD)/$(1)/eco.stamp: $(BUILD)/$(1)/route.odb FORCE
	@scripts/stamp $$@ $(BUILD)/$(1)/route.odb flow/lib/eco.tcl flow/lib/boundary_diodes.tcl $(STAGE_COMMON) flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/lib/clock_distribution.tcl

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.stamp
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$$(SDC_$(1)) \
	  $(call level_openroad,$(1)) flow/lib/eco.tcl -log $(BUILD)/$(1)/eco.log

# shift-mode hold and the antenna violations that the ECO's own repair leaves, fixed by a scripted ECO on the
# routed database
$(BUILD)/$(1)/fix.stamp: $(BUILD)/$(1)/eco.odb FORCE
	@scripts/stamp $$@ $(BUILD)/$(1)/eco.odb flow/lib/extract.tcl flow/lib/fix.tcl flow/lib/boundary_diodes.tcl $(STAGE_COMMON) flow/$(1)/setup.tcl \
	  flow/$(1)/clock.tcl flow/lib/clock_distribution.tcl constraints/$(1)/shift.sdc

$(BUILD)/$(1)/fix.odb: $(BUILD)/$(1)/fix.stamp
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$$(SDC_$(1)) SOURCE_STAGE=eco \
	  $(call level_openroad,$(1)) flow/lib/extract.tcl -log $(BUILD)/$(1)/fix_extract.log
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$$(SDC_$(1)) \
	  $(call level_openroad,$(1)) flow/lib/fix.tcl -log $(BUILD)/$(1)/fix.log

# a second pass on the routed and extracted result of the fix stage, for the nets that its own reroute changed and
# the clock loads that the tree left far from their drivers
$(BUILD)/$(1)/post.stamp: $(BUILD)/$(1)/fix.odb FORCE
	@scripts/stamp $$@ $(BUILD)/$(1)/fix.odb flow/lib/extract.tcl flow/lib/post.tcl flow/lib/boundary_diodes.tcl $(STAGE_COMMON) flow/$(1)/setup.tcl \
	  flow/$(1)/clock.tcl flow/lib/clock_distribution.tcl

$(BUILD)/$(1)/post.odb: $(BUILD)/$(1)/post.stamp
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$$(SDC_$(1)) SOURCE_STAGE=fix \
	  $(call level_openroad,$(1)) flow/lib/extract.tcl -log $(BUILD)/$(1)/post_extract.log
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$$(SDC_$(1)) \
	  $(call level_openroad,$(1)) flow/lib/post.tcl -log $(BUILD)/$(1)/post.log

$(BUILD)/$(1)/final.stamp: $(BUILD)/$(1)/$(6).odb FORCE
	@scripts/stamp $$@ $(BUILD)/$(1)/$(6).odb flow/lib/final.tcl $(STAGE_COMMON) flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/lib/clock_distribution.tcl

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.stamp
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$$(SDC_$(1)) SOURCE_STAGE=$(6) \
	  $(call level_openroad,$(1)) flow/lib/final.tcl -log $(BUILD)/$(1)/final.log

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb scripts/stream_gds.py $(3)
	klayout -b -r scripts/stream_gds.py -rd design=$(1) -rd def_file=$(BUILD)/$(1)/final.def -rd out_file=$$@ \
	  -rd lef_files="$(KIT_LEFS) $(4)" -rd gds_files="$(KIT_GDS) $(3)" > $(BUILD)/$(1)/gds.log 2>&1 || \
	  { tail $(BUILD)/$(1)/gds.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/gds.log

# chain description traced in the routed database, kept with the sources
views/$(1).chains: $(BUILD)/$(1)/final.odb flow/lib/chains.tcl flow/lib/scan.tcl
	@mkdir -p views
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$$(SDC_$(1)) CHAINS=$$@ \
	  $(call level_openroad,$(1)) flow/lib/chains.tcl -log $(BUILD)/$(1)/chains.log

# hand-off views
$(1)-views: $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.odb views/$(1).chains $(5)
	mkdir -p $(BUILD)/$(1)/views
	cp $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/views/$(1).gds
	cp $(BUILD)/$(1)/final.v $(BUILD)/$(1)/views/$(1).v
	cp views/$(1).chains $(BUILD)/$(1)/views/$(1).chains
	for mode in func shift capture; do cp constraints/$(1)/$$$$mode.sdc $(BUILD)/$(1)/views/$(1).$$$$mode.sdc; done
	for corner in slow typ fast; do cp $(BUILD)/$(1)/final.$$$$corner.spef $(BUILD)/$(1)/views/$(1).$$$$corner.spef; done
	$(if $(5),cp $(5) $(BUILD)/$(1)/views/)
endef

STAGE_COMMON = flow/lib/common.tcl flow/lib/openroad.tcl flow/lib/report.tcl
KIT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
KIT_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

# both levels pass the fix stage and a post-route pass between the ECO and the final database
$(eval $(call level_rules,track_group,,,,$(GROUP_VIEWS),post))
$(eval $(call level_rules,track_formatter,$(GROUP_VIEWS),$(BUILD)/track_group/final.gds,$(BUILD)/track_group/abstract/track_group.lef,$(TOP_VIEWS),post))

# group views for the top, one session a corner, from the routed group
# (GROUP_VIEW_STAGE=place gives early views from a trial tree, for starting the top before the group is routed)
GROUP_VIEW_STAGE ?= final
VIEW_INPUTS = $(BUILD)/track_group/$(GROUP_VIEW_STAGE).odb $(SDC_track_group) flow/lib/abstract.tcl flow/lib/openroad.tcl \
  flow/lib/common.tcl flow/track_group/setup.tcl flow/track_group/clock.tcl flow/lib/clock_distribution.tcl

$(BUILD)/track_group/abstract.stamp: $(BUILD)/track_group/$(GROUP_VIEW_STAGE).odb FORCE
	@STAMP_EXTRA=$(GROUP_VIEW_STAGE) scripts/stamp $@ $(VIEW_INPUTS)

$(BUILD)/track_group/abstract/track_group.lef: $(BUILD)/track_group/abstract.stamp
	DESIGN=track_group BUILD_DIR=$(BUILD)/track_group SDC_FILE=$(SDC_track_group) VIEW=lef VIEW_STAGE=$(GROUP_VIEW_STAGE) \
	  $(OPENROAD) flow/lib/abstract.tcl -log $(BUILD)/track_group/abstract_lef.log

$(BUILD)/track_group/abstract/track_group.%.lib $(BUILD)/track_group/abstract/track_group.%.latency: $(BUILD)/track_group/abstract.stamp
	DESIGN=track_group BUILD_DIR=$(BUILD)/track_group SDC_FILE=$(SDC_track_group) VIEW=$* VIEW_STAGE=$(GROUP_VIEW_STAGE) \
	  $(OPENROAD) flow/lib/abstract.tcl -log $(BUILD)/track_group/abstract_$*.log

# the top's own views for the chip, one session a corner, from its final database

$(BUILD)/track_formatter/abstract.stamp: $(BUILD)/track_formatter/final.odb $(GROUP_VIEWS) FORCE
	@scripts/stamp $@ $(BUILD)/track_formatter/final.odb $(GROUP_VIEWS) $(SDC_track_formatter) flow/lib/abstract.tcl \
	  flow/lib/openroad.tcl flow/lib/common.tcl flow/track_formatter/setup.tcl flow/track_formatter/clock.tcl flow/lib/clock_distribution.tcl

$(BUILD)/track_formatter/abstract/track_formatter.lef: $(BUILD)/track_formatter/abstract.stamp
	DESIGN=track_formatter BUILD_DIR=$(BUILD)/track_formatter SDC_FILE=$(SDC_track_formatter) VIEW=lef VIEW_STAGE=final \
	  $(OPENROAD) flow/lib/abstract.tcl -log $(BUILD)/track_formatter/abstract_lef.log

$(BUILD)/track_formatter/abstract/track_formatter.%.lib: $(BUILD)/track_formatter/abstract.stamp
	DESIGN=track_formatter BUILD_DIR=$(BUILD)/track_formatter SDC_FILE=$(SDC_track_formatter) VIEW=$* VIEW_STAGE=final \
	  $(OPENROAD) flow/lib/abstract.tcl -log $(BUILD)/track_formatter/abstract_$*.log

# RLL_WIDTH study on copies of the package
WIDTHS = 1 2 3 4
width-study: $(foreach width,$(WIDTHS),$(BUILD)/track_group/width_$(width)/synth.v)
	@for width in $(WIDTHS); do printf 'RLL_WIDTH %s: ' $$width; \
	  tr '\n' ' ' < $(BUILD)/track_group/width_$$width/synth_cells.rpt; echo; done

$(BUILD)/track_group/width_%/synth.v: $(RTL_track_group) flow/lib/synth.tcl flow/track_group/setup.tcl
	mkdir -p $(@D)
	sed 's/localparam int RLL_WIDTH = [0-9]*;/localparam int RLL_WIDTH = $*;/' rtl/common/formatter_pkg.sv > $(@D)/formatter_pkg.sv
	grep -q 'RLL_WIDTH = $*;' $(@D)/formatter_pkg.sv
	DESIGN=track_group BUILD_DIR=$(@D) RTL_FILES="$(@D)/formatter_pkg.sv $(filter-out rtl/common/formatter_pkg.sv,$(RTL_track_group))" \
	  SDC_FILE=$(SDC_track_group) $(YOSYS) flow/lib/synth.tcl -l $(@D)/synth.log

# the group through global placement for continuous integration, every check an error
ci-place: $(BUILD)/track_group/floorplan.odb
	DESIGN=track_group BUILD_DIR=$(BUILD)/track_group SDC_FILE=$(SDC_track_group) PLACE_STOP=global \
	  $(OPENROAD) flow/lib/place.tcl -log $(BUILD)/track_group/ci_place.log

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

FORCE:

include scripts/checks/checks.mk
include ci.mk

# the top's reset distribution from each bypass multiplexer, at both corners
.PHONY: reset-report
reset-report: $(BUILD)/track_formatter/final.odb
	@for corner in slow fast; do \
	  DESIGN=track_formatter BUILD_DIR=$(BUILD)/track_formatter SDC_FILE=$(SDC_track_formatter) CORNER=$$corner \
	    $(OPENROAD) scripts/reset_report.tcl > $(BUILD)/track_formatter/reset_$$corner.log 2>&1; \
	  grep -q '^reset_report: done' $(BUILD)/track_formatter/reset_$$corner.log || \
	    { echo "reset_report: FAIL corner $$corner"; tail -5 $(BUILD)/track_formatter/reset_$$corner.log; exit 1; }; \
	  sed -n '/^driver /,/^reset_report: done/p' $(BUILD)/track_formatter/reset_$$corner.log; \
	done

# every level rebuilt, signed off and held to the project's own checks; hours on a clean checkout
.PHONY: signoff
signoff:
	$(MAKE) track_group-views track_formatter-views
	status=0; \
	signoff run -j $(THREADS) -D build=$(BUILD) signoff/track_group.toml --out $(BUILD)/signoff/track_group || status=1; \
	signoff run -j $(THREADS) -D build=$(BUILD) signoff/track_formatter.toml --out $(BUILD)/signoff/track_formatter || status=1; \
	for level in $(LEVELS); do \
	  DESIGN=$$level LAYOUT=$(BUILD)/$$level/final.odb $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	  for net in VDD VSS; do \
	    $(PYTHON_EXE) scripts/checks/ir_map.py $(BUILD)/signoff/$$level/ir/$$net.voltage.csv $$([ $$net = VDD ] && echo 1.2 || echo 0) \
	      $(BUILD)/signoff/ir_workload_$${level}_$$net.png || status=1; \
	  done; \
	done; \
	$(MAKE) -k check-own || status=1; \
	$(MAKE) tree-latency || status=1; \
	$(MAKE) reset-report || status=1; \
	$(MAKE) clock-power || status=1; \
	$(MAKE) power-report || status=1; \
	$(MAKE) clock-picture || status=1; \
	exit $$status
