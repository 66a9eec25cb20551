# FUNCTIONAL ECO
# A functional ECO puts a change of the RTL into a released top's routed
# layout, at the same grade. The start is that release's top build folder,
# made by `make top-gds` at the release's own commit and put in ECO_START
# (build/cme_top_start, or build/850/cme_top_start at 850 MHz); make never
# rebuilds it here. The ECO's sources are the RTL in rtl/, or with
# ECO_PATCHES a copy of rtl/, tb/, model/ and tests/cases/ in build/eco/src
# with those patches applied (eco-src), as for release 1.4's guard-limit ECO.
# The stages work in $(BUILD)/cme_top_eco, and the ECO'd top is signed off
# as cme_top on its own files (signoff-eco).
ECO_START ?= $(BUILD)/cme_top_start
ECO_START_FILES := synth.v final.v place.odb final.odb final.spef final.gds scan_chains.list reports/scan_chains.txt
$(addprefix $(ECO_START)/,$(ECO_START_FILES)):
	@echo "eco: $@ is missing: ECO_START must hold the released top's build folder" >&2; exit 1

ECO_SRC := build/eco/src
ECO_PATCHES ?=
.PHONY: eco-src
eco-src:
	@if [ -z "$(strip $(ECO_PATCHES))" ]; then \
	  echo "eco-src: ECO_PATCHES is empty, so there are no patched sources" >&2; exit 1; fi
	@mkdir -p $(dir $(ECO_SRC))
	flock $(ECO_SRC).lock eco/apply_patches.sh $(ECO_SRC) $(ECO_PATCHES)

TOP_ECO := $(BUILD)/cme_top_eco
ifeq ($(strip $(ECO_PATCHES)),)
ECO_RTL = $(TOP_RTL)
ECO_SRC_TARGET :=
else
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(ECO_SRC)/rtl/channel/*.sv)) \
  $(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv))
ECO_SRC_TARGET := eco-src
endif

$(TOP_ECO)/%: export DESIGN := cme_top
$(TOP_ECO)/%: export LEVEL_DIR := $(TOP_ECO)
$(TOP_ECO)/%: export LEVEL_CONFIG := flow/top/config.tcl
$(TOP_ECO)/%: export SDC := constraints/cme_top.func.sdc
$(TOP_ECO)/%: export SHIFT_SDC := constraints/cme_top.shift.sdc
$(TOP_ECO)/%: export RTL_FILES = $(ECO_RTL)
$(TOP_ECO)/%: export BLACKBOXES := cme_channel
$(TOP_ECO)/%: export SYNTH_LIBS := $(call sram_libs,$(TOP_SRAMS) $(CHANNEL_SRAMS))
$(TOP_ECO)/%: export MACRO_LEFS := $(call sram_lefs,$(TOP_SRAMS)) $(CHANNEL)/final/cme_channel.lef
$(TOP_ECO)/%: export MACRO_LIBS := $(call sram_libs,$(TOP_SRAMS)) $(CHANNEL)/final/cme_channel_SS.lib
$(TOP_ECO)/%: export FAST_MACRO_LIBS := $(CHANNEL)/final/cme_channel_FF.lib
$(TOP_ECO)/%: export START_DIR := $(ECO_START)

# The patched copy exists only once eco-src has run, so the stamp of the
# synthesis reads the list of sources when its recipe runs.
define eco_stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	@{ echo "$(DONT_USE_CELLS) $(PLATFORM_DIR) $(MACRO_LEFS) $(MACRO_LIBS) $(CLOCK_PERIOD_PS)"; \
	  sha256sum $(filter-out FORCE eco-src,$^) $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS OF THE PATCHED RTL
$(TOP_ECO)/synth.stamp: $(ECO_SRC_TARGET) flow/scripts/synth.tcl FORCE
	$(call eco_stamp,$(ECO_RTL))
$(TOP_ECO)/synth.v: $(TOP_ECO)/synth.stamp
	$(call run,synth,$(YOSYS) -c flow/scripts/synth.tcl)

.PHONY: eco-synth
eco-synth: $(TOP_ECO)/synth.v

# CONES AND PATCH
# eco/eco_cones.py compares the start's and the patched netlists and writes
# the changed registers' cones, cut where a start gate still in the routed
# netlist already makes a net of the cone, and the patch stage copies them
# into the released top's database, sweeping the gates that no longer reach
# a load.
ECO_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))) \
  $(call sram_libs,$(TOP_SRAMS) $(CHANNEL_SRAMS)) $(CHANNEL)/final/cme_channel_SS.lib

# ECO_FORCE lists register inputs that changed though the patterns showed no
# difference, as sign-off's rtl or equiv check found.
ECO_FORCE := eco/force_ends.txt
$(TOP_ECO)/patch.stamp: $(TOP_ECO)/synth.v $(ECO_START)/synth.v $(ECO_START)/final.v $(ECO_START)/final.odb \
  $(ECO_FORCE) eco/eco_cones.py eco/patch.tcl \
  $(COMMON_TCL) $(TOP_CONFIGS) $(CHANNEL_VIEWS) FORCE
	$(stamp)
$(TOP_ECO)/patch.odb: $(TOP_ECO)/patch.stamp
	$(call run,cones,python3 eco/eco_cones.py --start $(ECO_START)/synth.v --patched $(TOP_ECO)/synth.v \
	  --libs "$(ECO_LIBS)" --tcl $(TOP_ECO)/cones.tcl --report $(TOP_ECO)/reports/cones.txt \
	  --start-final $(ECO_START)/final.v --force $(ECO_FORCE))
	$(call openroad_run,patch,eco/patch.tcl)

# PLACEMENT OF THE NEW CELLS
$(TOP_ECO)/place.stamp: $(TOP_ECO)/patch.odb eco/place.tcl eco/eco_procs.tcl FORCE
	$(stamp)
$(TOP_ECO)/place.odb: $(TOP_ECO)/place.stamp
	$(call openroad_run,place,eco/place.tcl)

# FLAT PORT HOLD LIST
# The top's output ports under ECO_PORT_HOLD_MARGIN of flat shift-mode hold
# slack at FF, with their flat required time, written by eco/flat_port_hold.tcl
# from the start's sign-off run ECO_START_SIGNOFF and the grade's partition
# run. The list is committed, and the ECO's shift-mode repairs hold those
# ports to it (eco/repair.tcl).
ECO_PORT_HOLD := eco/flat_port_hold$(GRADE_SUFFIX).txt
ECO_PORT_HOLD_MARGIN := 10
ECO_START_SIGNOFF ?=
.PHONY: eco-port-hold-list
eco-port-hold-list:
	@if [ -z "$(ECO_START_SIGNOFF)" ]; then \
	  echo "eco-port-hold-list: ECO_START_SIGNOFF names no sign-off run of the start" >&2; exit 1; fi
	SIGNOFF_TOP=$(ECO_START_SIGNOFF) SIGNOFF_CHANNEL=$(SIGNOFF_DIR)/$(CHANNEL_SIGNOFF) \
	  PORT_MARGIN_PS=$(ECO_PORT_HOLD_MARGIN) PORT_LIST=$(ECO_PORT_HOLD) \
	  sta -no_init -no_splash -exit eco/flat_port_hold.tcl

# REPAIR, ROUTE AND CHECK
# The first repair reads the start's parasitics, which its finish stage wrote.
ECO_BACK_END := $(BACK_END_TCL) $(TOP_CONFIGS) constraints/cme_top.func.sdc constraints/cme_top.shift.sdc $(CHANNEL_VIEWS)
$(TOP_ECO)/round.stamp: $(TOP_ECO)/place.odb $(ECO_START)/final.spef $(ECO_PORT_HOLD) eco/round.sh eco/repair.tcl \
  eco/route.tcl \
  eco/eco_procs.tcl flow/scripts/eco_extract.tcl $(ECO_BACK_END) FORCE
	$(stamp)
$(TOP_ECO)/routed.odb: export ECO_PORT_HOLD := $(ECO_PORT_HOLD)
$(TOP_ECO)/routed.odb: export ECO_PORT_HOLD_MARGIN := $(ECO_PORT_HOLD_MARGIN)
$(TOP_ECO)/routed.odb: $(TOP_ECO)/round.stamp
	$(SLOTS_RUN) $(TOP_ROUTE_SLOTS) eco/round.sh

# FILL, VIEWS AND GDS
$(TOP_ECO)/finish.stamp: $(TOP_ECO)/routed.odb eco/finish.tcl eco/eco_procs.tcl $(ECO_BACK_END) FORCE
	$(stamp)
$(TOP_ECO)/final.odb: $(TOP_ECO)/finish.stamp
	$(call openroad_run,finish,eco/finish.tcl)
$(TOP_ECO)/final.gds: export MACRO_GDS := $(CHANNEL)/final.gds
$(TOP_ECO)/final.gds: $(CHANNEL)/final.gds

# LAYERS CHANGED
# The start's and the ECO'd top's GDS, compared layer by layer.
$(TOP_ECO)/reports/gds_layers.txt: $(ECO_START)/final.gds $(TOP_ECO)/final.gds eco/gds_layers.py
	$(PYTHON_EXE) eco/gds_layers.py $(ECO_START)/final.gds $(TOP_ECO)/final.gds cme_top > $@.new
	mv $@.new $@
	tail -n 1 $@

# THE START AGAINST ITS RELEASE
# The start's sign-off figures, from the report.json of a sign-off run of
# the start (ECO_START_REPORT), against the record rows of the release that
# the ECO starts from, at its record commit ECO_START_RECORD. The start is
# that release's top only if they are equal. A rebuild that differs is
# reported here, not failed, and the ECO then applies to that rebuild.
ECO_START_REPORT ?=
ECO_START_RECORD ?=
.PHONY: eco-start-record
eco-start-record:
	@if [ -z "$(ECO_START_RECORD)" -o -z "$(ECO_START_REPORT)" ]; then \
	  echo "eco-start-record: ECO_START_REPORT and ECO_START_RECORD name the start's run and record commit" >&2; \
	  exit 1; fi
	@mkdir -p $(TOP_ECO)/reports
	python3 eco/compare_record.py $(ECO_START_REPORT) $(TOP_SIGNOFF) $(ECO_START_RECORD) \
	  | tee $(TOP_ECO)/reports/start_record.txt

.PHONY: eco-synth eco-patch eco-place eco-route eco-final eco-gds eco-layers
eco-synth: $(TOP_ECO)/synth.v
eco-layers: $(TOP_ECO)/reports/gds_layers.txt
eco-patch: $(TOP_ECO)/patch.odb
eco-place: $(TOP_ECO)/place.odb
eco-route: $(TOP_ECO)/routed.odb
eco-final: $(TOP_ECO)/final.odb
eco-gds: $(TOP_ECO)/final.gds

# SIGN-OFF OF THE ECO'D TOP
# The top's configuration on the ECO's files (-D top=...), after the
# partition's run of the same make run, as for a top built from its sources,
# and into the same folder, since the level is cme_top. The own checks then
# run on the ECO'd top, and the scan shift on its netlist. The simulations
# and probes on the RTL are those of make signoff.
.PHONY: signoff-eco signoff-top-eco own-checks-eco scan-shift-eco
signoff-eco: signoff-channel signoff-top-eco scan-shift-eco own-checks-eco fourstate resets-by-build \
  buckets-check refusal-check refusal-race eco-layers

$(SIGNOFF_DIR)/$(TOP_SIGNOFF).eco.status: eco-gds | $(SIGNOFF_DIR)/$(CHANNEL_SIGNOFF).status
	@mkdir -p $(@D)
	status=0; $(SLOTS_RUN) $(TOP_SIGNOFF_SLOTS) signoff run signoff/$(TOP_SIGNOFF).toml -D top=$(TOP_ECO) \
	  -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(TOP_SIGNOFF) || status=$$?; echo $$status > $@

signoff-top-eco: $(SIGNOFF_DIR)/$(TOP_SIGNOFF).eco.status
	@exit $$(cat $<)

own-checks-eco: $(SIGNOFF_DIR)/$(CHANNEL_SIGNOFF).status $(SIGNOFF_DIR)/$(TOP_SIGNOFF).eco.status
	@$(MAKE) --no-print-directory own-checks-run OWN_TOP_DIR=$(TOP_ECO) OWN_TOP_PLACE_DB=$(ECO_START)/place.odb

# An ECO that adds no flop keeps the start's chains, with its own netlist
# and the new names of the unnamed registers (renames.txt of the patch).
ECO_SCAN_VIEWS := $(TOP_ECO)/scan_views
scan-shift-eco: $(CHANNEL)/final.odb $(TOP_ECO)/final.odb $(ECO_START)/scan_chains.list \
  $(ECO_START)/reports/scan_chains.txt
	@mkdir -p $(ECO_SCAN_VIEWS)/reports
	awk 'NR == FNR { name[$$1] = $$2; next } { if ($$2 in name) $$2 = name[$$2]; print }' \
	  $(TOP_ECO)/renames.txt $(ECO_START)/scan_chains.list > $(ECO_SCAN_VIEWS)/scan_chains.list
	cp $(ECO_START)/reports/scan_chains.txt $(ECO_SCAN_VIEWS)/reports/scan_chains.txt
	cp $(TOP_ECO)/final.v $(ECO_SCAN_VIEWS)/final.v
	CHANNEL_DIR=$(CHANNEL) TOP_DIR=$(ECO_SCAN_VIEWS) tests/scan/run.sh cme_channel $(BUILD)/scan_shift/cme_channel
	CHANNEL_DIR=$(CHANNEL) TOP_DIR=$(ECO_SCAN_VIEWS) tests/scan/run.sh cme_top $(BUILD)/scan_shift/cme_top

# HAND-OFF OF THE ECO'D TOP
.PHONY: handoff-eco handoff-check-eco
handoff-eco:
	$(MAKE) --no-print-directory handoff HANDOFF_TOP=$(TOP_ECO)
handoff-check-eco:
	$(MAKE) --no-print-directory handoff-check HANDOFF_TOP=$(TOP_ECO)
