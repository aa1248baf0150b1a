# own checks of the targets that signoff does not measure, on the final views of both levels
BUILD ?= build
THREADS ?= 4
PYTHON_EXE ?= python3
CHECK_THREADS = $(shell n=$(THREADS); [ $$n -gt 4 ] && n=4; echo $$n)
CHECKS_DIR = $(BUILD)/checks
CHECK_STA = timeout 3600 sta -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_OPENROAD = timeout 3600 openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit

GROUP_VIEWS_DIR ?= $(BUILD)/track_group/views
TOP_VIEWS_DIR ?= $(BUILD)/track_formatter/views
CHECK_GROUP_NETLIST ?= $(GROUP_VIEWS_DIR)/track_group.v
CHECK_TOP_NETLIST ?= $(TOP_VIEWS_DIR)/track_formatter.v
CHECK_GROUP_CHAINS ?= $(GROUP_VIEWS_DIR)/track_group.chains
CHECK_TOP_CHAINS ?= $(TOP_VIEWS_DIR)/track_formatter.chains
CHECK_GROUP_SPEF ?= $(GROUP_VIEWS_DIR)/track_group.$(1).spef
CHECK_TOP_SPEF ?= $(TOP_VIEWS_DIR)/track_formatter.$(1).spef
CHECK_GROUP_ODB ?= $(BUILD)/track_group/final.odb
CHECK_TOP_ODB ?= $(BUILD)/track_formatter/final.odb
CHECK_TOP_GDS ?= $(BUILD)/track_formatter/final.gds
CHECK_GROUP_GDS ?= $(BUILD)/track_group/final.gds
CHECK_GROUP_LIB ?= $(BUILD)/track_group/abstract/track_group.typ.lib
CHECK_GROUP_SIGNOFF ?= $(BUILD)/signoff/track_group
CHECK_TOP_SIGNOFF ?= $(BUILD)/signoff/track_formatter
CHECK_TOP_CONFIG ?= signoff/track_formatter.toml
CHECK_RTL ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/track_formatter.json"))["files"]))')
CHECK_SYNTH ?= $(BUILD)/track_group/synth.v $(BUILD)/track_formatter/synth.v

# shift power: random scan data toggles each scan flop on half of the shift cycles
SCAN_TOGGLE ?= 0.5
IR_SCALE ?= 1.25
IR_SHARE_track_group ?= 0.45
IR_SHARE_track_formatter ?= 1.1
IR_TOTAL ?= 2.0
HOLD_AREA_PCT ?= 8

.PHONY: exceptions check-own check-scan check-xprop check-crossing-resets check-flat-timing check-clock-slew check-phases \
  check-scan-en check-hold-area check-ir-shift check-tm2 check-group-power check-ir-workload check-antenna check-own-faults tree-latency \
  clock-power power-report clock-picture

check-own: check-scan check-xprop check-crossing-resets check-flat-timing check-clock-slew check-phases check-scan-en \
  check-hold-area check-ir-shift check-tm2 check-group-power check-ir-workload check-antenna

check-scan:
	THREADS=$(CHECK_THREADS) scripts/checks/scan_shift.sh $(CHECKS_DIR)/scan $(CHECK_GROUP_NETLIST) $(CHECK_TOP_NETLIST) \
	  $(CHECK_GROUP_CHAINS) $(CHECK_TOP_CHAINS)

check-xprop:
	scripts/checks/xprop.sh $(CHECKS_DIR)/xprop_rtl $(CHECK_RTL)
	scripts/checks/xprop.sh $(CHECKS_DIR)/xprop_netlist $(CHECK_SYNTH)

# both crossings alone, under resets of either domain placed against every cycle of their transfers
CROSSING_RTL = $(addprefix rtl/common/,status_crossing.sv config_crossing.sv reset_sync.sv sync_2ff.sv sync_3ff.sv)

check-crossing-resets:
	scripts/checks/crossing_reset.sh $(CHECKS_DIR)/crossing_reset $(CROSSING_RTL)

# one session for each mode and corner, so that no corner's latency leaks into another's
check-flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat
	@failed=0; for mode in func shift capture; do for corner in slow fast; do \
	  CORNER=$$corner MODE=$$mode SDC=constraints/track_formatter/$$mode.sdc \
	  GROUP_NETLIST=$(CHECK_GROUP_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  GROUP_SPEF=$(call CHECK_GROUP_SPEF,$$corner) TOP_SPEF=$(call CHECK_TOP_SPEF,$$corner) \
	  $(CHECK_STA) scripts/checks/flat_timing.tcl > $(CHECKS_DIR)/flat/timing_$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep '^flat_timing:' $(CHECKS_DIR)/flat/timing_$${mode}_$$corner.log || \
	    { echo "flat_timing: FAIL no result for mode $$mode at $$corner"; tail -5 $(CHECKS_DIR)/flat/timing_$${mode}_$$corner.log; failed=1; }; \
	done; done; exit $$failed

# the specification's limit on clock-path slew, a tenth of the core period
CLOCK_SLEW_LIMIT ?= 0.75

check-clock-slew:
	@mkdir -p $(CHECKS_DIR)/flat
	@failed=0; for mode in func shift capture; do for corner in slow fast; do \
	  log=$(CHECKS_DIR)/flat/clock_slew_$${mode}_$$corner.log; \
	  CORNER=$$corner MODE=$$mode SDC=constraints/track_formatter/$$mode.sdc LIMIT=$(CLOCK_SLEW_LIMIT) \
	  GROUP_NETLIST=$(CHECK_GROUP_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  GROUP_SPEF=$(call CHECK_GROUP_SPEF,$$corner) TOP_SPEF=$(call CHECK_TOP_SPEF,$$corner) \
	  $(CHECK_STA) scripts/checks/clock_slew.tcl > $$log 2>&1 || failed=1; \
	  grep '^clock_slew:' $$log; grep -Eq '^clock_slew: (PASS|FAIL) ' $$log || \
	    { echo "clock_slew: FAIL no result for mode $$mode at $$corner"; tail -5 $$log; failed=1; }; \
	done; done; exit $$failed

check-phases:
	@mkdir -p $(CHECKS_DIR)/flat
	@failed=0; for corner in slow fast; do \
	  CORNER=$$corner MODE=shift SDC=constraints/track_formatter/shift.sdc \
	  GROUP_NETLIST=$(CHECK_GROUP_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  GROUP_SPEF=$(call CHECK_GROUP_SPEF,$$corner) TOP_SPEF=$(call CHECK_TOP_SPEF,$$corner) \
	  $(CHECK_STA) scripts/checks/phases.tcl > $(CHECKS_DIR)/flat/phases_$$corner.log 2>&1 || failed=1; \
	  grep '^phases:' $(CHECKS_DIR)/flat/phases_$$corner.log || \
	    { echo "phases: FAIL no result at $$corner"; tail -5 $(CHECKS_DIR)/flat/phases_$$corner.log; failed=1; }; \
	done; exit $$failed

# the test protocol's scan_en window in ns: from T0 + start to T1 - end, T1 - T0 the stop of the clocks, and the
# strobe of the first scan_out bit from T1 - strobe
SCAN_EN_WINDOW_START ?= 15
SCAN_EN_WINDOW_END ?= 25
SCAN_EN_STOP ?= 60
SCAN_EN_STROBE ?= 5
SCAN_EN_TIMES = SCAN_EN_WINDOW_START=$(SCAN_EN_WINDOW_START) SCAN_EN_WINDOW_END=$(SCAN_EN_WINDOW_END) \
  SCAN_EN_STOP=$(SCAN_EN_STOP) SCAN_EN_STROBE=$(SCAN_EN_STROBE)

check-scan-en:
	@mkdir -p $(CHECKS_DIR)/flat
	@failed=0; for corner in slow fast; do \
	  log=$(CHECKS_DIR)/flat/scan_en_$$corner.log; \
	  CORNER=$$corner MODE=shift SDC=constraints/track_formatter/shift.sdc $(SCAN_EN_TIMES) \
	  GROUP_NETLIST=$(CHECK_GROUP_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  GROUP_SPEF=$(call CHECK_GROUP_SPEF,$$corner) TOP_SPEF=$(call CHECK_TOP_SPEF,$$corner) \
	  $(CHECK_STA) scripts/checks/scan_en_settle.tcl > $$log 2>&1 || failed=1; \
	  grep '^scan_en:' $$log; grep -Eq '^scan_en: (PASS|FAIL) corner [a-z]+, ' $$log || \
	    { echo "scan_en: FAIL no result at $$corner"; tail -5 $$log; failed=1; }; \
	done; exit $$failed

check-hold-area:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; for layout in $(CHECK_GROUP_ODB) $(CHECK_TOP_ODB); do \
	  LAYOUT=$$layout LIMIT_PCT=$(HOLD_AREA_PCT) $(CHECK_OPENROAD) scripts/checks/hold_area.tcl \
	    > $(CHECKS_DIR)/hold_area_$$(basename $$(dirname $$layout)).log 2>&1 || failed=1; \
	  grep '^hold_area:' $(CHECKS_DIR)/hold_area_$$(basename $$(dirname $$layout)).log || \
	    { echo "hold_area: FAIL no result for $$layout"; failed=1; }; \
	done; exit $$failed

# the group first, since the top counts each group with the group's own shift power
check-ir-shift:
	@rm -rf $(CHECKS_DIR)/ir && mkdir -p $(CHECKS_DIR)/ir
	@failed=0; \
	LEVEL=track_group LAYOUT=$(CHECK_GROUP_ODB) SPEF=$(call CHECK_GROUP_SPEF,typ) SDC=constraints/track_group/shift.sdc \
	  LIMIT_PCT=$(IR_SHARE_track_group) SCAN_TOGGLE=$(SCAN_TOGGLE) POWER_SCALE=$(IR_SCALE) \
	  GROUP_POWER=$(CHECKS_DIR)/ir/group_power.txt OUT_DIR=$(CHECKS_DIR)/ir/track_group \
	  $(CHECK_OPENROAD) scripts/checks/ir_shift.tcl > $(CHECKS_DIR)/ir/track_group.log 2>&1 || failed=1; \
	LEVEL=track_formatter LAYOUT=$(CHECK_TOP_ODB) SPEF=$(call CHECK_TOP_SPEF,typ) SDC=constraints/track_formatter/shift.sdc \
	  GROUP_LIB=$(CHECK_GROUP_LIB) LIMIT_PCT=$(IR_SHARE_track_formatter) SCAN_TOGGLE=$(SCAN_TOGGLE) POWER_SCALE=$(IR_SCALE) \
	  GROUP_POWER=$(CHECKS_DIR)/ir/group_power.txt OUT_DIR=$(CHECKS_DIR)/ir/track_formatter \
	  $(CHECK_OPENROAD) scripts/checks/ir_shift.tcl > $(CHECKS_DIR)/ir/track_formatter.log 2>&1 || failed=1; \
	for level in track_group track_formatter; do \
	  grep '^ir_shift:' $(CHECKS_DIR)/ir/$$level.log || { echo "ir_shift: FAIL no result for $$level"; tail -5 $(CHECKS_DIR)/ir/$$level.log; failed=1; }; \
	  for net in VDD VSS; do [ -s $(CHECKS_DIR)/ir/$$level/$$net.csv ] && \
	    $(PYTHON_EXE) scripts/checks/ir_map.py $(CHECKS_DIR)/ir/$$level/$$net.csv $$([ $$net = VDD ] && echo 1.2 || echo 0) \
	      $(CHECKS_DIR)/ir/$${level}_$$net.png; done; \
	done; \
	for net in VDD VSS; do \
	  awk -v net=$$net -v limit=$(IR_TOTAL) -v scale=$(IR_SCALE) '$$1 == net { sum += $$2; n++ } \
	    END { ok = n == 2 && sum < limit; printf "ir_shift: %s %s both levels %.3f%% at %s times the power (limit %s%%)\n", \
	    ok ? "PASS" : "FAIL", net, sum, scale, limit; exit !ok }' \
	    $(CHECKS_DIR)/ir/track_group/result.txt $(CHECKS_DIR)/ir/track_formatter/result.txt || failed=1; \
	done; exit $$failed

# the top's power and IR analysis draws the configured figure for each group, which must cover the group's own run
check-group-power:
	@$(PYTHON_EXE) scripts/checks/group_power.py $(CHECK_TOP_CONFIG) track_group $(CHECK_GROUP_SIGNOFF)/report.json

# workload drop of both levels from their own sign-off runs
check-ir-workload:
	@failed=0; for net in VDD VSS; do \
	  $(PYTHON_EXE) scripts/checks/ir_workload.py $$net $(IR_SCALE) $(IR_TOTAL) \
	    $(CHECK_GROUP_SIGNOFF)/ir/$$net.voltage.csv $(CHECK_TOP_SIGNOFF)/ir/$$net.voltage.csv || failed=1; \
	done; exit $$failed

# measured on both the database and the stream, since either can carry a TopMetal2 shape that the other lacks
# the kit's antenna rules on each level's GDS, with the metal and gates inside its blocks and memories, a diode or a
# drain counting only from the metal that joins it; about half an hour for the top
check-antenna:
	@status=0; \
	THREADS=$(THREADS) scripts/checks/antenna.sh $(CHECKS_DIR)/antenna/track_group track_group $(CHECK_GROUP_GDS) || status=1; \
	THREADS=$(THREADS) scripts/checks/antenna.sh $(CHECKS_DIR)/antenna/track_formatter track_formatter $(CHECK_TOP_GDS) \
	  || status=1; \
	exit $$status

check-tm2:
	@mkdir -p $(CHECKS_DIR)/tm2
	LAYOUT=$(CHECK_TOP_ODB) SHAPES=$(CHECKS_DIR)/tm2/shapes.txt $(CHECK_OPENROAD) scripts/checks/tm2_shapes.tcl \
	  > $(CHECKS_DIR)/tm2/shapes.log 2>&1 || { tail -5 $(CHECKS_DIR)/tm2/shapes.log; exit 1; }
	$(PYTHON_EXE) scripts/checks/tm2_spacing.py $(CHECKS_DIR)/tm2/shapes.txt
	@[ -s $(CHECK_TOP_GDS) ] || { echo "tm2: FAIL missing input $(CHECK_TOP_GDS)"; exit 1; }
	$(PYTHON_EXE) scripts/checks/tm2_spacing.py $(CHECK_TOP_GDS) track_formatter

# clock network power of both levels at the typical corner, func mode, with each level's sign-off workload
clock-power:
	@mkdir -p $(CHECKS_DIR)/clock_power
	@failed=0; \
	LEVEL=track_group LAYOUT=$(CHECK_GROUP_ODB) SPEF=$(call CHECK_GROUP_SPEF,typ) SDC=constraints/track_group/func.sdc \
	  ACTIVITY=$(CHECK_GROUP_SIGNOFF)/activity/activity.tcl \
	  $(CHECK_OPENROAD) scripts/checks/clock_power.tcl > $(CHECKS_DIR)/clock_power/track_group.log 2>&1 || failed=1; \
	LEVEL=track_formatter LAYOUT=$(CHECK_TOP_ODB) SPEF=$(call CHECK_TOP_SPEF,typ) SDC=constraints/track_formatter/func.sdc \
	  ACTIVITY=$(CHECK_TOP_SIGNOFF)/activity/activity.tcl GROUP_LIB=$(CHECK_GROUP_LIB) \
	  $(CHECK_OPENROAD) scripts/checks/clock_power.tcl > $(CHECKS_DIR)/clock_power/track_formatter.log 2>&1 || failed=1; \
	for level in track_group track_formatter; do \
	  grep '^clock_power:' $(CHECKS_DIR)/clock_power/$$level.log; \
	  grep -q "^clock_power: done $$level$$" $(CHECKS_DIR)/clock_power/$$level.log || \
	    { echo "clock_power: FAIL no result for $$level"; tail -5 $(CHECKS_DIR)/clock_power/$$level.log; failed=1; }; \
	done; exit $$failed

# power of both levels by report_power group, unit, counted-apart bucket and flip-flop class, on the same views and
# workload as clock-power
power-report:
	@mkdir -p $(CHECKS_DIR)/power_report
	@failed=0; \
	LEVEL=track_group LAYOUT=$(CHECK_GROUP_ODB) SPEF=$(call CHECK_GROUP_SPEF,typ) SDC=constraints/track_group/func.sdc \
	  ACTIVITY=$(CHECK_GROUP_SIGNOFF)/activity/activity.tcl SUMMARY=$(BUILD)/track_group/final.summary \
	  $(CHECK_OPENROAD) scripts/checks/power_report.tcl > $(CHECKS_DIR)/power_report/track_group.log 2>&1 || failed=1; \
	LEVEL=track_formatter LAYOUT=$(CHECK_TOP_ODB) SPEF=$(call CHECK_TOP_SPEF,typ) SDC=constraints/track_formatter/func.sdc \
	  ACTIVITY=$(CHECK_TOP_SIGNOFF)/activity/activity.tcl SUMMARY=$(BUILD)/track_formatter/final.summary \
	  GROUP_LIB=$(CHECK_GROUP_LIB) \
	  $(CHECK_OPENROAD) scripts/checks/power_report.tcl > $(CHECKS_DIR)/power_report/track_formatter.log 2>&1 || failed=1; \
	for level in track_group track_formatter; do \
	  grep '^power_report:' $(CHECKS_DIR)/power_report/$$level.log; \
	  grep -q "^power_report: done $$level$$" $(CHECKS_DIR)/power_report/$$level.log || \
	    { echo "power_report: FAIL no result for $$level"; tail -5 $(CHECKS_DIR)/power_report/$$level.log; failed=1; }; \
	done; exit $$failed

# every check must be seen to fail on its bad input, with its own failure line
FAULTS_DIR = $(CHECKS_DIR)/faults
expect_failure = ! $(1) > $(FAULTS_DIR)/$(2).log 2>&1 || { echo "$(2): passed on its bad input"; exit 1; }; \
  grep -E '$(3)' $(FAULTS_DIR)/$(2).log || { echo "$(2): failed without the expected message"; tail -5 $(FAULTS_DIR)/$(2).log; exit 1; }

check-own-faults:
	@rm -rf $(FAULTS_DIR) && mkdir -p $(FAULTS_DIR)
	@$(call expect_failure,THREADS=$(CHECK_THREADS) scripts/checks/scan_shift.sh $(FAULTS_DIR)/scan_chains $(CHECK_GROUP_NETLIST) \
	  $(CHECK_TOP_NETLIST) tests/cases/scan_missing_length.chains $(CHECK_TOP_CHAINS),scan_chains,^scan: FAIL .*unparsed line)
	@$(call expect_failure,THREADS=$(CHECK_THREADS) scripts/checks/scan_shift.sh $(FAULTS_DIR)/scan_gate $(CHECK_GROUP_NETLIST) \
	  $(CHECK_TOP_NETLIST) $(CHECK_GROUP_CHAINS) $(CHECK_TOP_CHAINS) tests/cases/scan_gate_without_latch.sv,scan_gate,^scan: FAIL [0-9]+ mismatches and [1-9][0-9]* clock faults)
	@$(call expect_failure,scripts/checks/xprop.sh $(FAULTS_DIR)/xprop tests/cases/xprop_unknown_ready.sv,xprop,^xprop: FAIL [0-9]+ of [0-9]+ checks)
	@$(call expect_failure,CORNER=slow MODE=shift SDC=tests/cases/flat_shift.sdc GROUP_NETLIST=tests/cases/flat_group.v \
	  TOP_NETLIST=tests/cases/flat_top.v GROUP_SPEF=tests/cases/flat_group.spef TOP_SPEF=tests/cases/flat_top.spef \
	  $(CHECK_STA) scripts/checks/flat_timing.tcl,flat_timing,^flat_timing: FAIL mode shift corner slow setup -)
	@$(call expect_failure,CORNER=slow MODE=shift SDC=tests/cases/flat_shift.sdc GROUP_NETLIST=tests/cases/flat_group.v \
	  TOP_NETLIST=tests/cases/flat_top.v GROUP_SPEF=tests/cases/flat_group.spef TOP_SPEF=tests/cases/flat_top.spef \
	  $(CHECK_STA) scripts/checks/phases.tcl,phases,^phases: FAIL corner slow)
	@$(call expect_failure,CORNER=slow MODE=shift SDC=tests/cases/flat_shift.sdc LIMIT=$(CLOCK_SLEW_LIMIT) \
	  GROUP_NETLIST=tests/cases/flat_group.v TOP_NETLIST=tests/cases/flat_top.v \
	  GROUP_SPEF=tests/cases/clock_slew_heavy_group.spef TOP_SPEF=tests/cases/flat_top.spef \
	  $(CHECK_STA) scripts/checks/clock_slew.tcl,clock_slew,^clock_slew: FAIL mode shift corner slow.* at u_group1/u_flop/CLK.* [1-9][0-9]* over [0-9.]+ ns)
	@$(call expect_failure,CORNER=slow MODE=shift SDC=tests/cases/scan_en_shift.sdc $(SCAN_EN_TIMES) \
	  GROUP_NETLIST=tests/cases/scan_en_late_group.v TOP_NETLIST=tests/cases/scan_en_late_top.v \
	  GROUP_SPEF=tests/cases/scan_en_late_group.spef TOP_SPEF=tests/cases/scan_en_late_top.spef \
	  $(CHECK_STA) scripts/checks/scan_en_settle.tcl,scan_en,^scan_en: FAIL corner slow enter at window end. scan enable on shift_clk0)
	@$(call expect_failure,CORNER=slow MODE=shift SDC=tests/cases/scan_en_shift.sdc $(SCAN_EN_TIMES) SCAN_EN_WINDOW_START=0 \
	  GROUP_NETLIST=tests/cases/scan_en_late_group.v TOP_NETLIST=tests/cases/scan_en_late_top.v \
	  GROUP_SPEF=tests/cases/scan_en_late_group.spef TOP_SPEF=tests/cases/scan_en_late_top.spef \
	  $(CHECK_STA) scripts/checks/scan_en_settle.tcl,scan_en_start,^scan_en: FAIL corner slow enter at window start. scan enable on clk)
	@$(call expect_failure,LAYOUT=tests/cases/hold_area_over.def LIMIT_PCT=$(HOLD_AREA_PCT) $(CHECK_OPENROAD) \
	  scripts/checks/hold_area.tcl,hold_area,^hold_area: FAIL)
	@$(call expect_failure,LEVEL=track_group LAYOUT=tests/cases/ir_far_strap.def SPEF=estimate SDC=tests/cases/ir_far_strap.sdc \
	  LIMIT_PCT=$(IR_SHARE_track_group) SCAN_TOGGLE=$(SCAN_TOGGLE) POWER_SCALE=$(IR_SCALE) GROUP_POWER=$(FAULTS_DIR)/ir_power.txt \
	  OUT_DIR=$(FAULTS_DIR)/ir $(CHECK_OPENROAD) scripts/checks/ir_shift.tcl,ir_shift,^ir_shift: FAIL track_group VDD)
	@$(call expect_failure,$(PYTHON_EXE) scripts/checks/tm2_spacing.py tests/cases/tm2_close_straps.txt,tm2,^tm2: FAIL 1 places)
	@$(call expect_failure,$(PYTHON_EXE) scripts/checks/group_power.py tests/cases/group_power_low.toml track_group \
	  tests/cases/group_power_report.json,group_power,^group_power: FAIL track_group configured 29.500 mW. measured 29.600 mW)
	@$(call expect_failure,$(PYTHON_EXE) scripts/checks/ir_workload.py VDD $(IR_SCALE) $(IR_TOTAL) \
	  tests/cases/ir_workload_group.csv tests/cases/ir_workload_top.csv,ir_workload,^ir_workload: FAIL VDD both levels 2.125%)
	@$(call expect_failure,LEVEL=track_group MODES=shift SDC_DIR=tests/cases/exceptions_no_reason NETLIST=$(CHECK_GROUP_NETLIST) \
	  OUT=$(FAULTS_DIR)/exceptions.rst.inc $(CHECK_STA) scripts/exceptions.tcl,exceptions,^exceptions: FAIL .* has no reason)
# clock power: a workload cut off mid-line, and a workload that names no clock pin
	@$(call expect_failure,LEVEL=track_group LAYOUT=$(CHECK_GROUP_ODB) SPEF=$(call CHECK_GROUP_SPEF,typ) \
	  SDC=constraints/track_group/func.sdc ACTIVITY=tests/cases/clock_power_truncated.activity.tcl \
	  $(CHECK_OPENROAD) scripts/checks/clock_power.tcl,clock_power_truncated,^clock_power: FAIL track_group unparsed line 4 )
	@$(call expect_failure,LEVEL=track_formatter LAYOUT=$(CHECK_TOP_ODB) SPEF=$(call CHECK_TOP_SPEF,typ) \
	  SDC=constraints/track_formatter/func.sdc ACTIVITY=tests/cases/clock_power_no_clock.activity.tcl GROUP_LIB=$(CHECK_GROUP_LIB) \
	  $(CHECK_OPENROAD) scripts/checks/clock_power.tcl,clock_power_no_clock,^clock_power: FAIL track_formatter 0 of [0-9]+ clock pins annotated)
# power report: a workload that names the ports but no flip-flop pin
	@$(call expect_failure,LEVEL=track_group LAYOUT=$(CHECK_GROUP_ODB) SPEF=$(call CHECK_GROUP_SPEF,typ) \
	  SDC=constraints/track_group/func.sdc ACTIVITY=tests/cases/power_report_ports_only.activity.tcl \
	  SUMMARY=$(BUILD)/track_group/final.summary $(CHECK_OPENROAD) scripts/checks/power_report.tcl,power_report_ports_only,^power_report: FAIL track_group no workload activity for [0-9]+ flip-flop pins)
# clock picture: the group before its clock stage
	@$(call expect_failure,LAYOUT=$(BUILD)/track_group/place.odb OUT=$(FAULTS_DIR)/clock_picture_place.txt \
	  $(CHECK_OPENROAD) scripts/clock_tree_picture.tcl,clock_picture_place,^clock_picture: FAIL no designed clock distribution in .*core_trunk_root missing)
# antenna: a gate whose Metal2 wire reaches a diode only through Metal3, and one with no diode
	@$(PYTHON_EXE) tests/cases/generators/antenna_case.py bad $(FAULTS_DIR)/antenna_case.gds > /dev/null
	@$(call expect_failure,THREADS=2 scripts/checks/antenna.sh $(FAULTS_DIR)/antenna antenna_case $(FAULTS_DIR)/antenna_case.gds,antenna,^antenna: FAIL antenna_case 12 items on 2 gates)
	@echo "check-own-faults: every check failed on its bad input"

# endpoints under each timing exception by mode, the tables of the specification's constraints section
exceptions:
	LEVEL=track_group NETLIST=$(CHECK_GROUP_NETLIST) OUT=doc/exceptions_track_group.rst.inc $(CHECK_STA) scripts/exceptions.tcl
	LEVEL=track_formatter NETLIST=$(CHECK_TOP_NETLIST) GROUP_LIB=$(BUILD)/track_group/abstract/track_group.slow.lib \
	  OUT=doc/exceptions_track_formatter.rst.inc $(CHECK_STA) scripts/exceptions.tcl

# register clock latency by tree at the slow corner, for the run record
tree-latency:
	@mkdir -p $(CHECKS_DIR)/trees
	@for mode in func shift; do \
	  CORNER=slow MODE=$$mode SDC=constraints/track_formatter/$$mode.sdc \
	  GROUP_NETLIST=$(CHECK_GROUP_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  GROUP_SPEF=$(call CHECK_GROUP_SPEF,slow) TOP_SPEF=$(call CHECK_TOP_SPEF,slow) \
	  $(CHECK_STA) scripts/checks/tree_latency.tcl > $(CHECKS_DIR)/trees/latency_$$mode.log 2>&1; \
	  grep -q '^tree_latency: done' $(CHECKS_DIR)/trees/latency_$$mode.log || \
	    { echo "tree_latency: FAIL mode $$mode"; tail -5 $(CHECKS_DIR)/trees/latency_$$mode.log; exit 1; }; \
	  sed -n '/^clock /,/^tree_latency: done/p' $(CHECKS_DIR)/trees/latency_$$mode.log; \
	done

# the designed core clock distribution over the floorplan, drawn from one database of each level
CLOCK_PICTURE_ODB ?= $(BUILD)/track_formatter/final.odb
CLOCK_PICTURE ?= $(BUILD)/track_formatter/clock_tree.png
GROUP_CLOCK_PICTURE_ODB ?= $(BUILD)/track_group/final.odb
GROUP_CLOCK_PICTURE ?= $(BUILD)/track_group/clock_tree.png
CLOCK_PICTURE_DIR = $(CHECKS_DIR)/clock_picture

# level, database, picture
draw_clock_picture = rm -f $(3) $(CLOCK_PICTURE_DIR)/$(1).txt; \
  LEVEL=$(1) LAYOUT=$(2) OUT=$(CLOCK_PICTURE_DIR)/$(1).txt $(CHECK_OPENROAD) scripts/clock_tree_picture.tcl \
    > $(CLOCK_PICTURE_DIR)/$(1).log 2>&1 || \
    { grep '^clock_picture: FAIL' $(CLOCK_PICTURE_DIR)/$(1).log || \
      { echo "clock_picture: FAIL openroad stopped on $(2)"; tail -5 $(CLOCK_PICTURE_DIR)/$(1).log; }; false; } && \
  { grep '^clock_picture:' $(CLOCK_PICTURE_DIR)/$(1).log || { echo "clock_picture: FAIL no result for $(1)"; false; }; } && \
  $(PYTHON_EXE) scripts/clock_tree_picture.py $(CLOCK_PICTURE_DIR)/$(1).txt $(3)

# both levels are drawn even when the first fails
clock-picture:
	@mkdir -p $(CLOCK_PICTURE_DIR)
	@failed=0; \
	{ $(call draw_clock_picture,track_formatter,$(CLOCK_PICTURE_ODB),$(CLOCK_PICTURE)); } || failed=1; \
	{ $(call draw_clock_picture,track_group,$(GROUP_CLOCK_PICTURE_ODB),$(GROUP_CLOCK_PICTURE)); } || failed=1; \
	exit $$failed
