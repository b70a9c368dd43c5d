.PHONY: ci-top6-signoff check-xprop-top6 check-xprop-top6-bad workload-seeds-top6 workload-seeds-top6-bad

# the limits, design and bench on the six-lane copy
ci-top6-signoff: top6-src
	signoff run signoff/qse_top6.toml --only lock,design,bench -j $(THREADS)

check-xprop-top6: top6-src
	@$(XPROP_RUN) $(TOP6_CHECKS)/xprop $(TOP6_SRC)/src/rtl

# prc_ready left out of the core reset in the six-lane copy
check-xprop-top6-bad: top6-src
	@rm -rf $(TOP6_CHECKS)/xprop_rtl && mkdir -p $(TOP6_CHECKS)/xprop_rtl
	@cp -r $(TOP6_SRC)/src/rtl $(TOP6_CHECKS)/xprop_rtl/
	patch -s -p1 -d $(TOP6_CHECKS)/xprop_rtl < tests/cases/xprop_ready_unreset.patch
	$(call refuse,check-xprop-top6-bad,\
	  $(XPROP_RUN) $(TOP6_CHECKS)/xprop_bad $(TOP6_CHECKS)/xprop_rtl/rtl,XPROP FAIL cycle [0-9]+: prc_ready is x)

# the workload on five seeds, each of which must read six lanes from top register 0
workload-seeds-top6: top6-src
	BUILD_DIR=$(TOP6_CHECKS)/seeds SOURCE=$(TOP6_SRC)/src LANES=6 tests/workload_seeds.sh

# ECO 2's eight-lane copy where six lanes are expected
workload-seeds-top6-bad: eco2-src
	$(call refuse,workload-seeds-top6-bad,BUILD_DIR=$(TOP6_CHECKS)/seeds_lanes8 SOURCE=$(ECO2)/src LANES=6 \
	  tests/workload_seeds.sh 1,top register 0 gives 8 lanes.+expected 6)
