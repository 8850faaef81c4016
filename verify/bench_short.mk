# ==============================================================================
# bench_short.mk: the short-event run of the bench on the RTL
# ==============================================================================

# The design's bench list holds the twelve runs that sign-off allows, so the
# run of one sector's short events (the input FIFO's overrun case) is built
# and run here, on the RTL with the kit's SRAM models. bench-short-bad runs
# it on a copy with the reserve of the repair taken back to 10 and must fail.

BENCH_SHORT_WORK  = $(abspath $(BUILD)/bench_short)
BENCH_SHORT_ARGS ?= +test=short_sector +seed=7 +period_ns=7.142
BENCH_SHORT       = verify/bench_short/bench_short.sh

.PHONY: bench-short bench-short-bad

bench-short:
	$(BENCH_SHORT) $(BENCH_SHORT_WORK)/good rtl $(BENCH_SHORT_ARGS)

bench-short-bad:
	rm -rf $(BENCH_SHORT_WORK)/bad_rtl
	cp -r rtl $(BENCH_SHORT_WORK)/bad_rtl
	sed -i 's/HIT_LINK_RESERVE = 11;/HIT_LINK_RESERVE = 10;/' $(BENCH_SHORT_WORK)/bad_rtl/cleat_pkg.sv
	grep -q 'HIT_LINK_RESERVE = 10;' $(BENCH_SHORT_WORK)/bad_rtl/cleat_pkg.sv
	if $(BENCH_SHORT) $(BENCH_SHORT_WORK)/bad $(BENCH_SHORT_WORK)/bad_rtl $(BENCH_SHORT_ARGS); then \
	  echo "bench-short-bad: the run passed with a reserve of 10"; exit 1; \
	else \
	  echo "bench-short-bad: the run failed with a reserve of 10, as it must"; \
	fi
