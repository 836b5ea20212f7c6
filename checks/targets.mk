# the requirements' targets that sign-off does not measure, from the final databases, netlists and the flat runs
TARGETS_BUILD ?= $(CHECKS_BUILD)/targets
TARGETS_OUT ?= $(TARGETS_BUILD)
TARGETS_SLICE_ODB ?= $(SLICE_RESULTS)/6_final.odb
TARGETS_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
TARGETS_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
TARGETS_SLICE_SPEF ?= $(SLICE_RESULTS)/6_final.spef
TARGETS_PARASITICS ?= spef
TARGETS_SLICE_SDC ?= flow/eye_slice/constraints.sdc
TARGETS_LATENCY_LOG ?= $(RESET_X_BUILD)/top.log
TARGETS_FLAT ?= $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/$(run).figures)
TARGETS_FLAT_INPUTS ?= $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF)

# limits from the requirements
TARGETS_CHANNEL_MAX = 12
TARGETS_SLICE_SKEW_MAX = 80
TARGETS_HIERARCHY_SKEW_MAX = 100
TARGETS_SLVT_MAX = 32
TARGETS_OUTLINE_MIN = 1.8
TARGETS_OUTLINE_MAX = 2.2
TARGETS_LATENCY_MAX = 5
TARGETS_SLICE_COUNT = 8

# the utilization target, its tolerance and the macro halo are the slice flow's own, as its floorplan check reads them
targets_setting = $$(sed -n 's/^$(1): //p' $(TARGETS_OUT)/slice.settings)

define targets_layout
	-LAYOUT_ODB=$(2) LAYOUT_FIGURES=$(3)/$(1)_layout.figures LAYOUT_BLOCK=eye_slice LAYOUT_MACRO_HALO=$(call targets_setting,MACRO_HALO) \
	openroad -exit -no_splash -threads 1 checks/targets/layout.tcl > $(3)/$(1)_layout.log 2>&1
endef

define targets_skew
	-$(call flat_liberty,$(2)) > $(TARGETS_OUT)/$(1).liberty
	-SKEW_CORNER=$(1) SKEW_FIGURES=$(TARGETS_OUT)/slice_skew_$(1).figures SKEW_LIBERTY_LIST=$(TARGETS_OUT)/$(1).liberty \
	SKEW_NETLIST=$(TARGETS_SLICE_NETLIST) SKEW_MODULE=eye_slice SKEW_PARASITICS=$(TARGETS_PARASITICS) SKEW_SPEF=$(TARGETS_SLICE_SPEF) \
	SKEW_SDC=$(TARGETS_SLICE_SDC) sta -no_splash -threads 1 -exit checks/targets/slice_skew.tcl > $(TARGETS_OUT)/slice_skew_$(1).log 2>&1
endef

define targets_judge
	TARGETS_SLICE_LAYOUT=$(TARGETS_OUT)/slice_layout.figures TARGETS_TOP_LAYOUT=$(1) \
	TARGETS_SLICE_SKEW="$(TARGETS_OUT)/slice_skew_slow.figures $(TARGETS_OUT)/slice_skew_fast.figures" \
	TARGETS_FLAT="$(TARGETS_FLAT)" TARGETS_FLAT_INPUTS="$(TARGETS_FLAT_INPUTS)" TARGETS_LATENCY_LOG=$(2) \
	TARGETS_UTILIZATION=$(call targets_setting,SLICE_UTILIZATION) TARGETS_UTILIZATION_TOLERANCE=$(call targets_setting,UTILIZATION_TOLERANCE) \
	TARGETS_CHANNEL_MAX=$(TARGETS_CHANNEL_MAX) TARGETS_SLICE_SKEW_MAX=$(TARGETS_SLICE_SKEW_MAX) \
	TARGETS_HIERARCHY_SKEW_MAX=$(TARGETS_HIERARCHY_SKEW_MAX) TARGETS_SLVT_MAX=$(TARGETS_SLVT_MAX) \
	TARGETS_OUTLINE_MIN=$(TARGETS_OUTLINE_MIN) TARGETS_OUTLINE_MAX=$(TARGETS_OUTLINE_MAX) \
	TARGETS_LATENCY_MAX=$(TARGETS_LATENCY_MAX) TARGETS_SLICE_COUNT=$(TARGETS_SLICE_COUNT) \
	tclsh checks/targets/targets.tcl > $(3)
endef

.PHONY: targets targets-bad

# every step leaves its figures or none, and the judge fails on what is missing
targets:
	mkdir -p $(TARGETS_OUT)
	rm -f $(TARGETS_OUT)/*.figures $(TARGETS_OUT)/*.liberty $(TARGETS_OUT)/slice.settings
	-$(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/eye_slice/config.mk \
		print-SLICE_UTILIZATION print-UTILIZATION_TOLERANCE print-MACRO_HALO > $(TARGETS_OUT)/slice.settings
	$(call targets_layout,slice,$(TARGETS_SLICE_ODB),$(TARGETS_OUT))
	$(call targets_layout,top,$(TARGETS_TOP_ODB),$(TARGETS_OUT))
	$(call targets_skew,slow,SLOW)
	$(call targets_skew,fast,FAST)
	$(call targets_judge,$(TARGETS_OUT)/top_layout.figures,$(TARGETS_LATENCY_LOG),$(TARGETS_OUT)/targets.log); \
	status=$$?; cat $(TARGETS_OUT)/targets.log; exit $$status

# bad inputs, after a run of targets: each must fail, and on its own line
TARGETS_BAD = $(TARGETS_BUILD)/bad
targets-bad:
	rm -rf $(TARGETS_BAD)
	mkdir -p $(TARGETS_BAD)
	CASE_ODB=$(TARGETS_TOP_ODB) CASE_OUTPUT=$(TARGETS_BAD)/slice_moved.odb \
	openroad -exit -no_splash -threads 1 tests/cases/targets_slice_moved.tcl > $(TARGETS_BAD)/slice_moved_odb.log 2>&1
	$(call targets_layout,top,$(TARGETS_BAD)/slice_moved.odb,$(TARGETS_BAD))
	! $(call targets_judge,$(TARGETS_BAD)/top_layout.figures,$(TARGETS_LATENCY_LOG),$(TARGETS_BAD)/slice_moved.log)
	grep -E '^FAIL +channels between slices +[0-9.]+ um' $(TARGETS_BAD)/slice_moved.log
	! $(call targets_judge,$(TARGETS_OUT)/top_layout.figures,tests/cases/targets_latency_six.log,$(TARGETS_BAD)/latency_six.log)
	grep -E '^FAIL +pass-through latency +6 cycles' $(TARGETS_BAD)/latency_six.log
	! $(call targets_judge,$(TARGETS_OUT)/top_layout.figures,tests/cases/targets_latency_varies.log,$(TARGETS_BAD)/latency_varies.log)
	grep -E '^FAIL +pass-through latency +4, 5 cycles' $(TARGETS_BAD)/latency_varies.log
	! $(call targets_judge,$(TARGETS_OUT)/top_layout.figures,$(TARGETS_BAD)/absent.log,$(TARGETS_BAD)/latency_absent.log)
	grep -E '^FAIL +pass-through latency +no log' $(TARGETS_BAD)/latency_absent.log
	@echo "TARGETS BAD INPUTS FAILED AS EXPECTED"
