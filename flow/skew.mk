# SKEW SCHEDULE
# Setup at SS comes first, because the hold run at FF reads the sinks that
# it picks from the skew folder. The target reads the sign-off folders as they
# are. Through the status files it would run both sign-off runs again.
SKEW_DIR ?= $(BUILD)/skew
.PHONY: skew-paths
skew-paths:
	@mkdir -p $(SKEW_DIR)
	@status=0; \
	for corner in SS FF; do \
	  CORNER=$$corner SKEW_DIR=$(SKEW_DIR) CHANNEL_VIEW_DIR=$(CHANNEL)/final $(OWN_CHECK_ENV) $(CHECK) SKEW_PATHS 1800 sta -no_init -no_splash -exit flow/checks/skew_paths.tcl \
	    > $(SKEW_DIR)/skew_paths.$$corner.log || status=1; \
	  tail -n 1 $(SKEW_DIR)/skew_paths.$$corner.log; \
	done; \
	exit $$status

# GRADE ESTIMATE
# Failing endpoints sorted by class at a core period (ESTIMATE_PERIOD_PS,
# the grade's by default), on sign-off runs' folders as they are: each level
# alone and the flat design, in both modes, at SS and FF. ESTIMATE_TOP,
# ESTIMATE_CHANNEL and ESTIMATE_VIEWS point it at other runs.
ESTIMATE_DIR ?= $(BUILD)/estimate
ESTIMATE_PERIOD_PS ?= $(CLOCK_PERIOD_PS)
ESTIMATE_TOP ?= $(SIGNOFF_DIR)/$(TOP_SIGNOFF)
ESTIMATE_CHANNEL ?= $(SIGNOFF_DIR)/$(CHANNEL_SIGNOFF)
ESTIMATE_VIEWS ?= $(CHANNEL)/final
.PHONY: grade-estimate
grade-estimate:
	@mkdir -p $(ESTIMATE_DIR)
	@status=0; \
	for level in cme_channel cme_top flat; do for mode in func shift; do for corner in SS FF; do \
	  LEVEL=$$level MODE=$$mode CORNER=$$corner CLOCK_PERIOD_PS=$(ESTIMATE_PERIOD_PS) \
	    SIGNOFF_TOP=$(ESTIMATE_TOP) SIGNOFF_CHANNEL=$(ESTIMATE_CHANNEL) CHANNEL_VIEW_DIR=$(ESTIMATE_VIEWS) \
	    timeout --kill-after=30 1800 sta -no_init -no_splash -exit flow/checks/grade_estimate.tcl \
	    > $(ESTIMATE_DIR)/$${level}_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(cme_|flat).*endpoints under|^GRADE_ESTIMATE' $(ESTIMATE_DIR)/$${level}_$${mode}_$$corner.log; \
	  tail -n 1 $(ESTIMATE_DIR)/$${level}_$${mode}_$$corner.log | grep -q '^GRADE_ESTIMATE DONE' || status=1; \
	done; done; done; \
	exit $$status

# HOLD COST OF THE OFFSETS
# The worst hold into each listed offset's sinks, at its level, in both modes
# at SS and FF, on the grade's sign-off runs as they are (design review G5).
OFFSET_HOLD_DIR ?= $(BUILD)/offset_hold
.PHONY: offset-hold
offset-hold:
	@mkdir -p $(OFFSET_HOLD_DIR)
	@status=0; \
	for level in cme_channel cme_top; do for mode in func shift; do for corner in SS FF; do \
	  LEVEL=$$level MODE=$$mode CORNER=$$corner CHANNEL_VIEW_DIR=$(CHANNEL)/final $(OWN_CHECK_ENV) \
	    $(CHECK) OFFSET_HOLD 1800 sta -no_init -no_splash -exit flow/checks/offset_hold.tcl \
	    > $(OFFSET_HOLD_DIR)/$${level}_$${mode}_$$corner.log || status=1; \
	  grep -E "^OFFSET_(ROW|HOLD)|rows timed|^registers with a clock edge" $(OFFSET_HOLD_DIR)/$${level}_$${mode}_$$corner.log; \
	done; done; done; \
	exit $$status
