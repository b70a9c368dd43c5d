OWN_TESTS := build/own_tests

.PHONY: own-tests own-tests-bad

# the bench's own tests of the op 3 framing, the merge's first-quote priority, the pass start, a mon_first pair, the
# pending classes with nothing to issue and the forwarded exposure read, at eight and six lanes
own-tests:
	@status=0; \
	for lanes in 8 6; do \
	  BUILD_DIR=$(OWN_TESTS)/lanes$$lanes LANES=$$lanes tests/own_tests.sh || status=1; \
	done; \
	exit $$status

# each test on the RTL without its mend
own-tests-bad: BAD := $(OWN_TESTS)/bad
own-tests-bad:
	$(call refuse,own-tests-bad-op3,BUILD_DIR=$(BAD)/op3 CASE=tests/cases/op3_not_framed.patch tests/own_tests.sh op3_frame,^lanes8.op3_frame FAIL)
	$(call refuse,own-tests-bad-merge,BUILD_DIR=$(BAD)/merge CASE=tests/cases/merge_register_first_ignored.patch tests/own_tests.sh first_in_register,^lanes8.first_in_register FAIL)
	$(call refuse,own-tests-bad-pass,BUILD_DIR=$(BAD)/pass CASE=tests/cases/pass_start_after_idle.patch tests/own_tests.sh pass_gap,^lanes8.pass_gap FAIL)
	$(call refuse,own-tests-bad-monitor,BUILD_DIR=$(BAD)/monitor CASE=tests/cases/mon_first_assertion.patch tests/own_tests.sh mon_first_pair,^lanes8.mon_first_pair FAIL)
	$(call refuse,own-tests-bad-pending,BUILD_DIR=$(BAD)/pending CASE=tests/cases/pending_empty_pass.patch tests/own_tests.sh pending_one_strike pending_unusable,^lanes8.pending_unusable FAIL)
	$(call refuse,own-tests-bad-forward,BUILD_DIR=$(BAD)/forward CASE=tests/cases/expo_forward_stuck.patch tests/own_tests.sh expo_forward,^lanes8.expo_forward FAIL)
