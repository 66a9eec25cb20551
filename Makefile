SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.NOTINTERMEDIATE:

NUM_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD ?= build
YOSYS ?= yosys
OPENROAD ?= openroad

# SYNTHESIS
# The kit's scan flop (SDFH) has QN only, so DFFHQx4 is barred and every flop
# maps to a DFFHQN that the scan stage swaps for its SDFH twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
CLOCK_PERIOD_PS := 1250

# save_image draws the layout picture without a display.
QT_QPA_PLATFORM := offscreen

export NUM_THREADS FLOW_HOME PLATFORM_DIR DONT_USE_CELLS CLOCK_PERIOD_PS QT_QPA_PLATFORM

CHANNEL := $(BUILD)/cme_channel
TOP := $(BUILD)/cme_top
CHANNEL_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/channel/*.sv))
TOP_RTL := $(CHANNEL_RTL) $(sort $(wildcard rtl/top/*.sv))
CORNERS := SS TT FF

CHANNEL_SRAMS := fakeram_256x64 fakeregfile_64x64
TOP_SRAMS := fakeram_256x128
sram_lefs = $(foreach sram,$(1),$(PLATFORM_DIR)/lef/$(sram).lef)
sram_libs = $(foreach sram,$(1),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# LEVEL SETTINGS
$(CHANNEL)/%: export DESIGN := cme_channel
$(CHANNEL)/%: export LEVEL_DIR := $(CHANNEL)
$(CHANNEL)/%: export LEVEL_CONFIG := flow/channel/config.tcl
$(CHANNEL)/%: export SDC := constraints/cme_channel.func.sdc
$(CHANNEL)/%: export RTL_FILES := $(CHANNEL_RTL)
$(CHANNEL)/%: export BLACKBOXES :=
$(CHANNEL)/%: export SYNTH_LIBS := $(call sram_libs,$(CHANNEL_SRAMS))
$(CHANNEL)/%: export MACRO_LEFS := $(call sram_lefs,$(CHANNEL_SRAMS))
$(CHANNEL)/%: export MACRO_LIBS := $(call sram_libs,$(CHANNEL_SRAMS))

$(TOP)/%: export DESIGN := cme_top
$(TOP)/%: export LEVEL_DIR := $(TOP)
$(TOP)/%: export LEVEL_CONFIG := flow/top/config.tcl
$(TOP)/%: export SDC := constraints/cme_top.func.sdc
$(TOP)/%: export RTL_FILES := $(TOP_RTL)
$(TOP)/%: export BLACKBOXES := cme_channel
# The partition's sources are read for its ports, and they name its SRAMs too.
$(TOP)/%: export SYNTH_LIBS := $(call sram_libs,$(TOP_SRAMS) $(CHANNEL_SRAMS))
$(TOP)/%: export MACRO_LEFS := $(call sram_lefs,$(TOP_SRAMS)) $(CHANNEL)/cme_channel.lef
$(TOP)/%: export MACRO_LIBS := $(call sram_libs,$(TOP_SRAMS)) $(CHANNEL)/cme_channel_SS.lib

# STAMPS
# A stage runs again only when the content of an input changes. Its stamp
# holds a hash of the inputs and the settings, and is rewritten only when the
# hash differs, so a rebuilt but equal netlist or database stops the chain.
FORCE:
define stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	@{ echo "$(DONT_USE_CELLS) $(PLATFORM_DIR) $(MACRO_LEFS) $(MACRO_LIBS)"; \
	  sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each stage logs to logs/STAGE.log and adds its run time to reports/runtime.txt.
define run
	@echo "$(1): $(DESIGN)"
	@start=$$(date +%s); \
	$(2) > $(@D)/logs/$(1).log 2>&1 || { tail -30 $(@D)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(@D)/reports/runtime.txt
endef
openroad_run = $(call run,$(1),$(OPENROAD) -no_init -exit $(2))

COMMON_TCL := flow/scripts/load.tcl flow/scripts/util.tcl

# STAGES, BOTH LEVELS
%/synth.stamp: flow/scripts/synth.tcl FORCE
	$(stamp)
$(CHANNEL)/synth.stamp: $(CHANNEL_RTL)
$(TOP)/synth.stamp: $(TOP_RTL)
%/synth.v: %/synth.stamp
	$(call run,synth,$(YOSYS) -c flow/scripts/synth.tcl)

$(CHANNEL)/floorplan.stamp: $(CHANNEL)/synth.v flow/channel/floorplan.tcl flow/channel/config.tcl \
  constraints/cme_channel.func.sdc $(COMMON_TCL) FORCE
	$(stamp)
$(TOP)/floorplan.stamp: $(TOP)/synth.v flow/top/floorplan.tcl flow/top/config.tcl \
  constraints/cme_top.func.sdc $(CHANNEL)/cme_channel.lef $(CHANNEL)/cme_channel_SS.lib $(COMMON_TCL) FORCE
	$(stamp)
$(CHANNEL)/floorplan.odb: $(CHANNEL)/floorplan.stamp
	$(call openroad_run,floorplan,flow/channel/floorplan.tcl)
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call openroad_run,floorplan,flow/top/floorplan.tcl)

%/scan.stamp: %/floorplan.odb flow/scripts/scan_swap.tcl FORCE
	$(stamp)
%/scan.odb: %/scan.stamp
	$(call openroad_run,scan,flow/scripts/scan_swap.tcl)

$(CHANNEL)/pdn.stamp: $(CHANNEL)/scan.odb flow/channel/pdn.tcl $(COMMON_TCL) FORCE
	$(stamp)
$(TOP)/pdn.stamp: $(TOP)/scan.odb flow/top/pdn.tcl $(COMMON_TCL) FORCE
	$(stamp)
$(CHANNEL)/pdn.odb: $(CHANNEL)/pdn.stamp
	$(call openroad_run,pdn,flow/channel/pdn.tcl)
$(TOP)/pdn.odb: $(TOP)/pdn.stamp
	$(call openroad_run,pdn,flow/top/pdn.tcl)

$(CHANNEL)/place.stamp: constraints/cme_channel.func.sdc flow/channel/config.tcl
$(TOP)/place.stamp: constraints/cme_top.func.sdc flow/top/config.tcl $(CHANNEL)/cme_channel_SS.lib
%/place.stamp: %/pdn.odb flow/scripts/place.tcl $(COMMON_TCL) FORCE
	$(stamp)
%/place.odb: %/place.stamp
	$(call openroad_run,place,flow/scripts/place.tcl)

# PARTITION VIEWS
# Each corner's timing view is written in a session of its own, because with
# several corners loaded every view gets the slow clock-to-output.
$(CHANNEL)/views.stamp: $(CHANNEL)/place.odb constraints/cme_channel.func.sdc \
  flow/scripts/abstract.tcl flow/scripts/timing_model.tcl flow/scripts/load.tcl FORCE
	$(stamp)
$(CHANNEL)/cme_channel.lef: $(CHANNEL)/views.stamp
	$(call openroad_run,abstract,flow/scripts/abstract.tcl)
$(CHANNEL)/cme_channel_%.lib: $(CHANNEL)/views.stamp
	$(call openroad_run,timing_model_$*,flow/scripts/timing_model.tcl)
$(CHANNEL)/cme_channel_%.lib: export CORNER = $*

# CLOCK TREE, ROUTING AND FINISH OF THE PARTITION
BACK_END_TCL := $(COMMON_TCL) flow/scripts/corners.tcl flow/scripts/reports.tcl flow/channel/config.tcl \
  constraints/cme_channel.func.sdc

$(CHANNEL)/cts.stamp: $(CHANNEL)/place.odb flow/scripts/cts.tcl $(BACK_END_TCL) FORCE
	$(stamp)
$(CHANNEL)/cts.odb: $(CHANNEL)/cts.stamp
	$(call openroad_run,cts,flow/scripts/cts.tcl)

$(CHANNEL)/route.stamp: $(CHANNEL)/cts.odb flow/scripts/route.tcl $(BACK_END_TCL) FORCE
	$(stamp)
$(CHANNEL)/route.odb: $(CHANNEL)/route.stamp
	$(call openroad_run,route,flow/scripts/route.tcl)

# The finish stage also writes final.def, final.v and final.spef.
$(CHANNEL)/finish.stamp: $(CHANNEL)/route.odb flow/scripts/finish.tcl $(BACK_END_TCL) FORCE
	$(stamp)
$(CHANNEL)/final.odb: $(CHANNEL)/finish.stamp
	$(call openroad_run,finish,flow/scripts/finish.tcl)

# GDS
# KLayout reads the LEF files from the folder of the DEF, so the run-time copy
# of the technology file names them from there. The kit has no layout for the
# fakeram and fakeregfile macros, so they stay empty cells.
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(CHANNEL)/final.gds: $(CHANNEL)/final.odb
	@mkdir -p $(@D)/klayout
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout/asap7.lyt --reference-dir $(@D) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)
	@cp $(PLATFORM_DIR)/KLayout/asap7.lyp $(@D)/klayout/asap7.lyp
	$(call run,gds,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(@D)/final.def -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(@D)/klayout/asap7.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py)

# ROUTED VIEWS
# The views of the routed partition go to final/, beside those of the placed
# partition that the top reads until it is moved over to these.
$(CHANNEL)/final_views.stamp: $(CHANNEL)/final.odb constraints/cme_channel.func.sdc \
  flow/scripts/final_abstract.tcl flow/scripts/final_timing_model.tcl flow/scripts/load.tcl FORCE
	$(stamp)
	@mkdir -p $(@D)/final/reports $(@D)/final/logs
$(CHANNEL)/final/cme_channel.lef: $(CHANNEL)/final_views.stamp
	$(call openroad_run,abstract,flow/scripts/final_abstract.tcl)
$(CHANNEL)/final/cme_channel_%.lib: $(CHANNEL)/final_views.stamp
	$(call openroad_run,timing_model_$*,flow/scripts/final_timing_model.tcl)
$(CHANNEL)/final/cme_channel_%.lib: export CORNER = $*

# TARGETS
.PHONY: channel-synth channel-floorplan channel-scan channel-pdn channel-place channel-views \
  channel-cts channel-route channel-final channel-gds channel-final-views \
  top-synth top-floorplan top-scan top-pdn top-place place check-floorplan clean-channel clean-top

channel-synth: $(CHANNEL)/synth.v
channel-floorplan: $(CHANNEL)/floorplan.odb
channel-scan: $(CHANNEL)/scan.odb
channel-pdn: $(CHANNEL)/pdn.odb
channel-place: $(CHANNEL)/place.odb
channel-views: $(CHANNEL)/cme_channel.lef $(foreach corner,$(CORNERS),$(CHANNEL)/cme_channel_$(corner).lib)
channel-cts: $(CHANNEL)/cts.odb
channel-route: $(CHANNEL)/route.odb
channel-final: $(CHANNEL)/final.odb
channel-gds: $(CHANNEL)/final.gds
channel-final-views: $(CHANNEL)/final/cme_channel.lef $(foreach corner,$(CORNERS),$(CHANNEL)/final/cme_channel_$(corner).lib)

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-scan: $(TOP)/scan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb

place: channel-views top-place

# The floorplan check runs on the placed partition, or on the database and
# settings given as CHECK_DB and CHECK_CONFIG.
CHECK_DB ?= $(CHANNEL)/place.odb
CHECK_CONFIG ?= flow/channel/config.tcl
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) CHECK_CONFIG=$(CHECK_CONFIG) $(OPENROAD) -no_init -exit flow/scripts/check_floorplan.tcl

clean-channel:
	rm -rf $(CHANNEL)
clean-top:
	rm -rf $(TOP)

# CONTINUOUS INTEGRATION
# The bench, mutants and the partition's flow run side by side. The early
# sign-off runs judge the placed partition and the synthesized top.
CI_DIR := $(BUILD)/ci
.PHONY: ci ci-top-function ci-channel-function ci-flow

ci:
	$(MAKE) -k -j3 --output-sync=target ci-top-function ci-channel-function ci-flow fourstate

ci-top-function:
	signoff run signoff/cme_top.toml --only lock,design,bench,mutants --out $(CI_DIR)/top-function

ci-channel-function:
	signoff run signoff/cme_channel.toml --only lock,design,bench,mutants --out $(CI_DIR)/channel-function

ci-flow: channel-views top-synth
	$(MAKE) check-floorplan
	signoff run signoff/cme_channel.toml --early $(CHANNEL)/place.odb --out $(CI_DIR)/channel-early
	signoff run signoff/cme_top.toml --early $(TOP)/synth.v --out $(CI_DIR)/top-early

# FOUR-STATE RESET CHECK
# Icarus starts every flop at X, which the Verilator bench cannot show.
.PHONY: fourstate
fourstate:
	FOURSTATE_DIR=$(BUILD)/fourstate tests/fourstate/run.sh
