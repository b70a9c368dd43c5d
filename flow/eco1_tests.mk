ECO1_TESTS := build/eco1/tests

.PHONY: eco1-counts eco1-counts-bad

# the counts preloaded next to saturation, which no bench run reaches
eco1-counts: eco1-src
	tests/eco1_counts.sh $(ECO1_TESTS)/counts

# a fill count that wraps past 32'hFFFFFFFF, and a theo count that stops at 32'hFDFFFFFF, must be refused
eco1-counts-bad: eco1-src
	@mkdir -p $(ECO1_TESTS)
	@for name in count_wrap count_compare_bit; do \
	  log=$(ECO1_TESTS)/$$name.log; \
	  if tests/eco1_counts.sh $(ECO1_TESTS)/$$name tests/cases/$$name.patch > $$log 2>&1; then \
	    tail -n 5 $$log; echo "eco1-counts-bad: $$name passed"; exit 1; \
	  fi; \
	  grep -q -E '^COUNTS FAIL' $$log || { tail -n 5 $$log; echo "eco1-counts-bad: $$name failed for another reason"; exit 1; }; \
	  echo "eco1-counts-bad: $$name refused, $$(grep -m 1 -E '^(cycle|[a-z0-9 ]+:)' $$log | cut -c1-160)"; \
	done
