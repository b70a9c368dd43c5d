TOP6_OVERFLOW := $(TOP6_CHECKS)/overflow

.PHONY: top6-overflow top6-overflow-bad

# priority_overflow on five seeds at six lanes, with the count of lanes that each order check judged
top6-overflow: top6-src
	BUILD_DIR=$(TOP6_OVERFLOW)/run tests/top6_overflow.sh

# a merge that takes its lanes in turn without regard to first quotes
top6-overflow-bad: BAD := $(TOP6_OVERFLOW)/bad
top6-overflow-bad: top6-src
	$(call refuse,top6-overflow-bad-merge,\
	  BUILD_DIR=$(TOP6_OVERFLOW)/merge CASE=tests/cases/merge_first_ignored.patch tests/top6_overflow.sh 1,^seed 1: BENCH FAIL .*first quote after the east stall is not the priority quote of class 14)
