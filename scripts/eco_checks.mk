# saturation testbench of release 1.2
# It writes the counters' registers and forces their increment inputs by
# name. Those names exist in the RTL alone, and the sign-off's mutant runs
# build every testbench on a flattened copy of the RTL without them, so this
# testbench runs here, on the patched RTL, and not under sign-off.
eco_checks := build/eco_checks
saturation_runs := top clears resets

# The bad input keeps the patched model and testbench, and takes release
# 1.1's RTL, whose counters wrap.
$(eco_checks)/saturation.f: build/$(eco_name)/src.stamp designs/$(eco_name).json scripts/checks/bench_files.py
	@mkdir -p $(eco_checks)
	python3 scripts/checks/bench_files.py designs/$(eco_name).json > $@.new
	echo $(CURDIR)/$(eco_src)/tests/tl1_saturation_tb.sv >> $@.new
	mv $@.new $@

$(eco_checks)/saturation_release_1_1.f: $(eco_checks)/saturation.f $(rtl_tl1_top)
	sed 's|$(CURDIR)/$(eco_src)/rtl/|$(CURDIR)/rtl/|' $< > $@

# The simulator's exit status is kept in the log, and the verdict is read
# from it and from the testbench's last line.
$(eco_checks)/patched/%.log: $(eco_checks)/saturation.f
	@mkdir -p $(dir $@)
	-$(call simulate_bench,tl1_saturation_tb,$<,$@,+test=$* +period_ns=1.111)

$(eco_checks)/release_1_1/%.log: $(eco_checks)/saturation_release_1_1.f
	@mkdir -p $(dir $@)
	-$(call simulate_bench,tl1_saturation_tb,$<,$@,+test=$* +period_ns=1.111)

# saturation_verdict LOG...: every run ends in BENCH PASS, with no bench error and a clean exit
saturation_verdict = status=0; \
  for log in $(1); do \
    if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ] && \
      ! grep -q '^BENCH ERROR' $$log && grep -q '^simulator exit 0$$' $$log; then \
      echo "pass $$log"; \
    else \
      echo "FAIL $$log: $$(grep -m 1 -E '^BENCH ERROR|^simulator exit' $$log)"; status=1; \
    fi; \
  done; \
  exit $$status

# saturation_caught LOG...: every run reached a verdict, and one of them failed on a bench error
saturation_caught = caught=0; \
  for log in $(1); do \
    if ! grep -q -E '^BENCH (PASS|FAIL)' $$log; then echo "no verdict in $$log"; exit 1; fi; \
    if grep -q '^BENCH ERROR' $$log; then caught=1; echo "caught $$log: $$(grep -m 1 '^BENCH ERROR' $$log)"; fi; \
  done; \
  [ $$caught -eq 1 ]

.PHONY: check-saturation check-saturation-bad

check-saturation: $(foreach run,$(saturation_runs),$(eco_checks)/patched/$(run).log)
	@$(call saturation_verdict,$^)

check-saturation-bad: $(foreach run,$(saturation_runs),$(eco_checks)/release_1_1/$(run).log)
	@$(call saturation_caught,$^)
