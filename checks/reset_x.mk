RESET_X_BUILD = $(CHECKS_BUILD)/reset_x
RESET_X_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
RESET_X_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
RESET_X_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_X_PYTHON ?= $(or $(PYTHON_EXE),python3)
RESET_X_SLICE_TIME ?= 20m
RESET_X_TOP_TIME ?= 2h
RESET_X_SOURCES = rtl/lib/fakeregfile_128x64.sv checks/reset_x/control_monitor.sv

# the slice of revision stop has the stop's input and flag as ports, which its testbench then drives and watches
RESET_X_REVISION = $(if $(filter stop,$(VARIANT)),stop,base)
RESET_X_DEFINES = $(if $(filter stop,$(RESET_X_REVISION)),-DREVISION_STOP)

.PHONY: reset-x-slice reset-x-top reset-x-bad reset-x-latency-bad reset-x-placed

# the kit models only its RVT cells, so the L and SL models are renamed copies
$(RESET_X_BUILD)/cells.f:
	rm -rf $(RESET_X_BUILD)/cells
	mkdir -p $(RESET_X_BUILD)/cells
	for model in $(RESET_X_KIT_MODELS)/asap7sc7p5t_*.v $(RESET_X_KIT_MODELS)/empty.v; do \
	  name=$$(basename $$model .v) && \
	  cp $$model $(RESET_X_BUILD)/cells/$$name.v && \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(RESET_X_BUILD)/cells/$${name}_L.v && \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(RESET_X_BUILD)/cells/$${name}_SL.v || exit 1; \
	done
	test $$(ls $(RESET_X_BUILD)/cells/*.v | wc -l) -eq 18
	ls $(RESET_X_BUILD)/cells/*.v | sed 's/^/-l /' > $@

# a slice of revision stop also compiles without the define, with ctl_stop left floating, so the ports are checked first
define reset_x_revision
	grep -q '^ *input ctl_stop;' $(1) && revision=stop || revision=base; \
	[ $$revision = $(RESET_X_REVISION) ] || { echo "FAIL: $(1) is a slice of revision $$revision, the check was asked for $(RESET_X_REVISION)"; exit 1; }
endef

# compile and run one testbench: run folder, testbench, netlists, time limit
define reset_x_run
	iverilog -g2012 $(RESET_X_DEFINES) -s $(2) -o $(1)/sim.vvp -f $(RESET_X_BUILD)/cells.f $(RESET_X_SOURCES) checks/reset_x/$(2).sv $(3) > $(1)/compile.log 2>&1 || { grep -v sorry $(1)/compile.log; exit 1; }
	start=$$(date +%s); timeout $(4) vvp -N $(1)/sim.vvp > $(1)/sim.log 2>&1; echo "vvp exit $$? after $$(( $$(date +%s) - start )) s" > $(1)/status
	grep -E '^(RUN|FIGURE|PASS_THROUGH|OUTPUT|SIMULATION)' $(1)/sim.log || true
	cat $(1)/status
endef

reset-x-slice: $(RESET_X_BUILD)/cells.f
	mkdir -p $(RESET_X_BUILD)/slice
	$(RESET_X_PYTHON) checks/reset_x/prepare_netlist.py $(RESET_X_SLICE_NETLIST) $(RESET_X_BUILD)/slice/eye_slice.v
	$(call reset_x_revision,$(RESET_X_BUILD)/slice/eye_slice.v)
	$(call reset_x_run,$(RESET_X_BUILD)/slice,eye_slice_tb,$(RESET_X_BUILD)/slice/eye_slice.v,$(RESET_X_SLICE_TIME))
	grep -qx 'vvp exit 0 .*' $(RESET_X_BUILD)/slice/status
	tail -n 1 $(RESET_X_BUILD)/slice/sim.log | grep -qx 'SIMULATION X CHECK PASS'

# the top's run also measures the pass-through latency, and top.log keeps its figure for the targets check
reset-x-top: $(RESET_X_BUILD)/cells.f
	rm -f $(RESET_X_BUILD)/top.log
	mkdir -p $(RESET_X_BUILD)/top
	$(RESET_X_PYTHON) checks/reset_x/prepare_netlist.py $(RESET_X_TOP_NETLIST) $(RESET_X_BUILD)/top/skomer_eye.v
	$(RESET_X_PYTHON) checks/reset_x/prepare_netlist.py $(RESET_X_SLICE_NETLIST) $(RESET_X_BUILD)/top/eye_slice.v
	$(call reset_x_revision,$(RESET_X_BUILD)/top/eye_slice.v)
	$(call reset_x_run,$(RESET_X_BUILD)/top,skomer_eye_tb,$(RESET_X_BUILD)/top/skomer_eye.v $(RESET_X_BUILD)/top/eye_slice.v,$(RESET_X_TOP_TIME))
	cp $(RESET_X_BUILD)/top/sim.log $(RESET_X_BUILD)/top.log
	grep -qx 'vvp exit 0 .*' $(RESET_X_BUILD)/top/status
	grep -q '^FIGURE pass_through_latency_cycles [0-9]' $(RESET_X_BUILD)/top/sim.log
	grep -q '^PASS_THROUGH LATENCY PASS' $(RESET_X_BUILD)/top/sim.log
	tail -n 1 $(RESET_X_BUILD)/top/sim.log | grep -qx 'SIMULATION X CHECK PASS'

# the slice with an output's flop cut off from its reset must fail, and on that output:
# run folder, output, the case's option, the expected failure
define reset_x_unreset
	mkdir -p $(1)
	$(RESET_X_PYTHON) tests/cases/reset_x_unreset.py $(RESET_X_SLICE_NETLIST) $(2) $(1)/unreset.v $(3)
	$(RESET_X_PYTHON) checks/reset_x/prepare_netlist.py $(1)/unreset.v $(1)/eye_slice.v
	$(call reset_x_revision,$(1)/eye_slice.v)
	$(call reset_x_run,$(1),eye_slice_tb,$(1)/eye_slice.v,$(RESET_X_SLICE_TIME))
	grep -qx 'vvp exit 1 .*' $(1)/status
	grep -q '^OUTPUT $(2) .* FAIL $(4)' $(1)/sim.log
	tail -n 1 $(1)/sim.log | grep -qx 'SIMULATION X CHECK FAIL'
endef

# swp_valid in each revision, the stop's flag unknown and stuck at 1 in revision stop, then the slice taken for the other revision
RESET_X_OTHER = $(if $(filter stop,$(RESET_X_REVISION)),base,stop)
reset-x-bad: $(RESET_X_BUILD)/cells.f
	$(call reset_x_unreset,$(RESET_X_BUILD)/bad,swp_valid,,first unknown)
ifeq ($(RESET_X_REVISION),stop)
	$(call reset_x_unreset,$(RESET_X_BUILD)/bad_flag,upd_saturated,,first unknown)
	$(call reset_x_unreset,$(RESET_X_BUILD)/bad_flag_high,upd_saturated,high,high in)
endif
	! $(MAKE) --no-print-directory reset-x-slice RESET_X_REVISION=$(RESET_X_OTHER) RESET_X_BUILD=$(RESET_X_BUILD)/bad/other > $(RESET_X_BUILD)/bad/other.log 2>&1
	grep '^FAIL: .* is a slice of revision $(RESET_X_REVISION), the check was asked for $(RESET_X_OTHER)$$' $(RESET_X_BUILD)/bad/other.log
	@echo "RESET X BAD INPUT FAILS AS EXPECTED"

# the top with one pass-through bit a cycle early must fail the latency check
reset-x-latency-bad: $(RESET_X_BUILD)/cells.f
	mkdir -p $(RESET_X_BUILD)/latency_bad
	$(RESET_X_PYTHON) tests/cases/reset_x_early_bit.py $(RESET_X_TOP_NETLIST) 'smp_out_data[0]' $(RESET_X_BUILD)/latency_bad/early_bit.v
	$(RESET_X_PYTHON) checks/reset_x/prepare_netlist.py $(RESET_X_BUILD)/latency_bad/early_bit.v $(RESET_X_BUILD)/latency_bad/skomer_eye.v
	$(RESET_X_PYTHON) checks/reset_x/prepare_netlist.py $(RESET_X_SLICE_NETLIST) $(RESET_X_BUILD)/latency_bad/eye_slice.v
	$(call reset_x_revision,$(RESET_X_BUILD)/latency_bad/eye_slice.v)
	$(call reset_x_run,$(RESET_X_BUILD)/latency_bad,skomer_eye_tb,$(RESET_X_BUILD)/latency_bad/skomer_eye.v $(RESET_X_BUILD)/latency_bad/eye_slice.v,$(RESET_X_TOP_TIME))
	grep -qx 'vvp exit 1 .*' $(RESET_X_BUILD)/latency_bad/status
	grep -q '^PASS_THROUGH LATENCY FAIL' $(RESET_X_BUILD)/latency_bad/sim.log
	@echo "RESET X LATENCY BAD INPUT FAILS AS EXPECTED"

# netlists of the placed databases, for a run before routing:
# make reset-x-top RESET_X_SLICE_NETLIST=build/checks/reset_x/placed/eye_slice.v RESET_X_TOP_NETLIST=build/checks/reset_x/placed/skomer_eye.v
RESET_X_SLICE_ODB ?= $(SLICE_RESULTS)/3_place.odb
RESET_X_TOP_ODB ?= $(TOP_RESULTS)/3_place.odb

reset-x-placed:
	mkdir -p $(RESET_X_BUILD)/placed
	cp $(RESET_X_SLICE_ODB) $(RESET_X_BUILD)/placed/eye_slice.odb
	cp $(RESET_X_TOP_ODB) $(RESET_X_BUILD)/placed/skomer_eye.odb
	NETLIST_ODB=$(RESET_X_BUILD)/placed/eye_slice.odb NETLIST_OUT=$(RESET_X_BUILD)/placed/eye_slice.v openroad -exit -no_splash -threads 1 checks/reset_x/write_netlist.tcl > $(RESET_X_BUILD)/placed/eye_slice.log 2>&1
	NETLIST_ODB=$(RESET_X_BUILD)/placed/skomer_eye.odb NETLIST_OUT=$(RESET_X_BUILD)/placed/skomer_eye.v openroad -exit -no_splash -threads 1 checks/reset_x/write_netlist.tcl > $(RESET_X_BUILD)/placed/skomer_eye.log 2>&1
	grep -q '^NETLIST WRITTEN' $(RESET_X_BUILD)/placed/eye_slice.log
	grep -q '^NETLIST WRITTEN' $(RESET_X_BUILD)/placed/skomer_eye.log
