SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.NOTINTERMEDIATE:

NUM_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# SPEED GRADE
# GRADE=800 (the default) builds core_clk at 1.25 ns into build/, and
# GRADE=850 at 1.176 ns into build/850/. The grade's sign-off files carry its
# suffix, and flow/grade.py writes them from the 800 MHz grade's.
GRADE ?= 800
ifeq ($(GRADE),800)
CLOCK_PERIOD_PS := 1250
GRADE_SUFFIX :=
BUILD ?= build
else ifeq ($(GRADE),850)
CLOCK_PERIOD_PS := 1176
GRADE_SUFFIX := _850
BUILD ?= build/850
else
$(error GRADE is '$(GRADE)', not 800 or 850)
endif
YOSYS ?= yosys
OPENROAD ?= openroad

# SYNTHESIS
# The kit's scan flop (SDFH) has QN only, so DFFHQx4 is barred and every flop
# maps to a DFFHQN that the scan stage swaps for its SDFH twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# save_image draws the layout picture without a display.
QT_QPA_PLATFORM := offscreen

export NUM_THREADS FLOW_HOME PLATFORM_DIR DONT_USE_CELLS CLOCK_PERIOD_PS GRADE QT_QPA_PLATFORM

# STAGE ENVIRONMENT
# Each tool stage runs through flow/scripts/stage.sh, from STAGE_ROOT in a
# mount namespace of its own, with PATH=STAGE_PATH, HOME=/tmp, TMPDIR=/tmp,
# LANG=C, LC_ALL=C, TZ=UTC, the variables below where they are set, and those
# given on its command line. Nothing else of make's environment reaches the
# tool. It needs root, for the mounts.
STAGE := flow/scripts/stage.sh
STAGE_ROOT := /var/cache/cme-root
STAGE_PATH := /usr/local/bin:/usr/bin:/bin
STAGE_VARS := NUM_THREADS FLOW_HOME PLATFORM_DIR DONT_USE_CELLS CLOCK_PERIOD_PS GRADE QT_QPA_PLATFORM \
  DESIGN LEVEL_DIR LEVEL_CONFIG SDC SHIFT_SDC RTL_FILES BLACKBOXES SYNTH_LIBS MACRO_LEFS MACRO_LIBS \
  FAST_MACRO_LIBS MACRO_GDS START_DIR CORNER FINISH_INPUT
export STAGE_ROOT STAGE_PATH STAGE_VARS

# MEMORY SLOTS
# Both grades are built side by side, each with -j, on a machine of 48 GiB.
# The heavy stages therefore share SLOT_COUNT slots of 2 GiB, which are lock
# files in SLOT_DIR, and each takes as many as its weight before it starts.
# The 20 slots hold 40 GiB, and the other 8 GiB are left to the light stages
# and the system. The light stages measured so far peak below 2 GB.
#
#   Stage                        Peak at four threads            Slots
#   partition route, ECO         6.8 to 7.0 and 7.3 to 7.4 GB    4
#   partition sign-off run       7 GB, estimated                 4
#   top route, ECO               10.4 and 11.4 to 11.7 GB        6
#   top sign-off run             18.1 GB                         9
#
# The routes' and ECOs' peaks are runtime.txt's in base revision 2.0's
# release run. The top's sign-off peak is the largest sum of resident memory
# over the run's process tree in that run, sampled every 15 s, which counts
# shared pages more than once. The machine then had at most 30.0 GB in use.
SLOTS_RUN := flow/scripts/slots.sh
SLOT_DIR := /var/lock/cme-slots
SLOT_COUNT := 20
CHANNEL_ROUTE_SLOTS := 4
CHANNEL_SIGNOFF_SLOTS := 4
TOP_ROUTE_SLOTS := 6
TOP_SIGNOFF_SLOTS := 9
export SLOT_DIR SLOT_COUNT

CHANNEL := $(BUILD)/cme_channel
TOP := $(BUILD)/cme_top
CHANNEL_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/channel/*.sv))
TOP_RTL := $(CHANNEL_RTL) $(sort $(wildcard rtl/top/*.sv))
CORNERS := SS TT FF
# A level's settings, and those of the grade where it has its own.
CHANNEL_CONFIGS := flow/channel/config.tcl $(wildcard flow/channel/config_$(GRADE).tcl)
TOP_CONFIGS := flow/top/config.tcl $(wildcard flow/top/config_$(GRADE).tcl)
CHANNEL_VIEWS := $(CHANNEL)/final/cme_channel.lef $(foreach corner,$(CORNERS),$(CHANNEL)/final/cme_channel_$(corner).lib)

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
# Set empty here, because a partition stage that a top target reaches first
# would otherwise take the top's setting.
$(CHANNEL)/%: export FAST_MACRO_LIBS :=
$(CHANNEL)/%: export SHIFT_SDC := constraints/cme_channel.shift.sdc

$(TOP)/%: export DESIGN := cme_top
$(TOP)/%: export LEVEL_DIR := $(TOP)
$(TOP)/%: export LEVEL_CONFIG := flow/top/config.tcl
$(TOP)/%: export SDC := constraints/cme_top.func.sdc
$(TOP)/%: export SHIFT_SDC := constraints/cme_top.shift.sdc
$(TOP)/%: export RTL_FILES := $(TOP_RTL)
$(TOP)/%: export BLACKBOXES := cme_channel
# The partition's sources are read for its ports, and they name its SRAMs too.
$(TOP)/%: export SYNTH_LIBS := $(call sram_libs,$(TOP_SRAMS) $(CHANNEL_SRAMS))
$(TOP)/%: export MACRO_LEFS := $(call sram_lefs,$(TOP_SRAMS)) $(CHANNEL)/final/cme_channel.lef
$(TOP)/%: export MACRO_LIBS := $(call sram_libs,$(TOP_SRAMS)) $(CHANNEL)/final/cme_channel_SS.lib
$(TOP)/%: export FAST_MACRO_LIBS := $(CHANNEL)/final/cme_channel_FF.lib

# STAMPS
# A stage runs again only when the content of an input changes. Its stamp
# holds a hash of the inputs and the settings, and is rewritten only when the
# hash differs, so a rebuilt but equal netlist or database stops the chain.
FORCE:
define stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	@{ echo "$(DONT_USE_CELLS) $(PLATFORM_DIR) $(MACRO_LEFS) $(MACRO_LIBS) $(CLOCK_PERIOD_PS)"; \
	  sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each stage logs to logs/STAGE.log and adds its run time and peak resident
# memory to reports/runtime.txt. A heavy stage first takes its memory slots.
define run
	@echo "$(1): $(DESIGN)"
	@$(if $(SLOTS),$(SLOTS_RUN) $(SLOTS) )$(STAGE) --runtime $(1) $(@D)/reports/runtime.txt $(2) \
	  > $(@D)/logs/$(1).log 2>&1 || { tail -30 $(@D)/logs/$(1).log; exit 1; }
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

$(CHANNEL)/floorplan.stamp: $(CHANNEL)/synth.v flow/channel/floorplan.tcl $(CHANNEL_CONFIGS) \
  constraints/cme_channel.func.sdc $(COMMON_TCL) FORCE
	$(stamp)
$(TOP)/floorplan.stamp: $(TOP)/synth.v flow/top/floorplan.tcl $(TOP_CONFIGS) \
  constraints/cme_top.func.sdc $(CHANNEL_VIEWS) $(COMMON_TCL) FORCE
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

$(CHANNEL)/place.stamp: constraints/cme_channel.func.sdc $(CHANNEL_CONFIGS)
$(TOP)/place.stamp: constraints/cme_top.func.sdc $(TOP_CONFIGS) $(CHANNEL_VIEWS)
%/place.stamp: %/pdn.odb flow/scripts/place.tcl flow/scripts/place_mirror.tcl flow/scripts/spares.tcl \
  flow/scripts/scan_stitch.tcl $(COMMON_TCL) FORCE
	$(stamp)
%/place.odb: %/place.stamp
	$(call openroad_run,place,flow/scripts/place.tcl)
	$(call openroad_run,place_mirror,flow/scripts/place_mirror.tcl)

# CLOCK TREE, SHIFT-MODE HOLD, ROUTING AND FINISH
BACK_END_TCL := $(COMMON_TCL) flow/scripts/corners.tcl flow/scripts/reports.tcl
$(CHANNEL)/%.stamp: BACK_END_INPUTS = $(CHANNEL_CONFIGS) constraints/cme_channel.func.sdc \
  constraints/cme_channel.shift.sdc
$(TOP)/%.stamp: BACK_END_INPUTS = $(TOP_CONFIGS) constraints/cme_top.func.sdc \
  constraints/cme_top.shift.sdc $(CHANNEL_VIEWS)

# Only the stamps of the back-end stages list these inputs, through secondary
# expansion, so that earlier stages keep their own.
.SECONDEXPANSION:
$(TOP)/cts.stamp: flow/scripts/clock_trunk.tcl flow/scripts/clock_balance.tcl flow/scripts/scan_reorder.tcl
%/cts.stamp: %/place.odb flow/scripts/cts.tcl flow/scripts/clock_offsets.tcl $(BACK_END_TCL) $$(BACK_END_INPUTS) FORCE
	$(stamp)
%/cts.odb: %/cts.stamp
	$(call openroad_run,cts,flow/scripts/cts.tcl)

%/shift_hold.stamp: %/cts.odb flow/scripts/shift_hold.tcl $(BACK_END_TCL) $$(BACK_END_INPUTS) FORCE
	$(stamp)
%/shift_hold.odb: %/shift_hold.stamp
	$(call openroad_run,shift_hold,flow/scripts/shift_hold.tcl)

%/route.stamp: %/shift_hold.odb flow/scripts/route.tcl $(BACK_END_TCL) $$(BACK_END_INPUTS) FORCE
	$(stamp)
$(CHANNEL)/route.odb $(CHANNEL)/eco.odb: private SLOTS := $(CHANNEL_ROUTE_SLOTS)
$(TOP)/route.odb $(TOP)/eco.odb: private SLOTS := $(TOP_ROUTE_SLOTS)
%/route.odb: %/route.stamp
	$(call openroad_run,route,flow/scripts/route.tcl)

# The ECO stage repairs what is left on the extracted wires of the routed
# database, and routes the changed nets again, first in function and then
# for hold in shift mode.
# A pass whose route leaves violations is routed again in a session of its own.
%/eco.stamp: %/route.odb flow/scripts/eco.tcl flow/scripts/eco_extract.tcl flow/scripts/eco_route.tcl \
  flow/scripts/eco_reroute.tcl $(BACK_END_TCL) $$(BACK_END_INPUTS) FORCE
	$(stamp)
%/eco.odb: %/eco.stamp
	$(call openroad_run,eco_extract,flow/scripts/eco_extract.tcl)
	$(call openroad_run,eco,flow/scripts/eco.tcl)
	$(call openroad_run,eco_reroute,flow/scripts/eco_reroute.tcl)
	$(call run,eco_shift_extract,ECO_INPUT=eco_func $(OPENROAD) -no_init -exit flow/scripts/eco_extract.tcl)
	$(call run,eco_shift,ECO_MODE=shift $(OPENROAD) -no_init -exit flow/scripts/eco.tcl)
	$(call run,eco_shift_reroute,ECO_MODE=shift $(OPENROAD) -no_init -exit flow/scripts/eco_reroute.tcl)

# The Vt-swap stage closes the last setup misses on the routed database
# without moving or routing anything, on wires extracted in a session of
# their own.
%/eco_vt.stamp: %/eco.odb flow/scripts/eco_vt.tcl flow/scripts/eco_extract.tcl $(BACK_END_TCL) $$(BACK_END_INPUTS) FORCE
	$(stamp)
%/eco_vt.odb: %/eco_vt.stamp
	$(call run,eco_vt_extract,ECO_INPUT=eco $(OPENROAD) -no_init -exit flow/scripts/eco_extract.tcl)
	$(call openroad_run,eco_vt,flow/scripts/eco_vt.tcl)

# SLEW ECO (top)
# The routed top's clock-pin and data slews are repaired on its extracted
# wires (flow/scripts/eco_slew.tcl), and the top is finished from that
# database. The partition is finished from its Vt stage: its release layout
# meets sign-off's slew limits without this stage. The stage runs in up to
# three passes, each on wires extracted afresh from the one before, since a
# pass's route gives new wires to the nets of every cell that it moved, clock
# leaves among them; a pass that finds nothing over its targets ends it.
$(TOP)/eco_slew.stamp: $(TOP)/eco_vt.odb flow/scripts/eco_slew.tcl flow/scripts/eco_extract.tcl \
  flow/scripts/eco_route.tcl $(BACK_END_TCL) $$(BACK_END_INPUTS) FORCE
	$(stamp)
$(TOP)/eco_slew.odb: private SLOTS := $(TOP_ROUTE_SLOTS)
$(TOP)/eco_slew.odb: $(TOP)/eco_slew.stamp
	$(call run,eco_slew_extract,ECO_INPUT=eco_vt $(OPENROAD) -no_init -exit flow/scripts/eco_extract.tcl)
	$(call openroad_run,eco_slew,flow/scripts/eco_slew.tcl)
	$(call run,eco_slew_reroute,ECO_SLEW_PHASE=route $(OPENROAD) -no_init -exit flow/scripts/eco_slew.tcl)
	$(call run,eco_slew_extract_2,ECO_INPUT=eco_slew $(OPENROAD) -no_init -exit flow/scripts/eco_extract.tcl)
	$(call run,eco_slew_2,ECO_SLEW_PASS=2 $(OPENROAD) -no_init -exit flow/scripts/eco_slew.tcl)
	$(call run,eco_slew_reroute_2,ECO_SLEW_PASS=2 ECO_SLEW_PHASE=route $(OPENROAD) -no_init -exit flow/scripts/eco_slew.tcl)
	$(call run,eco_slew_extract_3,ECO_INPUT=eco_slew $(OPENROAD) -no_init -exit flow/scripts/eco_extract.tcl)
	$(call run,eco_slew_3,ECO_SLEW_PASS=3 $(OPENROAD) -no_init -exit flow/scripts/eco_slew.tcl)
	$(call run,eco_slew_reroute_3,ECO_SLEW_PASS=3 ECO_SLEW_PHASE=route $(OPENROAD) -no_init -exit flow/scripts/eco_slew.tcl)
$(TOP)/finish.stamp: $(TOP)/eco_slew.odb
$(TOP)/final.odb: export FINISH_INPUT := eco_slew
$(CHANNEL)/final.odb: export FINISH_INPUT := eco_vt

# The finish stage also writes final.def, final.v and final.spef.
%/finish.stamp: %/eco_vt.odb flow/scripts/finish.tcl $(BACK_END_TCL) $$(BACK_END_INPUTS) FORCE
	$(stamp)
%/final.odb: %/finish.stamp
	$(call openroad_run,finish,flow/scripts/finish.tcl)

# GDS
# KLayout reads the LEF files from the folder of the DEF, so the run-time copy
# of the technology file names them from there. It is written inside the
# stage's namespace too, because relative paths from the build folder's real
# place miss the LEF files at the stage's working directory. The kit has no layout for the
# fakeram and fakeregfile macros, so they stay empty cells. The top takes the
# partition's layout from its GDS.
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(CHANNEL)/final.gds: export MACRO_GDS :=
$(TOP)/final.gds: export MACRO_GDS := $(CHANNEL)/final.gds
$(TOP)/final.gds: $(CHANNEL)/final.gds
%/final.gds: %/final.odb
	@mkdir -p $(@D)/klayout
	@$(STAGE) python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout/asap7.lyt --reference-dir $(@D) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)
	@cp $(PLATFORM_DIR)/KLayout/asap7.lyp $(@D)/klayout/asap7.lyp
	$(call run,gds,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(@D)/final.def -rd in_files="$(CELL_GDS) $(MACRO_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(@D)/klayout/asap7.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py)

# PARTITION VIEWS
# The routed partition's views go to final/, and the top is built on them.
# Each corner's timing view is written in a session of its own, because with
# several corners loaded every view gets the slow clock-to-output.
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
.PHONY: channel-synth channel-floorplan channel-scan channel-pdn channel-place \
  channel-cts channel-shift-hold channel-route channel-eco channel-final channel-gds channel-final-views \
  top-synth top-floorplan top-scan top-pdn top-place top-cts top-shift-hold top-route top-eco top-eco-slew top-final top-gds \
  place check-floorplan clean-channel clean-top

channel-synth: $(CHANNEL)/synth.v
channel-floorplan: $(CHANNEL)/floorplan.odb
channel-scan: $(CHANNEL)/scan.odb
channel-pdn: $(CHANNEL)/pdn.odb
channel-place: $(CHANNEL)/place.odb
channel-cts: $(CHANNEL)/cts.odb
channel-shift-hold: $(CHANNEL)/shift_hold.odb
channel-route: $(CHANNEL)/route.odb
channel-eco: $(CHANNEL)/eco.odb
channel-final: $(CHANNEL)/final.odb
channel-gds: $(CHANNEL)/final.gds
channel-final-views: $(CHANNEL_VIEWS)

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-scan: $(TOP)/scan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-shift-hold: $(TOP)/shift_hold.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-eco-slew: $(TOP)/eco_slew.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds

place: channel-place top-place

# The floorplan check runs on the placed partition, or on the database and
# settings given as CHECK_DB and CHECK_CONFIG.
CHECK_DB ?= $(CHANNEL)/place.odb
CHECK_CONFIG ?= flow/channel/config.tcl
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) CHECK_CONFIG=$(CHECK_CONFIG) $(OPENROAD) -no_init -exit flow/scripts/check_floorplan.tcl

# SPARE CELLS
# The spares of a level's placed database are checked in a later database of
# that level, the partition's final one unless LEVEL, PLACE_DB or DB say
# otherwise. The fault test checks a copy of the placed partition with one
# spare moved, one input untied and one flop off its chain, and passes only
# when the check fails on each of them.
LEVEL ?= cme_channel
PLACE_DB ?= $(BUILD)/$(LEVEL)/place.odb
DB ?= $(BUILD)/$(LEVEL)/final.odb
SPARE_FAULT_DIR := $(BUILD)/spare_fault
.PHONY: spare-check spare-check-fault
spare-check:
	@LEVEL=$(LEVEL) PLACE_DB=$(PLACE_DB) DB=$(DB) \
	  $(CHECK) "SPARE CHECK" 600 $(OPENROAD) -no_init -no_splash -exit flow/checks/spare_check.tcl

spare-check-fault:
	tests/faults/spare_check.sh $(LEVEL) $(PLACE_DB) $(SPARE_FAULT_DIR)

# The count of clocked registers in the own timing checks must fail where a
# clock gate's SE is held at 1 on the kit's Liberty as shipped.
.PHONY: register-clocks-fault
register-clocks-fault:
	tests/faults/register_clocks.sh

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
	python3 flow/grade.py --check
	$(MAKE) -k -j3 --output-sync=target ci-top-function ci-channel-function ci-flow fourstate resets-by-build \
	  buckets-check refusal-check refusal-race register-clocks-fault

ci-top-function:
	signoff run signoff/cme_top.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/top-function

ci-channel-function:
	signoff run signoff/cme_channel.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/channel-function

ci-flow: channel-place top-synth
	$(MAKE) check-floorplan
	$(MAKE) spare-check LEVEL=cme_channel DB=$(CHANNEL)/place.odb
	signoff run signoff/cme_channel.toml --early $(CHANNEL)/place.odb --out $(CI_DIR)/channel-early
	signoff run signoff/cme_top.toml --early $(TOP)/synth.v --out $(CI_DIR)/top-early

include tests/buckets.mk
include tests/refusal.mk

# SIGN-OFF
# Both levels from their sources to GDS, the whole sign-off run of each, the
# partition first, and the project's own checks. It takes hours and runs
# outside CI. With -k every check runs, and a failure stops only what needs it.
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_JOBS ?= 8
CHANNEL_SIGNOFF := cme_channel$(GRADE_SUFFIX)
TOP_SIGNOFF := cme_top$(GRADE_SUFFIX)
SKEW_SCHEDULE := doc/skew_schedule$(GRADE_SUFFIX).rst
# SIGNOFF_FLAGS=--record adds each level's run to runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-channel signoff-top scan-shift own-checks

signoff: signoff-channel signoff-top scan-shift own-checks fourstate resets-by-build buckets-check \
  refusal-check refusal-race

# The top's run reads the partition's report, so it waits for the partition's
# run to end, but not for it to pass. signoff-channel fails afterwards if the
# partition's run did. The own checks wait in the same way.
$(SIGNOFF_DIR)/$(CHANNEL_SIGNOFF).status: channel-gds channel-final-views
	@mkdir -p $(@D)
	status=0; $(SLOTS_RUN) $(CHANNEL_SIGNOFF_SLOTS) signoff run signoff/$(CHANNEL_SIGNOFF).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(CHANNEL_SIGNOFF) \
	  || status=$$?; echo $$status > $@

signoff-channel: $(SIGNOFF_DIR)/$(CHANNEL_SIGNOFF).status
	@exit $$(cat $<)

$(SIGNOFF_DIR)/$(TOP_SIGNOFF).status: top-gds | $(SIGNOFF_DIR)/$(CHANNEL_SIGNOFF).status
	status=0; $(SLOTS_RUN) $(TOP_SIGNOFF_SLOTS) signoff run signoff/$(TOP_SIGNOFF).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(TOP_SIGNOFF) \
	  || status=$$?; echo $$status > $@

signoff-top: $(SIGNOFF_DIR)/$(TOP_SIGNOFF).status
	@exit $$(cat $<)

# OWN CHECKS
# Flat timing and clock trees through both levels, hold-buffer area, SLVT
# share, utilization, channel widths, the summed IR drop, the hold into the
# skew schedule's offset sinks and the spare cells of both levels, on the
# sign-off runs' netlists, parasitics and reports and the final databases.
# OWN_TOP_DIR and OWN_TOP_PLACE_DB point them at another top's final and placed
# databases, such as a functional ECO's (eco/eco.mk).
CHECK = flow/checks/run_check.sh
OWN_TOP_SIGNOFF ?= $(TOP_SIGNOFF)
OWN_TOP_DIR ?= $(TOP)
OWN_TOP_PLACE_DB ?= $(TOP)/place.odb
OWN_OFFSET_HOLD_DIR ?= $(SIGNOFF_DIR)/offset_hold
# The own checks read the grade's sign-off runs and skew schedule.
OWN_CHECK_ENV = SIGNOFF_TOP=$(SIGNOFF_DIR)/$(OWN_TOP_SIGNOFF) SIGNOFF_CHANNEL=$(SIGNOFF_DIR)/$(CHANNEL_SIGNOFF) \
  SKEW_SCHEDULE=$(SKEW_SCHEDULE)
.PHONY: own-checks-run
own-checks: $(SIGNOFF_DIR)/$(CHANNEL_SIGNOFF).status $(SIGNOFF_DIR)/$(TOP_SIGNOFF).status
	@$(MAKE) --no-print-directory own-checks-run

own-checks-run:
	@status=0; \
	for mode in func shift; do for corner in SS FF; do \
	  CORNER=$$corner MODE=$$mode $(OWN_CHECK_ENV) $(CHECK) FLAT_TIMING 1800 sta -no_init -no_splash -exit flow/checks/flat_timing.tcl || status=1; \
	done; done; \
	for corner in SS TT FF; do \
	  CORNER=$$corner $(OWN_CHECK_ENV) $(CHECK) CLOCK_TREE 1800 sta -no_init -no_splash -exit flow/checks/clock_tree.tcl || status=1; \
	done; \
	LEVEL=cme_channel ODB=$(CHANNEL)/final.odb $(CHECK) DESIGN_FIGURES 600 openroad -no_init -no_splash -exit flow/checks/design_figures.tcl || status=1; \
	LEVEL=cme_top ODB=$(OWN_TOP_DIR)/final.odb $(CHECK) DESIGN_FIGURES 600 openroad -no_init -no_splash -exit flow/checks/design_figures.tcl || status=1; \
	$(CHECK) IR_SUM 60 python3 flow/checks/ir_sum.py --channel $(SIGNOFF_DIR)/$(CHANNEL_SIGNOFF)/report.json \
	  --top $(SIGNOFF_DIR)/$(OWN_TOP_SIGNOFF)/report.json || status=1; \
	$(MAKE) --no-print-directory offset-hold OFFSET_HOLD_DIR=$(OWN_OFFSET_HOLD_DIR) || status=1; \
	$(MAKE) --no-print-directory spare-check LEVEL=cme_channel PLACE_DB=$(CHANNEL)/place.odb DB=$(CHANNEL)/final.odb \
	  || status=1; \
	$(MAKE) --no-print-directory spare-check LEVEL=cme_top PLACE_DB=$(OWN_TOP_PLACE_DB) DB=$(OWN_TOP_DIR)/final.odb \
	  || status=1; \
	exit $$status

# LAYOUT PICTURE
# make picture PICTURE_DB=build/cme_top/final.odb PICTURE=runs/NAME.png
.PHONY: picture
picture:
	@test -n "$(PICTURE_DB)" -a -n "$(PICTURE)" || { echo "picture: PICTURE_DB and PICTURE are needed"; exit 1; }
	PICTURE_DB=$(PICTURE_DB) PICTURE=$(PICTURE) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/scripts/picture.tcl

# SCAN SHIFT SIMULATION
# A pattern is shifted through every chain of each level's final netlist.
scan-shift: $(CHANNEL)/final.odb $(TOP)/final.odb
	CHANNEL_DIR=$(CHANNEL) TOP_DIR=$(TOP) tests/scan/run.sh cme_channel $(BUILD)/scan_shift/cme_channel
	CHANNEL_DIR=$(CHANNEL) TOP_DIR=$(TOP) tests/scan/run.sh cme_top $(BUILD)/scan_shift/cme_top

# FOUR-STATE RESET CHECK
# Icarus starts every flop at X, which the Verilator bench cannot show.
.PHONY: fourstate
fourstate:
	FOURSTATE_DIR=$(BUILD)/fourstate tests/fourstate/run.sh

# RESETS IN EACH SIMULATOR BUILD
# The top bench's resets test over eight seeds at both core periods, in a
# plain and a coverage build, which must give each seed one verdict.
.PHONY: resets-by-build
resets-by-build:
	RESETS_DIR=$(BUILD)/resets_by_build tests/builds/resets_by_build.sh

# HAND-OFF VIEWS
include flow/handoff.mk

# SKEW SCHEDULE PATHS
include flow/skew.mk

# FUNCTIONAL ECO
include eco/eco.mk
