# flat timing of the top with every slice read as its netlist, one corner and mode a session
FLAT_BUILD ?= build/checks/flat_timing
FLAT_OUT ?= $(FLAT_BUILD)
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_SLICE_SPEF ?= $(SLICE_RESULTS)/6_final.spef
FLAT_PARASITICS ?= spef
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

$(FLAT_RUN_TARGETS): flat-timing-%:
	mkdir -p $(FLAT_OUT)
	$(call flat_liberty,$(subst slow,SLOW,$(subst fast,FAST,$(firstword $(subst -, ,$*))))) > $(FLAT_OUT)/$*.liberty
	FLAT_CORNER=$(firstword $(subst -, ,$*)) SIGNOFF_MODE=$(lastword $(subst -, ,$*)) \
	FLAT_LIBERTY_LIST=$(FLAT_OUT)/$*.liberty FLAT_FIGURES=$(FLAT_OUT)/$*.figures \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_MODULE=skomer_eye FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_BLOCK_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_BLOCK_MODULE=eye_slice FLAT_BLOCK_SPEF=$(FLAT_SLICE_SPEF) \
	FLAT_BLOCK_COUNT=$(FLAT_SLICE_COUNT) FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_SDC=$(FLAT_SDC) \
	sta -no_splash -threads $(FLAT_THREADS) -exit checks/flat_timing/flat_timing.tcl > $(FLAT_OUT)/$*.log 2>&1; \
	status=$$?; grep -E '^(FIGURE (setup|hold|skew)_|FAIL|note|FLAT TIMING)' $(FLAT_OUT)/$*.log; exit $$status

# bad inputs: the check passes on neither, and must fail for the reason given
FLAT_BAD = $(FLAT_BUILD)/bad
flat-timing-bad:
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)/broken_net $(FLAT_BAD)/missing_spef
	tclsh tests/cases/flat_timing_broken_net.tcl $(FLAT_SLICE_NETLIST) $(FLAT_BAD)/broken_net/eye_slice.v
	! $(FLAT_MAKE) flat-timing-slow-func FLAT_OUT=$(FLAT_BAD)/broken_net FLAT_SLICE_NETLIST=$(FLAT_BAD)/broken_net/eye_slice.v
	grep -q '^FAIL: .* leaf inputs unconnected' $(FLAT_BAD)/broken_net/slow-func.log
	! $(FLAT_MAKE) flat-timing-slow-func FLAT_OUT=$(FLAT_BAD)/missing_spef FLAT_PARASITICS=spef FLAT_SLICE_SPEF=$(FLAT_BAD)/missing_spef/6_final.spef
	grep -q "^FAIL: can't read '$(FLAT_BAD)/missing_spef/6_final.spef'" $(FLAT_BAD)/missing_spef/slow-func.log
	@echo "FLAT TIMING BAD INPUTS FAILED AS EXPECTED"
