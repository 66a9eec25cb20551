# BUCKETS CHECK
# The top's own BUCKETS sets the guard limit and must equal the partitions'.
# The check binds probes inside the design, which the main bench must not do
# because gatesim runs it on netlists, so it has a bench of its own. Here the
# design is always the RTL, and +rtl makes a missing probe fail the check.
BUCKETS_CHECK := $(BUILD)/buckets_check
BUCKETS_CHECK_SOURCES := $(sort $(wildcard tb/models/*.sv)) $(TOP_RTL) tb/cme_top_buckets_tb.sv
.PHONY: buckets-check
buckets-check:
	@rm -rf $(BUCKETS_CHECK)
	@mkdir -p $(BUCKETS_CHECK)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD --cc --main --exe --top-module cme_top_buckets_tb -o buckets_check \
	  --Mdir $(BUCKETS_CHECK)/obj $(BUCKETS_CHECK_SOURCES) > $(BUCKETS_CHECK)/build.log 2>&1 \
	  || { tail -20 $(BUCKETS_CHECK)/build.log; exit 1; }
	$(MAKE) -s -C $(BUCKETS_CHECK)/obj -f Vcme_top_buckets_tb.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O0 \
	  >> $(BUCKETS_CHECK)/build.log 2>&1 || { tail -20 $(BUCKETS_CHECK)/build.log; exit 1; }
	$(BUCKETS_CHECK)/obj/buckets_check +rtl | tee $(BUCKETS_CHECK)/run.log
	@! grep -q "BENCH FAIL\|%Error" $(BUCKETS_CHECK)/run.log
	@grep "^BENCH " $(BUCKETS_CHECK)/run.log | tail -1 | grep -qx "BENCH PASS"
