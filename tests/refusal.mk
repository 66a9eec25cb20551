# REFUSAL CHECK
# SET_BASE pairs and triples against a held descriptor and an empty calendar,
# at both core periods. The bench reads only the top's ports.
REFUSAL_CHECK := $(BUILD)/refusal_check
REFUSAL_CHECK_SOURCES := $(sort $(wildcard tb/models/*.sv)) $(TOP_RTL) tests/refusal/cme_top_refusal_tb.sv
REFUSAL_CHECK_PERIODS := 1.25 1.176
.PHONY: refusal-check
refusal-check:
	@rm -rf $(REFUSAL_CHECK)
	@mkdir -p $(REFUSAL_CHECK)
	@built=1; status=0; \
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD --cc --main --exe --top-module cme_top_refusal_tb -o refusal_check \
	  --Mdir $(REFUSAL_CHECK)/obj $(REFUSAL_CHECK_SOURCES) > $(REFUSAL_CHECK)/build.log 2>&1 \
	  && $(MAKE) -s -C $(REFUSAL_CHECK)/obj -f Vcme_top_refusal_tb.mk -j 4 \
	  >> $(REFUSAL_CHECK)/build.log 2>&1 \
	  || { tail -20 $(REFUSAL_CHECK)/build.log; built=0; status=1; }; \
	for period in $(REFUSAL_CHECK_PERIODS); do \
	  log=$(REFUSAL_CHECK)/run_$$period.log; \
	  code=1; \
	  if [ $$built -eq 1 ]; then \
	    code=0; $(REFUSAL_CHECK)/obj/refusal_check +period_ns=$$period > $$log 2>&1 || code=$$?; \
	    grep "^FAIL\|^case\|^core\|^ERROR\|%Error" $$log || true; \
	  fi; \
	  if [ $$code -eq 0 ] && ! grep -q "BENCH FAIL\|%Error" $$log \
	    && grep "^BENCH " $$log | tail -1 | grep -qx "BENCH PASS"; then \
	    echo "period $$period ns: BENCH PASS"; \
	  else \
	    echo "period $$period ns: BENCH FAIL"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "REFUSAL CHECK PASS"; else echo "REFUSAL CHECK FAIL"; exit 1; fi
