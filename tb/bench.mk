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

# Runs that fail on the current RTL, each kept as a listed miss of sign-off.
# None is listed now, so the target only says so.
bench-misses:
	@echo "bench-misses: no listed miss remains"
