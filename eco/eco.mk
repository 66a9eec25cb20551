# FUNCTIONAL ECO
# The guard-limit ECO of release 1.4 is in the RTL from release 2.0 (release
# 1.4 builds from commit 0ef8b60). Its stages stay for a later ECO that may
# change base layers, which puts its patches in eco/ and brings its own
# sign-off configurations. eco-src applies ECO_PATCHES, every eco/*.patch
# unless given, to a copy of rtl/, tb/, model/ and tests/cases/ in
# build/eco/src, which both speed grades share. The stages work on the
# released top's database in $(BUILD)/cme_top_eco.
# With no patch eco-src fails, and so does every stage after it, rather than
# run on the released sources.
ECO_SRC := build/eco/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
.PHONY: eco-src
eco-src:
	@if [ -z "$(strip $(ECO_PATCHES))" ]; then \
	  echo "eco-src: no patch in eco/ and ECO_PATCHES is empty, so there are no patched sources" >&2; exit 1; fi
	@mkdir -p $(dir $(ECO_SRC))
	flock $(ECO_SRC).lock eco/apply_patches.sh $(ECO_SRC) $(ECO_PATCHES)

TOP_ECO := $(BUILD)/cme_top_eco
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(ECO_SRC)/rtl/channel/*.sv)) \
  $(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv))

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
$(TOP_ECO)/%: export START_DIR := $(TOP)

# The copy of the sources exists only once eco-src has run, so the stamp of
# the synthesis reads their list when its recipe runs.
define eco_stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	@{ echo "$(DONT_USE_CELLS) $(PLATFORM_DIR) $(MACRO_LEFS) $(MACRO_LIBS) $(CLOCK_PERIOD_PS)"; \
	  sha256sum $(filter-out FORCE eco-src,$^) $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS OF THE PATCHED RTL
$(TOP_ECO)/synth.stamp: eco-src flow/scripts/synth.tcl FORCE
	$(call eco_stamp,$(ECO_RTL))
$(TOP_ECO)/synth.v: $(TOP_ECO)/synth.stamp
	$(call run,synth,$(YOSYS) -c flow/scripts/synth.tcl)

.PHONY: eco-synth
eco-synth: $(TOP_ECO)/synth.v

# CONES AND PATCH
# eco/eco_cones.py compares the start's and the patched netlists and writes
# the changed registers' cones, which the patch stage copies into the
# released top's database, sweeping the gates that no longer reach a load.
ECO_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))) \
  $(call sram_libs,$(TOP_SRAMS) $(CHANNEL_SRAMS)) $(CHANNEL)/final/cme_channel_SS.lib

$(TOP_ECO)/patch.stamp: $(TOP_ECO)/synth.v $(TOP)/synth.v $(TOP)/final.odb eco/eco_cones.py eco/patch.tcl \
  $(COMMON_TCL) $(TOP_CONFIGS) $(CHANNEL_VIEWS) FORCE
	$(stamp)
$(TOP_ECO)/patch.odb: $(TOP_ECO)/patch.stamp
	$(call run,cones,python3 eco/eco_cones.py --start $(TOP)/synth.v --patched $(TOP_ECO)/synth.v \
	  --libs "$(ECO_LIBS)" --tcl $(TOP_ECO)/cones.tcl --report $(TOP_ECO)/reports/cones.txt)
	$(call openroad_run,patch,eco/patch.tcl)

# PLACEMENT OF THE NEW CELLS
$(TOP_ECO)/place.stamp: $(TOP_ECO)/patch.odb eco/place.tcl eco/eco_procs.tcl FORCE
	$(stamp)
$(TOP_ECO)/place.odb: $(TOP_ECO)/place.stamp
	$(call openroad_run,place,eco/place.tcl)

# REPAIR, ROUTE AND CHECK
# The first repair reads the start's parasitics, which its finish stage wrote.
$(TOP)/final.spef: $(TOP)/final.odb ;
ECO_BACK_END := $(BACK_END_TCL) $(TOP_CONFIGS) constraints/cme_top.func.sdc constraints/cme_top.shift.sdc $(CHANNEL_VIEWS)
$(TOP_ECO)/round.stamp: $(TOP_ECO)/place.odb $(TOP)/final.spef eco/round.sh eco/repair.tcl eco/route.tcl \
  eco/eco_procs.tcl flow/scripts/eco_extract.tcl $(ECO_BACK_END) FORCE
	$(stamp)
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
$(TOP_ECO)/reports/gds_layers.txt: $(TOP)/final.gds $(TOP_ECO)/final.gds eco/gds_layers.py
	$(PYTHON_EXE) eco/gds_layers.py $(TOP)/final.gds $(TOP_ECO)/final.gds cme_top > $@.new
	mv $@.new $@
	tail -n 1 $@

# THE START AGAINST ITS RELEASE
# The start's sign-off figures, this run's, against the record rows of the
# release that the ECO starts from, at the record commit ECO_START_RECORD
# (release 1.4 started from release 1.3's, 970bc21). The start is that
# release's top only if they are equal. A rebuild that differs is reported
# here, not failed, and the ECO then applies to that rebuild.
ECO_START_RECORD ?=
.PHONY: eco-start-record
eco-start-record: $(SIGNOFF_DIR)/$(TOP_SIGNOFF).status
	@if [ -z "$(ECO_START_RECORD)" ]; then \
	  echo "eco-start-record: ECO_START_RECORD names no record commit to compare the start with" >&2; exit 1; fi
	@mkdir -p $(TOP_ECO)/reports
	python3 eco/compare_record.py $(SIGNOFF_DIR)/$(TOP_SIGNOFF)/report.json $(TOP_SIGNOFF) $(ECO_START_RECORD) \
	  | tee $(TOP_ECO)/reports/start_record.txt

.PHONY: eco-patch eco-place eco-route eco-final eco-gds eco-layers
eco-layers: $(TOP_ECO)/reports/gds_layers.txt
eco-patch: $(TOP_ECO)/patch.odb
eco-place: $(TOP_ECO)/place.odb
eco-route: $(TOP_ECO)/routed.odb
eco-final: $(TOP_ECO)/final.odb
eco-gds: $(TOP_ECO)/final.gds

# SCAN SHIFT OF THE ECO'D TOP
# An ECO that adds no flop keeps the start's chains, with its own netlist.
.PHONY: scan-shift-eco
ECO_SCAN_VIEWS := $(TOP_ECO)/scan_views
scan-shift-eco: $(CHANNEL)/final.odb $(TOP_ECO)/final.odb
	@mkdir -p $(ECO_SCAN_VIEWS)/reports
	cp $(TOP)/scan_chains.list $(ECO_SCAN_VIEWS)/scan_chains.list
	cp $(TOP)/reports/scan_chains.txt $(ECO_SCAN_VIEWS)/reports/scan_chains.txt
	cp $(TOP_ECO)/final.v $(ECO_SCAN_VIEWS)/final.v
	CHANNEL_DIR=$(CHANNEL) TOP_DIR=$(ECO_SCAN_VIEWS) tests/scan/run.sh cme_top $(BUILD)/scan_shift/cme_top_eco
