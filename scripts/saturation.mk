# saturation testbench of the event counters
# It writes the counters' registers and forces their increment inputs by
# name. Those names exist in the RTL alone, and the sign-off's mutant runs
# build every testbench on a flattened copy of the RTL without them, so this
# testbench runs here, on the RTL, and not under sign-off.
saturation_out := build/checks/saturation
saturation_runs := top clears resets

$(saturation_out)/saturation.f: designs/tl1_top.json scripts/checks/bench_files.py tests/tl1_saturation_tb.sv
	@mkdir -p $(saturation_out)
	python3 scripts/checks/bench_files.py designs/tl1_top.json > $@.new
	echo $(CURDIR)/tests/tl1_saturation_tb.sv >> $@.new
	mv $@.new $@

# The bad input is a copy of the RTL whose counters wrap instead.
$(saturation_out)/wrap/rtl.stamp: $(rtl_tl1_top) tests/cases/counters_wrap.patch
	rm -rf $(saturation_out)/wrap && mkdir -p $(saturation_out)/wrap
	cp -r rtl $(saturation_out)/wrap/
	patch -s -p1 -d $(saturation_out)/wrap < tests/cases/counters_wrap.patch
	touch $@

$(saturation_out)/wrap/saturation.f: $(saturation_out)/saturation.f $(saturation_out)/wrap/rtl.stamp
	sed 's|$(CURDIR)/rtl/|$(CURDIR)/$(saturation_out)/wrap/rtl/|' $< > $@

# The simulator's exit status is kept in the log, and the verdict is read
# from it and from the testbench's last line.
$(saturation_out)/rtl/%.log: $(saturation_out)/saturation.f $(rtl_tl1_top) $(wildcard tb/*.sv model/*.sv)
	@mkdir -p $(dir $@)
	-$(call simulate_bench,tl1_saturation_tb,$<,$@,+test=$* +period_ns=1.111)

$(saturation_out)/wrap/%.log: $(saturation_out)/wrap/saturation.f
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

check-saturation: $(foreach run,$(saturation_runs),$(saturation_out)/rtl/$(run).log)
	@$(call saturation_verdict,$^)

check-saturation-bad: $(foreach run,$(saturation_runs),$(saturation_out)/wrap/$(run).log)
	@$(call saturation_caught,$^)
