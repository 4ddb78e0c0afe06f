# Kaposvar-ALB build and check targets
SHELL        := /bin/bash
LEVELS       := alb_lane alb_monitor alb_slice
SIGNOFF_JOBS ?= 4
RESULTS       = build/flow/$(1)/results/asap7/$(1)/base

-include flow/flow.mk

.PHONY: ci ci-function ci-layout lock lint macro-views bench coverage mutants four-state early early-lane early-monitor early-slice signoff

# CI
# Function checks and the layout checks run side by side.
ci: lock
	$(MAKE) -j2 ci-function ci-layout

ci-function: bench coverage mutants four-state handoff-selftest

ci-layout: flow-ci early

lock:
	signoff lock

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module alb_slice rtl/*.v model/macros/*.v model/cells/*.v

# SRAM VIEWS FOR SIGN-OFF
# The kit's SRAM Liberty without its power figures; the configurations give
# the specification's power for each SRAM instead.
MACRO_LIBS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeregfile_128x64.lib fakeram7_64x256.lib fakeram_256x64.lib)
macro-views:
	python3 scripts/macro_power_views.py --out build/support/macro_views $(MACRO_LIBS)

# FUNCTION
bench: macro-views
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/$$level.bench || exit 1; \
	done

coverage: macro-views
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/$$level.coverage || exit 1; \
	done

mutants: macro-views
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/$$level.mutants || exit 1; \
	done

four-state:
	bash tests/four_state.sh
	! bash tests/four_state.sh --no-reset

# EARLY CONSTRAINT CHECKS
# The lane on its database at global placement (from flow-ci), the monitor on
# its synthesized netlist, and the top on a netlist of its own logic with the
# partitions as black boxes.
early: early-lane early-monitor early-slice

early-lane: flow-ci macro-views
	signoff run signoff/alb_lane.toml --early $(call RESULTS,alb_lane)/3_3_place_gp.odb \
	  -j $(SIGNOFF_JOBS) --out build/signoff/alb_lane.early

early-monitor: macro-views
	flow/stage.sh alb_monitor synth
	signoff run signoff/alb_monitor.toml --early $(call RESULTS,alb_monitor)/1_2_yosys.v \
	  -j $(SIGNOFF_JOBS) --out build/signoff/alb_monitor.early

early-slice: macro-views
	mkdir -p build/early
	EARLY_NETLIST=build/early/alb_slice.v yosys -q -c scripts/synth_top_early.tcl > build/early/synth.log
	signoff run signoff/alb_slice.toml --early build/early/alb_slice.v \
	  -D lane_views=build/early/none -D monitor_views=build/early/none \
	  -j $(SIGNOFF_JOBS) --out build/signoff/alb_slice.early

# SIGN-OFF
# Every level from its RTL to GDS, the signoff command and the project's own
# checks on each, then flat timing across the hierarchy. Once the partitions'
# views exist, the slice is built while the partitions are signed off (a flow
# that needs a level's folder while another holds it waits for it). Every
# part runs, and the target fails if any of them failed.
signoff:
	@status=0; \
	$(MAKE) -j2 lane-views monitor-views || { echo "signoff: partition views failed"; status=1; }; \
	$(MAKE) -j2 signoff-partitions slice-final || { echo "signoff: partitions or slice-final failed"; status=1; }; \
	for target in slice-signoff slice-flat; do \
	  $(MAKE) $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

.PHONY: signoff-partitions
signoff-partitions:
	@status=0; \
	for target in lane-signoff monitor-signoff; do \
	  $(MAKE) $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

# HAND-OFF
# Views of every level from its final routed database, each read back once
# (scripts/handoff/handoff.mk). Every tool session runs on one thread, so
# HANDOFF_JOBS is also the thread count.
HANDOFF_JOBS ?= 4
.PHONY: handoff handoff-selftest
handoff:
	$(MAKE) -j$(HANDOFF_JOBS) -f scripts/handoff/handoff.mk

# The read-back checks on intact and damaged views of a small case, which
# needs no layout
handoff-selftest:
	scripts/handoff/damaged_views.sh
