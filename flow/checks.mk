include tools/checks.mk

CHECKS_DIR := build/checks
CHECK_LANE := build/qse_lane
CHECK_TOP := build/qse_top

# the routed netlists, or the placed lane's while the lane is not routed
SCAN_LANE_NETLIST ?= $(firstword $(wildcard $(CHECK_LANE)/9_final.v $(CHECK_LANE)/4_gplace.v))
SCAN_TOP_NETLIST ?= $(firstword $(wildcard $(CHECK_TOP)/9_final.v))

# parasitics for flat timing: auto takes sign-off's extraction where it was made from the level's final DEF,
# else the flow's own; signoff or flow forces one
FLAT_PARASITICS ?= auto
FLAT_BUILD ?= build
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_FUNC_SDC ?= constraints/qse_top.func.sdc
FLAT_SHIFT_SDC ?= constraints/qse_top.shift.sdc

CHECK_TARGETS := check-scan check-xprop check-flat check-final
BAD_TARGETS := bad-scan bad-scan-balance bad-xprop bad-sdc bad-unconstrained bad-flat-setup bad-flat-port bad-flat-clock bad-flat-link \
  bad-final-top bad-final-lane bad-ir bad-missing check-pins-bad own-tests-bad
SIGNOFF_CHECKS := $(CHECK_TARGETS) own-tests own-tests-bad

.PHONY: checks checks-bad $(CHECK_TARGETS) $(BAD_TARGETS)

# scan shift through every chain of both levels
check-scan:
	@test -n "$(SCAN_LANE_NETLIST)" || { echo "check-scan: FAIL, no lane netlist ($(CHECK_LANE)/9_final.v or 4_gplace.v)"; exit 1; }
	@test -n "$(SCAN_TOP_NETLIST)" || { echo "check-scan: FAIL, no top netlist ($(CHECK_TOP)/9_final.v)"; exit 1; }
	@status=0; \
	scripts/scan_shift.sh $(CHECKS_DIR)/scan qse_lane $(SCAN_LANE_NETLIST) || status=1; \
	scripts/scan_shift.sh $(CHECKS_DIR)/scan qse_top $(SCAN_TOP_NETLIST) \
	  qse_lane $(SCAN_LANE_NETLIST) $(CHECKS_DIR)/scan/qse_lane.json || status=1; \
	exit $$status

# no control output unknown after reset, in four states
check-xprop:
	@$(XPROP_RUN) $(CHECKS_DIR)/xprop

# flat timing of the top with every lane, one session a mode and corner
check-flat:
	@mkdir -p $(CHECKS_DIR)/flat
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(CHECKS_DIR)/flat/$${mode}_$$corner.log; \
	    sdc=$(FLAT_SHIFT_SDC); [ $$mode = func ] && sdc=$(FLAT_FUNC_SDC); \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$$sdc FLAT_PARASITICS=$(FLAT_PARASITICS) \
	      FLAT_REPORTS=$(CHECKS_DIR)/flat/reports FLAT_EXTRA_SDC=$(FLAT_EXTRA_SDC) FLAT_BUILD=$(FLAT_BUILD) \
	      timeout 1200 $(FLAT_RUN) scripts/flat_timing.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
	    grep -E '^(flat |FAIL|clock:|port reference|Error)' $$log || { tail -n 3 $$log; failed=$$((failed + 1)); }; \
	  done; \
	done; \
	cat $(CHECKS_DIR)/flat/reports/clocks_slow.rpt 2>/dev/null; \
	echo "check-flat: $$failed of $(words $(FLAT_MODES)) x $(words $(FLAT_CORNERS)) sessions failed"; \
	test $$failed -eq 0

# floorplan targets on the final layouts: thresholds, utilization, outline, channels, pins
FINAL_LEVELS ?= qse_lane qse_top
check-final:
	@mkdir -p $(CHECKS_DIR)/final
	@status=0; \
	for level in $(FINAL_LEVELS); do \
	  log=$(CHECKS_DIR)/final/$$level.log; \
	  openroad -python -exit scripts/check_floorplan.py flow/$$level.final.json build/$$level/9_final.def > $$log 2>&1 || status=1; \
	  grep -E '^(FAIL|check_floorplan|outline|aspect|channels|pins|vt|density|utilization)' $$log | head -50; \
	  grep -q '^check_floorplan' $$log || { grep -m 3 -E 'ERROR|error' $$log; echo "check-final: $$level did not finish"; status=1; }; \
	done; \
	exit $$status

checks:
	@passed=0; failed=0; \
	for check in $(CHECK_TARGETS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$check failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# bad inputs: each check must refuse its case, for the reason given
BAD := $(CHECKS_DIR)/bad

# $(call refuse,NAME,COMMAND,PATTERN)
define refuse
	@mkdir -p $(BAD)
	@if $(2) > $(BAD)/$(1).log 2>&1; then \
	  tail -n 5 $(BAD)/$(1).log; echo "$(1): the check passed a bad input"; exit 1; \
	fi
	@grep -q -E '$(3)' $(BAD)/$(1).log || { tail -n 5 $(BAD)/$(1).log; echo "$(1): the check failed for another reason"; exit 1; }
	@echo "$(1): refused, $$(grep -m 1 -E '$(3)' $(BAD)/$(1).log | cut -c1-200)"
endef

# one flop of the lane's first chain with its scan enable tied low
bad-scan:
	@mkdir -p $(BAD)
	@test -n "$(SCAN_LANE_NETLIST)" || { echo "bad-scan: no lane netlist"; exit 1; }
	python3 tests/cases/scan_enable_low.py $(SCAN_LANE_NETLIST) $(BAD)/qse_lane_enable_low.v
	$(call refuse,bad-scan,scripts/scan_shift.sh $(BAD)/scan qse_lane $(BAD)/qse_lane_enable_low.v,FAIL scan_in\[0\].*bits wrong)

# one element of the shortest chain spliced into the longest: a lane chain at the top, a flop in the lane
bad-scan-balance:
	@mkdir -p $(BAD)
	python3 tests/cases/scan_unbalanced.py $(CHECK_TOP)/5_place.def $(BAD)/qse_top_unbalanced.def
	$(call refuse,bad-scan-balance-top,openroad -python -exit scripts/check_floorplan.py flow/qse_top.check.json \
	  $(BAD)/qse_top_unbalanced.def,FAIL scan: chain [0-9]+ holds [0-9]+ flops.* over 5%)
	python3 tests/cases/scan_unbalanced.py $(CHECK_LANE)/5_place.def $(BAD)/qse_lane_unbalanced.def
	$(call refuse,bad-scan-balance-lane,openroad -python -exit scripts/check_floorplan.py flow/qse_lane.check.json \
	  $(BAD)/qse_lane_unbalanced.def,FAIL scan: chains 0 to 1 hold [0-9]+ to [0-9]+ flops, more than 1 apart)

# prc_ready left out of the core reset
bad-xprop:
	@rm -rf $(BAD)/xprop_rtl && mkdir -p $(BAD)/xprop_rtl
	@cp -r rtl $(BAD)/xprop_rtl/
	patch -s -p1 -d $(BAD)/xprop_rtl < tests/cases/xprop_ready_unreset.patch
	$(call refuse,bad-xprop,$(XPROP_RUN) $(BAD)/xprop $(BAD)/xprop_rtl/rtl,XPROP FAIL cycle [0-9]+: prc_ready is x)

# the lane's constraints with a delay on a port that it lacks
bad-sdc:
	@mkdir -p $(BAD)/sdc
	cat $(LANE_SDC_FUNC) tests/cases/sdc_unknown_port.sdc > $(BAD)/qse_lane_unknown_port.sdc
	$(call refuse,bad-sdc,DESIGN=qse_lane RESULTS=$(BAD)/sdc PREVIOUS=$(CHECK_LANE)/5_place.odb \
	  SDC=$(BAD)/qse_lane_unknown_port.sdc VIEWS=$(BAD)/sdc MODE=func $(PNR_RUN) flow/views_sdc.tcl,a constraint matches nothing .*lane_ready)

# the same with the ring outputs left without a delay, on the routed lane
bad-unconstrained:
	@mkdir -p $(BAD)/unconstrained
	cat $(LANE_SDC_FUNC) tests/cases/sdc_output_free.sdc > $(BAD)/qse_lane_output_free.sdc
	$(call refuse,bad-unconstrained,DESIGN=qse_lane RESULTS=$(BAD)/unconstrained PREVIOUS=$(CHECK_LANE)/8_route.odb \
	  SDC_FUNC=$(BAD)/qse_lane_output_free.sdc $(PNR_RUN) flow/finish.tcl,constraints are incomplete: unconstrained endpoint rn_out)

# 300 ps more setup uncertainty on clk, and clk 40 ps late at its pin
bad-flat-setup:
	$(call refuse,bad-flat-setup,$(MAKE) --no-print-directory check-flat FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_EXTRA_SDC=tests/cases/flat_tight_clock.sdc CHECKS_DIR=$(BAD),setup registers WNS -[0-9])

bad-flat-port:
	$(call refuse,bad-flat-port,$(MAKE) --no-print-directory check-flat FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_EXTRA_SDC=tests/cases/flat_port_late.sdc CHECKS_DIR=$(BAD),setup ports WNS -[0-9])

bad-flat-clock:
	$(call refuse,bad-flat-clock,$(MAKE) --no-print-directory check-flat FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_EXTRA_SDC=tests/cases/flat_lane_clock.sdc CHECKS_DIR=$(BAD),FAIL clock: g_lane_3__u_lane mean)

# a lane netlist with a port renamed, which the top's lane instances no longer fit
bad-flat-link:
	@rm -rf $(BAD)/link && mkdir -p $(BAD)/link/qse_lane $(BAD)/link/qse_top
	python3 tests/cases/lane_port_renamed.py $(FLAT_BUILD)/qse_lane/9_final.v $(BAD)/link/qse_lane/9_final.v
	ln -s $(abspath $(FLAT_BUILD))/qse_lane/9_final.spef $(BAD)/link/qse_lane/
	ln -s $(abspath $(FLAT_BUILD))/qse_top/9_final.v $(abspath $(FLAT_BUILD))/qse_top/9_final.spef $(BAD)/link/qse_top/
	$(call refuse,bad-flat-link,$(MAKE) --no-print-directory check-flat FLAT_MODES=func FLAT_CORNERS=slow FLAT_PARASITICS=flow \
	  FLAT_BUILD=$(BAD)/link CHECKS_DIR=$(BAD)/link_flat,the top.s netlist does not match the lane.s .*g_lane_0__u_lane)

# a top report whose VSS drop takes the sum of the two levels past 3%
bad-ir:
	$(call refuse,bad-ir,python3 scripts/ir_total.py build/signoff/qse_lane/report.json tests/cases/ir_top_high.json,ir VSS: .*FAIL)

# a top 20 um wider, and a lane with too many SLVT cells
bad-final-top:
	@mkdir -p $(BAD)
	python3 tests/cases/top_wide_die.py $(CHECK_TOP)/9_final.def $(BAD)/qse_top_wide.def
	$(call refuse,bad-final-top,openroad -python -exit scripts/check_floorplan.py flow/qse_top.final.json \
	  $(BAD)/qse_top_wide.def,FAIL outline: aspect ratio)
	@grep -m 1 'FAIL channel' $(BAD)/bad-final-top.log

bad-final-lane:
	@mkdir -p $(BAD)
	python3 tests/cases/lane_slvt.py $(CHECK_LANE)/9_final.def $(BAD)/qse_lane_slvt.def
	$(call refuse,bad-final-lane,openroad -python -exit scripts/check_floorplan.py flow/qse_lane.final.json \
	  $(BAD)/qse_lane_slvt.def,FAIL vt: SL cells)

# every check with an input that is missing
bad-missing:
	$(call refuse,bad-missing-scan,scripts/scan_shift.sh $(BAD)/scan qse_lane $(BAD)/missing.v,is missing)
	$(call refuse,bad-missing-xprop,$(XPROP_RUN) $(BAD)/xprop $(BAD)/missing_rtl,no RTL in)
	$(call refuse,bad-missing-flat,$(MAKE) --no-print-directory check-flat FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_BUILD=$(BAD)/missing CHECKS_DIR=$(BAD)/missing_flat,flat timing: .* is missing)
	$(call refuse,bad-missing-final,openroad -python -exit scripts/check_floorplan.py flow/qse_lane.final.json \
	  $(BAD)/missing.def,the layout .* is missing)

checks-bad:
	@passed=0; failed=0; \
	for case in $(BAD_TARGETS); do \
	  echo "== $$case"; \
	  if $(MAKE) --no-print-directory $$case; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$case failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
