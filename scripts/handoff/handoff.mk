# HAND-OFF VIEWS OF EVERY LEVEL
# Run from the repository's root by 'make handoff'. Every tool session runs on
# one thread, so the job count is the thread count.
HANDOFF_DIR ?= build/handoff
PYTHON_EXE  ?= python3
export HANDOFF_DIR

# The commit at the start, since others may commit during the run
HANDOFF_COMMIT := $(shell git rev-parse HEAD)
export HANDOFF_COMMIT

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set)
endif

H        := $(HANDOFF_DIR)
CORNERS  := slow typical fast
MODES    := func shift
OPENROAD := openroad -no_splash -no_init -threads 1 -exit
STA      := sta -no_splash -threads 1 -exit
results   = build/flow/$(1)/results/asap7/$(1)/base

# A tool session with its log, whose end is shown when it fails
session = $(2) > $(1) 2>&1 || { tail -n 15 $(1); echo "handoff: failed, see $(1)"; exit 1; }

.DELETE_ON_ERROR:
.PHONY: all FORCE
all: $(foreach level,alb_lane alb_monitor alb_slice,$(H)/$(level)/manifest.txt)

# ONE LEVEL
# $(1) level, $(2) its partitions, $(3) the budget table where the level has one
define HANDOFF_LEVEL
$(H)/$(1)/work/inputs.sha256: FORCE
	scripts/handoff/inputs.sh $(1) $$@

# Abstract, netlists, parasitics and the GDS
$(H)/$(1)/work/layout.done: $(H)/$(1)/work/inputs.sha256
	rm -f $(H)/$(1)/manifest.txt $(H)/$(1)/work/*.pass
	$$(call session,$(H)/$(1)/work/layout.log,HANDOFF_LEVEL=$(1) \
	  HANDOFF_RESULTS=$(call results,$(1)) $(OPENROAD) scripts/handoff/layout_views.tcl)
	cp $(call results,$(1))/6_final.gds $(H)/$(1)/$(1).gds
	touch $$@

# Constraints of each mode, resolved to plain numbers
$(foreach mode,$(MODES),
$(H)/$(1)/$(1)_$(mode).sdc: $(H)/$(1)/work/layout.done $(foreach p,$(2),$(H)/$(p)/manifest.txt)
	$$(call session,$(H)/$(1)/work/constraints_$(mode).log,HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(mode) \
	  HANDOFF_RESULTS=$(call results,$(1)) $(OPENROAD) scripts/handoff/constraints.tcl)
)

# Timing model of each corner, one session a corner
$(foreach corner,$(CORNERS),
$(H)/$(1)/$(1)_$(corner).lib: $(H)/$(1)/$(1)_shift.sdc $(H)/$(1)/work/layout.done $(foreach p,$(2),$(H)/$(p)/manifest.txt)
	$$(call session,$(H)/$(1)/work/model_$(corner).log,HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(corner) \
	  $(STA) scripts/handoff/model.tcl)
)

# READ-BACK
$(H)/$(1)/work/layout_check.pass: $(H)/$(1)/work/layout.done $(foreach p,$(2),$(H)/$(p)/work/layout.done)
	$$(call session,$(H)/$(1)/work/layout_check.log,$(PYTHON_EXE) scripts/handoff/layout_check.py $(1) \
	  --gds $(H)/$(1)/$(1).gds --lef $(H)/$(1)/$(1).lef $(foreach p,$(2),--partition $(p)=$(H)/$(p)/$(p).gds))
	touch $$@

$(H)/$(1)/work/lef_check.pass: $(H)/$(1)/work/layout.done $(foreach p,$(2),$(H)/$(p)/work/layout.done)
	$$(call session,$(H)/$(1)/work/lef_check.log,HANDOFF_LEVEL=$(1) $(OPENROAD) scripts/handoff/lef_check.tcl)
	touch $$@

$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),
$(H)/$(1)/work/timing_$(mode)_$(corner).pass: $(H)/$(1)/$(1)_$(mode).sdc $(foreach p,$(2),$(H)/$(p)/manifest.txt)
	$$(call session,$(H)/$(1)/work/timing_$(mode)_$(corner).log,HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(mode) \
	  HANDOFF_CORNER=$(corner) $(STA) scripts/handoff/timing_check.tcl)
	touch $$@
))

# The netlist's clock-to-output arrivals, which each model must reproduce
$(foreach corner,$(CORNERS),
$(H)/$(1)/work/arrivals_$(corner).txt: $(H)/$(1)/$(1)_shift.sdc $(H)/$(1)/work/layout.done $(foreach p,$(2),$(H)/$(p)/manifest.txt)
	$$(call session,$(H)/$(1)/work/arrivals_$(corner).log,HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(corner) \
	  $(STA) scripts/handoff/arrivals.tcl)
)

$(foreach corner,$(CORNERS),
$(H)/$(1)/work/model_check_$(corner).pass: $(H)/$(1)/$(1)_$(corner).lib $(H)/$(1)/work/arrivals_$(corner).txt
	$$(call session,$(H)/$(1)/work/model_check_$(corner).log,HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(corner) \
	  $(STA) scripts/handoff/model_check.tcl)
	touch $$@
)

$(H)/$(1)/budgets.rst: $(H)/$(1)/work/inputs.sha256
	cp doc/budgets.rst $$@

# MANIFEST
# Written last, once every view has been read back
$(H)/$(1)/manifest.txt: $(H)/$(1)/work/layout_check.pass $(H)/$(1)/work/lef_check.pass \
  $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(H)/$(1)/work/timing_$(mode)_$(corner).pass)) \
  $(foreach corner,$(CORNERS),$(H)/$(1)/work/model_check_$(corner).pass) $(3)
	scripts/handoff/manifest.sh $(1) $(H)/$(1)
endef

$(eval $(call HANDOFF_LEVEL,alb_lane,,$(H)/alb_lane/budgets.rst))
$(eval $(call HANDOFF_LEVEL,alb_monitor,,$(H)/alb_monitor/budgets.rst))
$(eval $(call HANDOFF_LEVEL,alb_slice,alb_lane alb_monitor,))
