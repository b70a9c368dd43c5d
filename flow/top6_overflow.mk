TOP6_OVERFLOW := $(TOP6_CHECKS)/overflow

.PHONY: top6-overflow top6-overflow-bad

# priority_overflow on five seeds, its classes placed for the six lanes that top register 0 gives
top6-overflow: top6-src
	BUILD_DIR=$(TOP6_OVERFLOW)/run tests/top6_overflow.sh

# the locked bench's eight-lane placement, and a merge that takes its lanes in turn without regard to first quotes
top6-overflow-bad: BAD := $(TOP6_OVERFLOW)/bad
top6-overflow-bad: top6-src
	$(call refuse,top6-overflow-bad-placement,\
	  BUILD_DIR=$(TOP6_OVERFLOW)/placement8 PATCH= tests/top6_overflow.sh 1,^seed 1: BENCH FAIL priority_overflow behind passes: no lane held a first quote)
	$(call refuse,top6-overflow-bad-merge,\
	  BUILD_DIR=$(TOP6_OVERFLOW)/merge CASE=tests/cases/merge_first_ignored.patch tests/top6_overflow.sh 1,^seed 1: BENCH FAIL .*first quote after the east stall is not the priority quote of class 14)
