# =============================================================================
# bench.mk    Testbench and throughput runs with Verilator
# =============================================================================

.PHONY: bench throughput bench-long bench-misses

# Every bench entry on the default staging depth
bench:
	tb/run.sh -n rtl

# Both throughput workloads at the smallest and largest staging depth
throughput:
	tb/run.sh -n staging2 -D APAPANE_STAGING_WORDS=2 workload ports8
	tb/run.sh -n staging6 -D APAPANE_STAGING_WORDS=6 workload ports8

# Full length of runs that the sign-off list shortens. The reenable rounds
# wait out the MAC stop limit here, about 50 s.
bench-long:
	tb/run.sh -n long reenable

# Runs that fail on the current RTL, each a listed miss in signoff/pending.
# The target fails if the bench can't be built or a listed miss passes, so
# that its row is taken out.
bench-misses:
	@mkdir -p build
	@tb/run.sh -n misses storedlate shortlate > build/bench_misses.log 2>&1; cat build/bench_misses.log
	@! grep -q "BUILD FAIL" build/bench_misses.log
	@grep -q "^storedlate *FAIL" build/bench_misses.log || { echo "bench-misses: storedlate passes, so its pending row must go"; exit 1; }
	@grep -q "^shortlate *FAIL" build/bench_misses.log || { echo "bench-misses: shortlate passes, so its pending row must go"; exit 1; }
	@echo "bench-misses: storedlate and shortlate fail as listed (signoff/pending, stored_frame_gap)"
