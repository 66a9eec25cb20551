# HAND-OFF VIEWS
# The chip team's views of both levels, taken from the signed-off databases
# and from the sign-off runs' netlists and parasitics. Nothing here rebuilds
# a stage that sign-off has already run.
HANDOFF := $(BUILD)/handoff
STA ?= sta
PYTHON_EXE ?= python3
HANDOFF_LEVELS := cme_channel cme_top
# The top's build folder, or a functional ECO's (eco/eco.mk).
HANDOFF_TOP ?= $(TOP)

# The partition's GDS, abstract and per-corner timing views are the ones
# that the top was built on. The netlists and SPEF come from the sign-off
# runs, because those were extracted from the sign-off run's own database and
# their names match only its netlist.
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call handoff_copy,$(HANDOFF)/cme_channel/cme_channel.gds,$(CHANNEL)/final.gds))
$(eval $(call handoff_copy,$(HANDOFF)/cme_channel/cme_channel.lef,$(CHANNEL)/final/cme_channel.lef))
$(foreach corner,$(CORNERS),$(eval $(call handoff_copy,$(HANDOFF)/cme_channel/cme_channel_$(corner).lib,\
  $(CHANNEL)/final/cme_channel_$(corner).lib)))
$(eval $(call handoff_copy,$(HANDOFF)/cme_top/cme_top.gds,$(HANDOFF_TOP)/final.gds))
$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(level).v,$(SIGNOFF_DIR)/$(level)$(GRADE_SUFFIX)/layout/final.v))\
  $(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(level).pg.v,$(SIGNOFF_DIR)/$(level)$(GRADE_SUFFIX)/layout/final.pg.v))\
  $(foreach corner,$(CORNERS),$(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(level)_$(corner).spef,\
    $(SIGNOFF_DIR)/$(level)$(GRADE_SUFFIX)/parasitics/$(corner).spef))))
$(eval $(call handoff_copy,$(HANDOFF)/skew_schedule.rst,$(SKEW_SCHEDULE)))

# CONSTRAINTS
# Each SDC is written flat by the timer from the project's constraints on the
# sign-off database, with the written reasons of its exceptions put back.
HANDOFF_SDC_TCL := flow/scripts/handoff_sdc.tcl
$(HANDOFF)/cme_channel/cme_channel.%.sdc: HANDOFF_MACRO_LIBS = $(call sram_libs,$(CHANNEL_SRAMS))
$(HANDOFF)/cme_top/cme_top.%.sdc: HANDOFF_MACRO_LIBS = $(call sram_libs,$(TOP_SRAMS)) $(CHANNEL)/final/cme_channel_SS.lib

define handoff_sdc
$(HANDOFF)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc $(HANDOFF_SDC_TCL) \
  $(SIGNOFF_DIR)/$(1)$(GRADE_SUFFIX)/layout/final.odb $(SIGNOFF_DIR)/$(1)$(GRADE_SUFFIX)/parasitics/SS.spef $(2)
	@mkdir -p $$(@D) $(HANDOFF)/logs
	@echo "handoff sdc: $(1) $$*"
	@$(STAGE) DESIGN=$(1) MACRO_LIBS="$$(HANDOFF_MACRO_LIBS)" LAYOUT_DB=$(SIGNOFF_DIR)/$(1)$(GRADE_SUFFIX)/layout/final.odb \
	  SPEF=$(SIGNOFF_DIR)/$(1)$(GRADE_SUFFIX)/parasitics/SS.spef SDC=$$< SDC_OUT=$$@ \
	  $(OPENROAD) -no_init -no_splash -exit $(HANDOFF_SDC_TCL) > $(HANDOFF)/logs/sdc_$(1)_$$*.log 2>&1 \
	  || { tail -30 $(HANDOFF)/logs/sdc_$(1)_$$*.log; exit 1; }
endef
$(eval $(call handoff_sdc,cme_channel))
$(eval $(call handoff_sdc,cme_top,$(CHANNEL)/final/cme_channel_SS.lib))

# CLOCK INSERTION
# The insertion that the chip's clock tree balances against, per clock port
# and corner: the top timed flat through the partitions, and the partition
# alone from its own clock pins.
HANDOFF_CLOCK_TCL := flow/scripts/handoff_clock_report.tcl
HANDOFF_CLOCK_FILES := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(CORNERS),$(HANDOFF)/clocks/$(level)_$(corner).tsv))
HANDOFF_SIGNOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(SIGNOFF_DIR)/$(level)$(GRADE_SUFFIX)/layout/final.v \
  $(foreach corner,$(CORNERS),$(SIGNOFF_DIR)/$(level)$(GRADE_SUFFIX)/parasitics/$(corner).spef))

$(HANDOFF)/clocks/%.tsv: $(HANDOFF_CLOCK_TCL) flow/checks/flat_load.tcl constraints/cme_top.func.sdc \
  constraints/cme_channel.func.sdc $(HANDOFF_SIGNOFF_VIEWS)
	@mkdir -p $(@D) $(HANDOFF)/logs
	@echo "handoff clocks: $*"
	@$(STAGE) LEVEL=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) CORNER=$(lastword $(subst _, ,$*)) \
	  SIGNOFF_TOP=$(SIGNOFF_DIR)/$(TOP_SIGNOFF) SIGNOFF_CHANNEL=$(SIGNOFF_DIR)/$(CHANNEL_SIGNOFF) CLOCK_REPORT=$@ \
	  $(STA) -no_init -no_splash -exit $(HANDOFF_CLOCK_TCL) > $(HANDOFF)/logs/clocks_$*.log 2>&1 \
	  || { tail -30 $(HANDOFF)/logs/clocks_$*.log; exit 1; }

$(HANDOFF)/clock_insertion.rst: $(HANDOFF_CLOCK_FILES)
	CLOCK_TABLE=$@ CLOCK_FILES="$^" CLOCK_SOURCE="the sign-off runs in $(SIGNOFF_DIR)" \
	  $(STA) -no_init -no_splash -exit $(HANDOFF_CLOCK_TCL)

HANDOFF_FILES := $(HANDOFF)/skew_schedule.rst $(HANDOFF)/clock_insertion.rst \
  $(addprefix $(HANDOFF)/cme_channel/cme_channel,.gds .lef .v .pg.v .func.sdc .shift.sdc \
    $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef)) \
  $(addprefix $(HANDOFF)/cme_top/cme_top,.gds .v .pg.v .func.sdc .shift.sdc $(foreach corner,$(CORNERS),_$(corner).spef))

# SPARE CELLS
# Each level's spare cells, with their place and the clock of each flop, from
# the database that the level's GDS was written from.
HANDOFF_SPARES_TCL := flow/scripts/handoff_spares.tcl
$(HANDOFF)/cme_channel/cme_channel_spares.csv: $(CHANNEL)/final.odb
$(HANDOFF)/cme_top/cme_top_spares.csv: $(HANDOFF_TOP)/final.odb
$(HANDOFF)/%_spares.csv: $(HANDOFF_SPARES_TCL) flow/scripts/util.tcl
	@mkdir -p $(@D) $(HANDOFF)/logs
	@echo "handoff spares: $(notdir $*)"
	@SPARE_DB=$(filter %.odb,$^) SPARE_TABLE=$@ $(OPENROAD) -no_init -no_splash -exit $(HANDOFF_SPARES_TCL) \
	  > $(HANDOFF)/logs/spares_$(notdir $*).log 2>&1 || { tail -30 $(HANDOFF)/logs/spares_$(notdir $*).log; exit 1; }
HANDOFF_FILES += $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level)_spares.csv)

.PHONY: handoff handoff-check
handoff: $(HANDOFF_FILES)

# READ-BACK
# Every view is read back once: the GDS against the DEF, the abstract against
# the netlist, each SDC in a plain timer session, and the top timed on the
# partition's abstract and Liberty views beside the flat timing.
HANDOFF_CHECKS := $(HANDOFF)/checks
handoff-check: handoff
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; \
	$(PYTHON_EXE) flow/scripts/handoff_check_views.py --cell cme_channel --gds $(HANDOFF)/cme_channel/cme_channel.gds \
	  --def $(CHANNEL)/final.def --lef $(HANDOFF)/cme_channel/cme_channel.lef \
	  --netlist $(HANDOFF)/cme_channel/cme_channel.v --power-netlist $(HANDOFF)/cme_channel/cme_channel.pg.v \
	  | tee $(HANDOFF_CHECKS)/views_cme_channel.log || status=1; \
	$(PYTHON_EXE) flow/scripts/handoff_check_views.py --cell cme_top --gds $(HANDOFF)/cme_top/cme_top.gds \
	  --def $(HANDOFF_TOP)/final.def --partition cme_channel | tee $(HANDOFF_CHECKS)/views_cme_top.log || status=1; \
	for level in $(HANDOFF_LEVELS); do for mode in func shift; do \
	  DESIGN=$$level MODE=$$mode HANDOFF_DIR=$(HANDOFF) $(STA) -no_init -no_splash -exit flow/scripts/handoff_check_sdc.tcl \
	    > $(HANDOFF_CHECKS)/sdc_$${level}_$$mode.log 2>&1 || status=1; \
	  tail -n 1 $(HANDOFF_CHECKS)/sdc_$${level}_$$mode.log; \
	done; done; \
	for corner in SS FF; do \
	  CORNER=$$corner HANDOFF_DIR=$(HANDOFF) $(OPENROAD) -no_init -no_splash -exit flow/scripts/handoff_check_timing.tcl \
	    > $(HANDOFF_CHECKS)/views_timing_$$corner.log 2>&1 || status=1; \
	  grep -E '^(setup|hold) func' $(HANDOFF_CHECKS)/views_timing_$$corner.log || status=1; \
	  CORNER=$$corner MODE=func SIGNOFF_TOP=$(SIGNOFF_DIR)/$(TOP_SIGNOFF) SIGNOFF_CHANNEL=$(SIGNOFF_DIR)/$(CHANNEL_SIGNOFF) \
	    $(STA) -no_init -no_splash -exit flow/checks/flat_timing.tcl > $(HANDOFF_CHECKS)/flat_timing_$$corner.log 2>&1 || status=1; \
	  grep -E '^(setup|hold) func|^FLAT_TIMING' $(HANDOFF_CHECKS)/flat_timing_$$corner.log || status=1; \
	done; \
	exit $$status
