PORT_TRACE_BUILD ?= build/checks/port_trace
PORT_TRACE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PORT_TRACE = $(PORT_TRACE_PYTHON) checks/port_trace/port_trace.py
PORT_TRACE_TIME ?= 20m
PORT_TRACE_JOBS ?= 4
PORT_TRACE_RUN = workload
PORT_TRACE_REFERENCE = tests/cases/port_trace_workload.trace.xz
PORT_TRACE_INPUTS = tests/cases/port_trace_workload.inputs.xz
PORT_TRACE_MACRO = rtl/lib/fakeregfile_128x64.sv

.PHONY: port-trace port-trace-bad port-trace-record

# replay recorded inputs on one list of RTL files: run folder, file list, inputs
define port_trace_replay
	iverilog -g2012 -s port_player -o $(1)/sim.vvp -f $(2) $(PORT_TRACE_MACRO) checks/port_trace/port_recorder.sv checks/port_trace/port_player.sv \
	  > $(1)/compile.log 2>&1 || { grep -v sorry $(1)/compile.log; exit 1; }
	start=$$(date +%s); timeout $(PORT_TRACE_TIME) vvp -N $(1)/sim.vvp +port_replay=$(3) +port_trace=$(1)/trace.txt > $(1)/sim.log 2>&1; \
	  echo "vvp exit $$? after $$(( $$(date +%s) - start )) s" > $(1)/status
	grep -E '^PORT REPLAY END' $(1)/sim.log || true
	cat $(1)/status
	grep -qx 'vvp exit 0 .*' $(1)/status
	grep -q '^PORT REPLAY END' $(1)/sim.log
	! grep -E 'ERROR|FATAL|Error' $(1)/sim.log
endef

# the RTL in the tree against the recorded trace of the bench's workload run
port-trace:
	rm -rf $(PORT_TRACE_BUILD)/check
	mkdir -p $(PORT_TRACE_BUILD)/check
	$(PORT_TRACE) files design.json rtl > $(PORT_TRACE_BUILD)/check/rtl.f
	xz -dc $(PORT_TRACE_INPUTS) > $(PORT_TRACE_BUILD)/check/inputs.txt
	$(call port_trace_replay,$(PORT_TRACE_BUILD)/check,$(PORT_TRACE_BUILD)/check/rtl.f,$(PORT_TRACE_BUILD)/check/inputs.txt)
	$(PORT_TRACE) compare $(PORT_TRACE_REFERENCE) $(PORT_TRACE_BUILD)/check/trace.txt

# the update loop without its newest forwarding path must fail, and on the link data
port-trace-bad:
	rm -rf $(PORT_TRACE_BUILD)/bad
	mkdir -p $(PORT_TRACE_BUILD)/bad
	$(PORT_TRACE_PYTHON) tests/cases/port_trace_lost_forward.py rtl/slice/bank_update.sv $(PORT_TRACE_BUILD)/bad/bank_update.sv
	$(PORT_TRACE) files design.json rtl > $(PORT_TRACE_BUILD)/bad/tree.f
	sed 's#^rtl/slice/bank_update.sv$$#$(PORT_TRACE_BUILD)/bad/bank_update.sv#' $(PORT_TRACE_BUILD)/bad/tree.f > $(PORT_TRACE_BUILD)/bad/rtl.f
	grep -qx '$(PORT_TRACE_BUILD)/bad/bank_update.sv' $(PORT_TRACE_BUILD)/bad/rtl.f
	xz -dc $(PORT_TRACE_INPUTS) > $(PORT_TRACE_BUILD)/bad/inputs.txt
	$(call port_trace_replay,$(PORT_TRACE_BUILD)/bad,$(PORT_TRACE_BUILD)/bad/rtl.f,$(PORT_TRACE_BUILD)/bad/inputs.txt)
	! $(PORT_TRACE) compare $(PORT_TRACE_REFERENCE) $(PORT_TRACE_BUILD)/bad/trace.txt > $(PORT_TRACE_BUILD)/bad/compare.log
	cat $(PORT_TRACE_BUILD)/bad/compare.log
	grep -qE '^PORT TRACE FAIL [0-9]+ of [0-9]+ edges differ, first at lnk_clk cycle [0-9]+ \([0-9]+ ps\): lnk_data is ' $(PORT_TRACE_BUILD)/bad/compare.log
	@echo "PORT TRACE BAD INPUT FAILS AS EXPECTED"

# Records the reference from the RTL in the tree. The bench gives the inputs of
# its workload run, built as sign-off builds it, and the four-state replay of
# those inputs gives the trace, which must agree with the bench's own on every
# known bit.
PORT_TRACE_RECORD = $(PORT_TRACE_BUILD)/record

port-trace-record:
	rm -rf $(PORT_TRACE_RECORD)
	mkdir -p $(PORT_TRACE_RECORD)/replay
	$(PORT_TRACE) files design.json bench > $(PORT_TRACE_RECORD)/bench.f
	$(PORT_TRACE) files design.json rtl > $(PORT_TRACE_RECORD)/rtl.f
	$(PORT_TRACE) bench-arguments design.json $(PORT_TRACE_RUN) > $(PORT_TRACE_RECORD)/arguments
	verilator --binary --timing -j $(PORT_TRACE_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  --top-module skomer_eye_tb --Mdir $(PORT_TRACE_RECORD)/bench -o bench $(PORT_TRACE_MACRO) -f $(PORT_TRACE_RECORD)/bench.f \
	  checks/port_trace/port_recorder.sv checks/port_trace/port_bind.sv > $(PORT_TRACE_RECORD)/build.log 2>&1 || { tail -n 20 $(PORT_TRACE_RECORD)/build.log; exit 1; }
	timeout 5m $(PORT_TRACE_RECORD)/bench/bench +verilator+seed+1 $$(cat $(PORT_TRACE_RECORD)/arguments) \
	  +port_trace=$(PORT_TRACE_RECORD)/bench_trace.txt +port_inputs=$(PORT_TRACE_RECORD)/inputs.txt > $(PORT_TRACE_RECORD)/bench.log 2>&1
	grep -qx 'BENCH PASS' $(PORT_TRACE_RECORD)/bench.log
	$(call port_trace_replay,$(PORT_TRACE_RECORD)/replay,$(PORT_TRACE_RECORD)/rtl.f,$(PORT_TRACE_RECORD)/inputs.txt)
	$(PORT_TRACE) record --run "$$(cat $(PORT_TRACE_RECORD)/arguments)" --bench-trace $(PORT_TRACE_RECORD)/bench_trace.txt \
	  --replay-trace $(PORT_TRACE_RECORD)/replay/trace.txt --inputs $(PORT_TRACE_RECORD)/inputs.txt \
	  --trace-out $(PORT_TRACE_REFERENCE) --inputs-out $(PORT_TRACE_INPUTS)
