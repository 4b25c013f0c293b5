# Measurement of the reservation's wait on the RTL, outside sign-off and CI:
# every bench run of the top's design file, with the probe in tests/probes as
# a second top. The summary line gives, over all runs, the longest run of
# cycles in which a reserved line stayed unresolved with a way of its set
# held only until grants, a slot and, where needed, an entry free (the bound
# is 64), and the longest reservation. A run without its probe line or its bench verdict fails.
probe_dir := build/checks/probe_reserve

.PHONY: probe-reserve

probe-reserve: $(checks_sim)/bench.f tests/probes/tl1_reserve_probe.sv
	@mkdir -p $(probe_dir)
	@cp $(checks_sim)/bench.f $(probe_dir)/probe.f
	@echo $(CURDIR)/tests/probes/tl1_reserve_probe.sv >> $(probe_dir)/probe.f
	@python3 -c "import json; print('\n'.join(json.load(open('$(top_design)'))['bench']['plusargs']))" > $(probe_dir)/runs.txt
	@status=0; wait=0; hold=0; n=0; \
	while read -r args; do \
	  n=$$((n + 1)); \
	  $(call simulate_bench,"tl1_tb tl1_reserve_probe",$(probe_dir)/probe.f,$(probe_dir)/run$$n.log,$$args +period_ns=1.111) > /dev/null; \
	  line=$$(grep '^PROBE reservations' $(probe_dir)/run$$n.log); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(probe_dir)/run$$n.log); \
	  echo "$$args: $$verdict; $${line#PROBE }"; \
	  if [ -z "$$line" ] || [ "$$verdict" != "BENCH PASS" ] || [ -s $(probe_dir)/run$$n.log.errors ]; then status=1; continue; fi; \
	  w=$$(echo "$$line" | sed 's/.*until grants \([0-9]*\) cycles.*/\1/'); \
	  h=$$(echo "$$line" | sed 's/.*longest held \([0-9]*\) cycles.*/\1/'); \
	  [ $$w -gt $$wait ] && wait=$$w; [ $$h -gt $$hold ] && hold=$$h; \
	done < $(probe_dir)/runs.txt; \
	echo "probe over $$n runs: longest wait with a way held only until grants $$wait cycles (bound 64), longest reservation $$hold cycles"; \
	[ $$n -gt 0 ] && exit $$status

# The same probe over SWEEP_CASES cases of the bench test reserved_ways_one,
# drawn by scripts/probe_sweep.py with SWEEP_SEED and run PROBE_JOBS at a time:
# the longest wait as above and the holder's longest accept-to-present time.
# A case without its probe line, its bench verdict or its holder's line, or
# with an error, fails it.
SWEEP_CASES ?= 400
SWEEP_SEED ?= 1
PROBE_JOBS ?= 8
sweep_dir := $(probe_dir)/sweep

.PHONY: probe-reserve-sweep

probe-reserve-sweep: $(checks_sim)/bench.f tests/probes/tl1_reserve_probe.sv scripts/probe_sweep.py
	@rm -rf $(sweep_dir) && mkdir -p $(sweep_dir)
	@cp $(checks_sim)/bench.f $(sweep_dir)/probe.f
	@echo $(CURDIR)/tests/probes/tl1_reserve_probe.sv >> $(sweep_dir)/probe.f
	@python3 scripts/probe_sweep.py $(SWEEP_CASES) $(SWEEP_SEED) | awk '{ print NR, $$0 }' > $(sweep_dir)/cases.txt
	@xargs -P $(PROBE_JOBS) -L 1 sh -c '$(call simulate_bench,"tl1_tb tl1_reserve_probe",$(sweep_dir)/probe.f,$(sweep_dir)/run$$0.log,"$$@" +period_ns=1.111) > /dev/null 2>&1; true' \
	  < $(sweep_dir)/cases.txt
	@status=0; wait=0; latency=0; failed=0; n=0; \
	while read -r k args; do \
	  n=$$((n + 1)); log=$(sweep_dir)/run$$k.log; \
	  line=$$(grep '^PROBE reservations' $$log); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log); \
	  holder=$$(grep '^reserved ways, one case:' $$log); \
	  if [ -z "$$line" ] || [ -z "$$holder" ] || [ "$$verdict" != "BENCH PASS" ] || [ -s $$log.errors ]; then \
	    failed=$$((failed + 1)); status=1; echo "case $$k failed: $$args"; continue; fi; \
	  w=$$(echo "$$line" | sed 's/.*until grants \([0-9]*\) cycles.*/\1/'); \
	  l=$$(echo "$$holder" | sed 's/.*presented \([0-9]*\) cycles after its acceptance.*/\1/'); \
	  [ $$w -gt $$wait ] && wait=$$w; [ $$l -gt $$latency ] && latency=$$l; \
	done < $(sweep_dir)/cases.txt; \
	echo "probe sweep over $$n cases (seed $(SWEEP_SEED)), $$failed failed: longest wait with a way held only until grants $$wait cycles (bound 64), holder's longest accept-to-present $$latency cycles"; \
	[ $$n -gt 0 ] && exit $$status
