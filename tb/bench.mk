# =============================================================================
# bench.mk    Testbench and throughput runs with Verilator
# =============================================================================

.PHONY: bench throughput bench-misses

# Every bench entry on the default staging depth
bench:
	tb/run.sh -n rtl

# Both throughput workloads at the smallest and largest staging depth
throughput:
	tb/run.sh -n staging2 -D APAPANE_STAGING_WORDS=2 workload ports8
	tb/run.sh -n staging6 -D APAPANE_STAGING_WORDS=6 workload ports8

# Runs that fail on the current RTL, each a listed miss in signoff/pending.
# The target fails if the bench can't be built or a listed miss passes, so
# that its row is taken out.
bench-misses:
	@mkdir -p build
	@tb/run.sh -n misses reenable banks storedgap,frameends ratedgap oddshort > build/bench_misses.log 2>&1; cat build/bench_misses.log
	@! grep -q "BUILD FAIL" build/bench_misses.log
	@for run in reenable banks storedgap,frameends ratedgap oddshort; do \
	    grep -q "^$$run *FAIL" build/bench_misses.log || { echo "bench-misses: $$run passes, so its pending row must go"; exit 1; }; \
	done
	@echo "bench-misses: reenable, banks, storedgap,frameends, ratedgap and oddshort fail as listed (signoff/pending)"
