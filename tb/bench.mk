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

# The run that fails on the current RTL, a listed miss in signoff/pending.
# The target fails if the bench can't be built or the run passes, so that
# its row is taken out.
bench-misses:
	@mkdir -p build
	@tb/run.sh -n misses oddshort > build/bench_misses.log 2>&1; cat build/bench_misses.log
	@! grep -q "BUILD FAIL" build/bench_misses.log
	@grep -q "^oddshort *FAIL" build/bench_misses.log || { echo "bench-misses: oddshort passes, so its pending row must go"; exit 1; }
	@echo "bench-misses: oddshort fails as listed (signoff/pending)"
