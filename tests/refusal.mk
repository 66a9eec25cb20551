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

# REFUSAL RACE
# A refusal in the cycle in which a pending code-31 record leaves, swept
# against the departure at both core periods. Reference rounds without the
# first refusal place each sweep by the host stream alone.
REFUSAL_RACE := $(BUILD)/refusal_race
REFUSAL_RACE_SOURCES := $(sort $(wildcard tb/models/*.sv)) $(TOP_RTL) tests/refusal/cme_top_refusal_race_tb.sv
REFUSAL_RACE_PERIODS := 1.25 1.176
.PHONY: refusal-race
refusal-race:
	@rm -rf $(REFUSAL_RACE)
	@mkdir -p $(REFUSAL_RACE)
	@built=1; status=0; \
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD --cc --main --exe --top-module cme_top_refusal_race_tb -o refusal_race \
	  --Mdir $(REFUSAL_RACE)/obj $(REFUSAL_RACE_SOURCES) > $(REFUSAL_RACE)/build.log 2>&1 \
	  && $(MAKE) -s -C $(REFUSAL_RACE)/obj -f Vcme_top_refusal_race_tb.mk -j 2 \
	  >> $(REFUSAL_RACE)/build.log 2>&1 \
	  || { tail -20 $(REFUSAL_RACE)/build.log; built=0; status=1; }; \
	for period in $(REFUSAL_RACE_PERIODS); do \
	  log=$(REFUSAL_RACE)/run_$$period.log; \
	  code=1; \
	  if [ $$built -eq 1 ]; then \
	    code=0; $(REFUSAL_RACE)/obj/refusal_race +period_ns=$$period > $$log 2>&1 || code=$$?; \
	    grep "^FAIL\|^sweep\|^rounds\|^core\|^ERROR\|%Error" $$log || true; \
	  fi; \
	  if [ $$code -eq 0 ] && ! grep -q "REFUSAL RACE FAIL\|%Error" $$log \
	    && grep "^REFUSAL RACE " $$log | tail -1 | grep -qx "REFUSAL RACE PASS"; then \
	    echo "period $$period ns: probe passed"; \
	  else \
	    echo "period $$period ns: probe failed"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "REFUSAL RACE PASS"; else echo "REFUSAL RACE FAIL"; exit 1; fi
