# continuous integration: model, bench and mutants, the group through global placement, early sign-off and the
# floorplan and scan target check
CI_OUT = $(BUILD)/ci
SIGNOFF = signoff run -j $(THREADS) -D build=$(BUILD)
CHECK_FLOORPLAN = $(OPENROAD) scripts/check_floorplan.tcl
FUNCTION_CHECKS = lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-function ci-early ci-floorplan ci-floorplan-case ci-crossings ci-antenna

ci: ci-model ci-function ci-place ci-early ci-floorplan ci-floorplan-case ci-crossings ci-antenna
	@echo "ci: 8 passed, 0 failed"

ci-model:
	sh model/run_tests.sh

ci-function:
	$(SIGNOFF) signoff/track_group.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/track_group_function
	$(SIGNOFF) signoff/track_formatter.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/track_formatter_function

# the top's floorplan needs the routed group's views, so CI judges the top on its netlist
ci-early: ci-place $(BUILD)/track_formatter/synth.v
	$(SIGNOFF) signoff/track_group.toml --early $(BUILD)/track_group/global_place.odb --out $(CI_OUT)/track_group_early
	$(SIGNOFF) signoff/track_formatter.toml --early $(BUILD)/track_formatter/synth.v --out $(CI_OUT)/track_formatter_early

ci-floorplan: ci-place
	DESIGN=track_group LAYOUT=$(BUILD)/track_group/global_place.odb $(CHECK_FLOORPLAN)

# the checker must reject a group whose channel pin sits on the spine edge
ci-floorplan-case:
	mkdir -p $(CI_OUT)
	! DESIGN=track_group LAYOUT=tests/cases/track_group_wrong_pin_side.def CHECKS="orientation pins" \
	  $(CHECK_FLOORPLAN) > $(CI_OUT)/wrong_pin_side.log 2>&1
	grep -q 'FAIL pins: chan_data\[0\] is on the south edge' $(CI_OUT)/wrong_pin_side.log

# the crossings must pass, each release 1.5 crossing, whose ring end a core reset clears at once, must fail, and so
# must release 1.6's configuration crossing, whose transfers fall behind the ring's writes, and release 1.7's, whose
# reload after a reset holds back the writes behind it
CROSSING_CASES = tests/cases/crossing_reset

ci-crossings:
	mkdir -p $(CI_OUT)
	scripts/checks/crossing_reset.sh $(CI_OUT)/crossing_reset $(CROSSING_RTL)
	! scripts/checks/crossing_reset.sh $(CI_OUT)/crossing_status_case $(CROSSING_CASES)/status_crossing_async_clear.sv \
	  $(filter-out %/status_crossing.sv,$(CROSSING_RTL)) > $(CI_OUT)/crossing_status_case.log 2>&1
	grep '^crossing_reset: FAIL status ring_value changed between ring_clk edges at ' $(CI_OUT)/crossing_status_case.log
	! scripts/checks/crossing_reset.sh $(CI_OUT)/crossing_config_case $(CROSSING_CASES)/config_crossing_async_clear.sv \
	  $(filter-out %/config_crossing.sv,$(CROSSING_RTL)) > $(CI_OUT)/crossing_config_case.log 2>&1
	grep '^crossing_reset: FAIL config ring_launch changed between ring_clk edges at ' $(CI_OUT)/crossing_config_case.log
	! scripts/checks/crossing_reset.sh $(CI_OUT)/crossing_acknowledge_case $(CROSSING_CASES)/config_crossing_ack_3ff.sv \
	  $(filter-out %/config_crossing.sv,$(CROSSING_RTL)) > $(CI_OUT)/crossing_acknowledge_case.log 2>&1
	grep '^crossing_reset: FAIL config transfer left later than three ring_clk edges after the one before it at ' \
	  $(CI_OUT)/crossing_acknowledge_case.log
	! scripts/checks/crossing_reset.sh $(CI_OUT)/crossing_reload_case $(CROSSING_CASES)/config_crossing_reload_blocks.sv \
	  $(filter-out %/config_crossing.sv,$(CROSSING_RTL)) > $(CI_OUT)/crossing_reload_case.log 2>&1
	grep '^crossing_reset: FAIL config write [0-9a-f]* of the ring_clk edge at [0-9.]* ns not loaded within 110.0 ns (' \
	  $(CI_OUT)/crossing_reload_case.log

# the antenna check on small layouts: it must reject a gate whose Metal2 wire reaches a diode only through Metal3
# (which the kit's own deck passes) and a gate with no diode, and pass a gate whose diode Metal1 joins
ci-antenna:
	mkdir -p $(CI_OUT)/antenna
	$(PYTHON_EXE) tests/cases/generators/antenna_case.py bad $(CI_OUT)/antenna/bad.gds
	$(PYTHON_EXE) tests/cases/generators/antenna_case.py good $(CI_OUT)/antenna/good.gds
	! THREADS=2 scripts/checks/antenna.sh $(CI_OUT)/antenna/bad antenna_case $(CI_OUT)/antenna/bad.gds \
	  > $(CI_OUT)/antenna/bad.log 2>&1
	grep '^antenna: FAIL antenna_case 12 items on 2 gates' $(CI_OUT)/antenna/bad.log
	grep -q '^antenna: antenna_case gate in high_diode at .*: ratio 401.4 (Ant.b_Metal2), 6 items' $(CI_OUT)/antenna/bad.log
	THREADS=2 scripts/checks/antenna.sh $(CI_OUT)/antenna/good antenna_case $(CI_OUT)/antenna/good.gds
