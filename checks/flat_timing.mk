# flat timing of the top with every slice read as its netlist, one corner and mode a session
FLAT_BUILD ?= $(CHECKS_BUILD)/flat_timing
FLAT_OUT ?= $(FLAT_BUILD)
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_SLICE_SPEF ?= $(SLICE_RESULTS)/6_final.spef
FLAT_PARASITICS ?= spef
FLAT_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLAT_SPEF ?= $(FLAT_OUT)/flat.spef
FLAT_STITCHED_NETS ?= $(FLAT_OUT)/stitched.nets
FLAT_STITCH_FIGURES ?= $(FLAT_OUT)/stitch.figures
FLAT_SDC ?= flow/skomer_eye/constraints.sdc
FLAT_SLICE_COUNT ?= 8
FLAT_THREADS ?= 1
FLAT_RUNS = slow-func slow-shift fast-func fast-shift
FLAT_RUN_TARGETS = $(addprefix flat-timing-,$(FLAT_RUNS))
FLAT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# standard cells of every Vt and the register file, as the slice's flow lists them for a corner (SLOW or FAST)
flat_liberty = $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/eye_slice/config.mk \
	print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p' | tr ' ' '\n' | sed '/^$$/d'

.PHONY: flat-timing flat-timing-bad $(FLAT_RUN_TARGETS)

# each run leaves its figures, and the summary fails on a run that left none
flat-timing:
	mkdir -p $(FLAT_OUT)
	-$(FLAT_MAKE) -k $(FLAT_RUN_TARGETS)
	tclsh checks/flat_timing/summary.tcl $(FLAT_OUT) $(FLAT_RUNS) > $(FLAT_OUT)/summary.log; status=$$?; cat $(FLAT_OUT)/summary.log; exit $$status

# one SPEF for the flat design, the top's with the slice's in each instance, and every net that crosses a slice pin stitched
# a missing input is left to the generator, which fails on it by name
$(FLAT_OUT)/flat.spef: $(wildcard $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF)) checks/flat_timing/stitch_spef.py
	mkdir -p $(@D)
	rm -f $@ $(@D)/stitched.nets $(@D)/stitch.figures
	$(FLAT_PYTHON) checks/flat_timing/stitch_spef.py $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF) eye_slice $@ \
	$(@D)/stitched.nets $(@D)/stitch.figures > $(@D)/stitch.log 2>&1; \
	status=$$?; cat $(@D)/stitch.log; exit $$status

$(FLAT_RUN_TARGETS): flat-timing-%: $(if $(filter spef,$(FLAT_PARASITICS)),$(FLAT_SPEF))
	mkdir -p $(FLAT_OUT)
	$(call flat_liberty,$(subst slow,SLOW,$(subst fast,FAST,$(firstword $(subst -, ,$*))))) > $(FLAT_OUT)/$*.liberty
	FLAT_CORNER=$(firstword $(subst -, ,$*)) SIGNOFF_MODE=$(lastword $(subst -, ,$*)) \
	FLAT_LIBERTY_LIST=$(FLAT_OUT)/$*.liberty FLAT_FIGURES=$(FLAT_OUT)/$*.figures \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_MODULE=skomer_eye FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_BLOCK_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_BLOCK_MODULE=eye_slice FLAT_BLOCK_SPEF=$(FLAT_SLICE_SPEF) \
	FLAT_BLOCK_COUNT=$(FLAT_SLICE_COUNT) FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_SDC=$(FLAT_SDC) \
	FLAT_SPEF=$(FLAT_SPEF) FLAT_STITCHED_NETS=$(FLAT_STITCHED_NETS) FLAT_STITCH_FIGURES=$(FLAT_STITCH_FIGURES) \
	sta -no_splash -threads $(FLAT_THREADS) -exit checks/flat_timing/flat_timing.tcl > $(FLAT_OUT)/$*.log 2>&1; \
	status=$$?; grep -E '^(FIGURE (setup|hold|skew|stitched)_|FAIL|note|FLAT TIMING)' $(FLAT_OUT)/$*.log; exit $$status

# bad inputs: the check passes on none, and must fail for the reason given
FLAT_BAD = $(FLAT_BUILD)/bad
flat-timing-bad: $(FLAT_BUILD)/flat.spef
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)/broken_net $(FLAT_BAD)/missing_spef $(FLAT_BAD)/unstitched_net $(FLAT_BAD)/lost_coupling
	tclsh tests/cases/flat_timing_broken_net.tcl $(FLAT_SLICE_NETLIST) $(FLAT_BAD)/broken_net/eye_slice.v
	! $(FLAT_MAKE) flat-timing-slow-func FLAT_OUT=$(FLAT_BAD)/broken_net FLAT_SLICE_NETLIST=$(FLAT_BAD)/broken_net/eye_slice.v \
	FLAT_SPEF=$(FLAT_BUILD)/flat.spef FLAT_STITCHED_NETS=$(FLAT_BUILD)/stitched.nets FLAT_STITCH_FIGURES=$(FLAT_BUILD)/stitch.figures
	grep -q '^FAIL: .* leaf inputs unconnected' $(FLAT_BAD)/broken_net/slow-func.log
	! $(FLAT_MAKE) $(FLAT_BAD)/missing_spef/flat.spef FLAT_OUT=$(FLAT_BAD)/missing_spef FLAT_SLICE_SPEF=$(FLAT_BAD)/missing_spef/6_final.spef
	grep -q "^FAIL: can't read '$(FLAT_BAD)/missing_spef/6_final.spef'" $(FLAT_BAD)/missing_spef/stitch.log
	$(FLAT_PYTHON) tests/cases/flat_timing_unstitched_net.py $(FLAT_TOP_SPEF) eye_slice $(FLAT_BAD)/unstitched_net/6_final.spef
	! $(FLAT_MAKE) $(FLAT_BAD)/unstitched_net/flat.spef FLAT_OUT=$(FLAT_BAD)/unstitched_net FLAT_TOP_SPEF=$(FLAT_BAD)/unstitched_net/6_final.spef
	grep -q '^FAIL: 1 block port nets not stitched to a top net' $(FLAT_BAD)/unstitched_net/stitch.log
	$(FLAT_PYTHON) tests/cases/flat_timing_lost_coupling.py $(FLAT_BUILD)/flat.spef eye_slice $(FLAT_BAD)/lost_coupling/flat.spef
	! $(FLAT_MAKE) flat-timing-slow-func FLAT_OUT=$(FLAT_BAD)/lost_coupling FLAT_SPEF=$(FLAT_BAD)/lost_coupling/flat.spef \
	FLAT_STITCHED_NETS=$(FLAT_BUILD)/stitched.nets FLAT_STITCH_FIGURES=$(FLAT_BUILD)/stitch.figures
	grep -q '^FAIL: 1 stitched nets read without all their capacitance' $(FLAT_BAD)/lost_coupling/slow-func.log
	@echo "FLAT TIMING BAD INPUTS FAILED AS EXPECTED"
