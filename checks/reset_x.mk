RESET_X_BUILD = build/checks/reset_x
RESET_X_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
RESET_X_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
RESET_X_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_X_PYTHON ?= $(or $(PYTHON_EXE),python3)
RESET_X_SLICE_TIME ?= 20m
RESET_X_TOP_TIME ?= 2h
RESET_X_SOURCES = rtl/lib/fakeregfile_128x64.sv checks/reset_x/control_monitor.sv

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

# compile and run one testbench: run folder, testbench, netlists, time limit
define reset_x_run
	iverilog -g2012 -s $(2) -o $(1)/sim.vvp -f $(RESET_X_BUILD)/cells.f $(RESET_X_SOURCES) checks/reset_x/$(2).sv $(3) > $(1)/compile.log 2>&1 || { grep -v sorry $(1)/compile.log; exit 1; }
	start=$$(date +%s); timeout $(4) vvp -N $(1)/sim.vvp > $(1)/sim.log 2>&1; echo "vvp exit $$? after $$(( $$(date +%s) - start )) s" > $(1)/status
	grep -E '^(RUN|FIGURE|PASS_THROUGH|OUTPUT|SIMULATION)' $(1)/sim.log || true
	cat $(1)/status
endef

reset-x-slice: $(RESET_X_BUILD)/cells.f
	mkdir -p $(RESET_X_BUILD)/slice
	$(RESET_X_PYTHON) checks/reset_x/prepare_netlist.py $(RESET_X_SLICE_NETLIST) $(RESET_X_BUILD)/slice/eye_slice.v
	$(call reset_x_run,$(RESET_X_BUILD)/slice,eye_slice_tb,$(RESET_X_BUILD)/slice/eye_slice.v,$(RESET_X_SLICE_TIME))
	grep -qx 'vvp exit 0 .*' $(RESET_X_BUILD)/slice/status
	tail -n 1 $(RESET_X_BUILD)/slice/sim.log | grep -qx 'SIMULATION X CHECK PASS'

# the top's run also measures the pass-through latency, and top.log keeps its figure for the targets check
reset-x-top: $(RESET_X_BUILD)/cells.f
	rm -f $(RESET_X_BUILD)/top.log
	mkdir -p $(RESET_X_BUILD)/top
	$(RESET_X_PYTHON) checks/reset_x/prepare_netlist.py $(RESET_X_TOP_NETLIST) $(RESET_X_BUILD)/top/skomer_eye.v
	$(RESET_X_PYTHON) checks/reset_x/prepare_netlist.py $(RESET_X_SLICE_NETLIST) $(RESET_X_BUILD)/top/eye_slice.v
	$(call reset_x_run,$(RESET_X_BUILD)/top,skomer_eye_tb,$(RESET_X_BUILD)/top/skomer_eye.v $(RESET_X_BUILD)/top/eye_slice.v,$(RESET_X_TOP_TIME))
	cp $(RESET_X_BUILD)/top/sim.log $(RESET_X_BUILD)/top.log
	grep -qx 'vvp exit 0 .*' $(RESET_X_BUILD)/top/status
	grep -q '^FIGURE pass_through_latency_cycles [0-9]' $(RESET_X_BUILD)/top/sim.log
	grep -q '^PASS_THROUGH LATENCY PASS' $(RESET_X_BUILD)/top/sim.log
	tail -n 1 $(RESET_X_BUILD)/top/sim.log | grep -qx 'SIMULATION X CHECK PASS'

# the slice with its swp_valid flop cut off from its reset must fail, and on that output
reset-x-bad: $(RESET_X_BUILD)/cells.f
	mkdir -p $(RESET_X_BUILD)/bad
	$(RESET_X_PYTHON) tests/cases/reset_x_unreset.py $(RESET_X_SLICE_NETLIST) swp_valid $(RESET_X_BUILD)/bad/unreset.v
	$(RESET_X_PYTHON) checks/reset_x/prepare_netlist.py $(RESET_X_BUILD)/bad/unreset.v $(RESET_X_BUILD)/bad/eye_slice.v
	$(call reset_x_run,$(RESET_X_BUILD)/bad,eye_slice_tb,$(RESET_X_BUILD)/bad/eye_slice.v,$(RESET_X_SLICE_TIME))
	grep -qx 'vvp exit 1 .*' $(RESET_X_BUILD)/bad/status
	grep -q '^OUTPUT swp_valid .* FAIL first unknown' $(RESET_X_BUILD)/bad/sim.log
	tail -n 1 $(RESET_X_BUILD)/bad/sim.log | grep -qx 'SIMULATION X CHECK FAIL'
	@echo "RESET X BAD INPUT FAILS AS EXPECTED"

# the top with one pass-through bit a cycle early must fail the latency check
reset-x-latency-bad: $(RESET_X_BUILD)/cells.f
	mkdir -p $(RESET_X_BUILD)/latency_bad
	$(RESET_X_PYTHON) tests/cases/reset_x_early_bit.py $(RESET_X_TOP_NETLIST) 'smp_out_data[0]' $(RESET_X_BUILD)/latency_bad/early_bit.v
	$(RESET_X_PYTHON) checks/reset_x/prepare_netlist.py $(RESET_X_BUILD)/latency_bad/early_bit.v $(RESET_X_BUILD)/latency_bad/skomer_eye.v
	$(RESET_X_PYTHON) checks/reset_x/prepare_netlist.py $(RESET_X_SLICE_NETLIST) $(RESET_X_BUILD)/latency_bad/eye_slice.v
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
