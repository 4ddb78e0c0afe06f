# PLACEMENT FLOW OF THE THREE LEVELS
# Each stage keeps its database under build/flow/LEVEL and reruns only when the
# content of its inputs changed (flow/stage.sh). FLOW_CORES pins the threads.
FLOW_ROOT   := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_CORES ?= 6
export FLOW_CORES
# Each level's stages run on a thread count of their own, since the placer and
# router give the same result again only at the same count: the recorded
# layouts came from these counts.
lane_CORES    ?= 8
monitor_CORES ?= 6
slice_CORES   ?= 8

FLOW_STAGE = $(FLOW_ROOT)/stage.sh
FLOW_ORFS  = $(FLOW_ROOT)/orfs.sh
FLOW_RUNS  = $(FLOW_ROOT)/../runs

FLOW_SIGNOFF_JOBS ?= 4
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run (never in CI)
SIGNOFF_ARGS ?=

# STAGES OF A LEVEL
# LEVEL-place, -grt and -final also write their figures and pictures to runs/.
# LEVEL-eco repairs the last timing misses on the routed database, or passes
# it on unchanged when timing is met.
# LEVEL-abstract writes views of the placed level, LEVEL-views those of the
# final one, with one Liberty file for each corner.
define FLOW_LEVEL
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-check $(1)-abstract
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-views $(1)-signoff
$(1)-synth: $(3)
	FLOW_CORES=$($(1)_CORES) $(FLOW_STAGE) $(2) synth
$(1)-floorplan: $(1)-synth
	FLOW_CORES=$($(1)_CORES) $(FLOW_STAGE) $(2) floorplan
$(1)-place: $(1)-floorplan
	FLOW_CORES=$($(1)_CORES) $(FLOW_STAGE) $(2) place
	FLOW_CORES=$($(1)_CORES) $(FLOW_STAGE) $(2) report
	python3 $(FLOW_ROOT)/summarize.py $(2) $(FLOW_RUNS)
$(1)-check: $(1)-place
	FLOW_CORES=$($(1)_CORES) $(FLOW_ORFS) $(2) run RUN_SCRIPT=$(abspath $(FLOW_ROOT)/../scripts/check_floorplan.tcl) \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=3_place.odb
$(1)-abstract: $(1)-place
	for corner in slow typical fast; do \
	  FLOW_CORES=$($(1)_CORES) $(FLOW_ORFS) $(2) run RUN_SCRIPT=$(FLOW_ROOT)/lib/views.tcl RUN_LOG_NAME_STEM=abstract_$$$$corner \
	    TIMING_VIEWS=1 VIEW_SOURCE=3_place.odb VIEW_CORNER=$$$$corner VIEW_DIR=abstract || exit 1; \
	done
$(1)-cts: $(1)-place
	FLOW_CORES=$($(1)_CORES) $(FLOW_STAGE) $(2) cts
$(1)-grt: $(1)-cts
	FLOW_CORES=$($(1)_CORES) $(FLOW_STAGE) $(2) grt
	FLOW_CORES=$($(1)_CORES) $(FLOW_STAGE) $(2) grt_report
	python3 $(FLOW_ROOT)/summarize.py $(2) $(FLOW_RUNS) grt
$(1)-route: $(1)-grt
	FLOW_CORES=$($(1)_CORES) $(FLOW_STAGE) $(2) route
$(1)-eco: $(1)-route
	FLOW_CORES=$($(1)_CORES) $(FLOW_STAGE) $(2) eco
$(1)-final: $(1)-eco
	FLOW_CORES=$($(1)_CORES) $(FLOW_STAGE) $(2) final
	FLOW_CORES=$($(1)_CORES) $(FLOW_STAGE) $(2) vt
	FLOW_CORES=$($(1)_CORES) $(FLOW_STAGE) $(2) gds
	FLOW_CORES=$($(1)_CORES) $(FLOW_STAGE) $(2) final_report
	python3 $(FLOW_ROOT)/summarize.py $(2) $(FLOW_RUNS) final
$(1)-views: $(1)-final
	for corner in slow typical fast; do \
	  FLOW_CORES=$($(1)_CORES) $(FLOW_ORFS) $(2) run RUN_SCRIPT=$(FLOW_ROOT)/lib/views.tcl RUN_LOG_NAME_STEM=views_$$$$corner \
	    TIMING_VIEWS=1 VIEW_SOURCE=6_final.odb VIEW_CORNER=$$$$corner VIEW_DIR=views || exit 1; \
	done
	cp $(FLOW_BUILD)/$(2)/results/asap7/$(2)/base/6_final.gds $(FLOW_BUILD)/$(2)/views/$(2).gds
	cp $(FLOW_BUILD)/$(2)/results/asap7/$(2)/base/6_final.v $(FLOW_BUILD)/$(2)/views/$(2).v

# Sign-off of the level, then the project's own checks on its final layout.
# Every check runs, and the target fails if any of them failed.
$(1)-signoff: $(1)-final
	python3 $(abspath $(FLOW_ROOT)/../scripts/macro_power_views.py) --out $(abspath $(FLOW_ROOT)/../build/support/macro_views) \
	  $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeregfile_128x64.lib fakeram7_64x256.lib fakeram_256x64.lib)
	status=0; \
	signoff run signoff/$(2).toml -j $(FLOW_SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(2) || status=1; \
	FLOW_CORES=$($(1)_CORES) $(FLOW_ORFS) $(2) run RUN_SCRIPT=$(abspath $(FLOW_ROOT)/../scripts/check_floorplan.tcl) \
	  RUN_LOG_NAME_STEM=check_floorplan_final CHECK_ODB=6_final.odb || status=1; \
	CHECK_ODB=$(FLOW_BUILD)/$(2)/results/asap7/$(2)/base/6_final.odb \
	  openroad -no_init -exit $(abspath $(FLOW_ROOT)/../scripts/channel_check.tcl) || status=1; \
	CHECK_TOP=$(2) CHECK_PARTITIONS="$(5)" \
	  sta -no_splash -exit $(abspath $(FLOW_ROOT)/../scripts/clock_tree_check.tcl) || status=1; \
	python3 $(abspath $(FLOW_ROOT)/../scripts/scan_shift.py) --top $(2) --chains $(4) \
	  --work build/support/scan_shift/$(2) \
	  $(foreach level,$(2) $(5),$(FLOW_BUILD)/$(level)/results/asap7/$(level)/base/6_final.v) || status=1; \
	exit $$$$status
endef

FLOW_BUILD = $(abspath $(FLOW_ROOT)/../build/flow)

$(eval $(call FLOW_LEVEL,lane,alb_lane,,6))
$(eval $(call FLOW_LEVEL,monitor,alb_monitor,,6))
PARTITION_VIEWS ?= views
SLICE_PARTITIONS = $(if $(filter abstract,$(PARTITION_VIEWS)),lane-abstract monitor-abstract,lane-views monitor-views)
$(eval $(call FLOW_LEVEL,slice,alb_slice,$(SLICE_PARTITIONS),34,alb_lane alb_monitor))

.PHONY: flow-place flow-ci
flow-place: lane-place monitor-place slice-place

# CI: the lane through global placement, then the gates on its database
flow-ci:
	$(FLOW_STAGE) alb_lane synth
	$(FLOW_STAGE) alb_lane floorplan
	$(FLOW_STAGE) alb_lane gp
	$(FLOW_ORFS) alb_lane run RUN_SCRIPT=$(FLOW_ROOT)/lib/ci_checks.tcl \
	  RUN_LOG_NAME_STEM=ci_checks CHECK_ODB=3_3_place_gp.odb
	$(FLOW_ORFS) alb_lane run RUN_SCRIPT=$(abspath $(FLOW_ROOT)/../scripts/check_floorplan.tcl) \
	  RUN_LOG_NAME_STEM=check_floorplan_gp CHECK_ODB=3_3_place_gp.odb

# The floorplan check on a spoiled copy of the placed lane must fail on each fault
.PHONY: lane-check-selftest
lane-check-selftest: lane-place
	$(FLOW_ORFS) alb_lane run RUN_SCRIPT=$(FLOW_ROOT)/lib/spoil.tcl RUN_LOG_NAME_STEM=spoil
	! $(FLOW_ORFS) alb_lane run RUN_SCRIPT=$(abspath $(FLOW_ROOT)/../scripts/check_floorplan.tcl) \
	  RUN_LOG_NAME_STEM=check_spoiled CHECK_ODB=3_place_spoiled.odb MAX_ROUTING_LAYER=M7
	for item in "macro .*u_table" pin_sides routing_layers scan_chain scan_cover; do \
	  grep -q "^FAIL  $$item" $(FLOW_ROOT)/../build/flow/alb_lane/logs/asap7/alb_lane/base/check_spoiled.log \
	    || { echo "check_floorplan missed: $$item"; exit 1; }; \
	done

# The slice's floorplan check on a copy with one lane gap over 10 um must fail
.PHONY: slice-check-selftest
slice-check-selftest: slice-place
	$(FLOW_ORFS) alb_slice run RUN_SCRIPT=$(FLOW_ROOT)/lib/spoil_slice.tcl RUN_LOG_NAME_STEM=spoil
	! $(FLOW_ORFS) alb_slice run RUN_SCRIPT=$(abspath $(FLOW_ROOT)/../scripts/check_floorplan.tcl) \
	  RUN_LOG_NAME_STEM=check_spoiled CHECK_ODB=3_place_spoiled.odb
	grep -q "^FAIL  channels .*um between lanes" \
	  $(FLOW_ROOT)/../build/flow/alb_slice/logs/asap7/alb_slice/base/check_spoiled.log \
	  || { echo "check_floorplan missed the lane gap"; exit 1; }

include $(FLOW_ROOT)/alb_slice/slice.mk
