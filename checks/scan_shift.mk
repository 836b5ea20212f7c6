SCAN_SHIFT_BUILD = $(CHECKS_BUILD)/scan_shift
SCAN_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
SCAN_SHIFT = python3 checks/scan_shift/scan_shift.py --macro rtl/lib/fakeregfile_128x64.sv --jobs $(NUM_CORES)

.PHONY: scan-shift-slice scan-shift-top scan-shift-bad

# either netlist may also be an odb, from which the check writes one
scan-shift-slice:
	$(SCAN_SHIFT) --netlist $(SCAN_SLICE_NETLIST) --chains 2 --out $(SCAN_SHIFT_BUILD)/eye_slice

scan-shift-top:
	$(SCAN_SHIFT) --netlist $(SCAN_TOP_NETLIST) --block $(SCAN_SLICE_NETLIST) --chains 20 --out $(SCAN_SHIFT_BUILD)/skomer_eye

# the slice with one scan input rewired must fail, and for that chain
scan-shift-bad:
	mkdir -p $(SCAN_SHIFT_BUILD)/broken
	case $(SCAN_SLICE_NETLIST) in *.odb) SCAN_ODB=$(SCAN_SLICE_NETLIST) SCAN_NETLIST=$(SCAN_SHIFT_BUILD)/broken/source.v \
	  openroad -threads 1 -exit -no_splash checks/scan_shift/write_netlist.tcl > $(SCAN_SHIFT_BUILD)/broken/source.log ;; \
	  *) cp $(SCAN_SLICE_NETLIST) $(SCAN_SHIFT_BUILD)/broken/source.v ;; esac
	python3 tests/cases/scan_shift_broken_chain.py $(SCAN_SHIFT_BUILD)/broken/source.v $(SCAN_SHIFT_BUILD)/broken/eye_slice.v
	! $(SCAN_SHIFT) --netlist $(SCAN_SHIFT_BUILD)/broken/eye_slice.v --chains 2 --out $(SCAN_SHIFT_BUILD)/broken/check > $(SCAN_SHIFT_BUILD)/broken/check.log
	grep -E '^fail: chain [0-9]+ does not shift$$' $(SCAN_SHIFT_BUILD)/broken/check.log
	tail -n 1 $(SCAN_SHIFT_BUILD)/broken/check.log | grep -x 'SCAN SHIFT FAIL'
	@echo "scan shift fails on the broken chain, as it must"
