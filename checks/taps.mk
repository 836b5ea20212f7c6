TAPS_BUILD = $(CHECKS_BUILD)/taps
TAPS_DESIGN = $(if $(filter stop,$(VARIANT)),designs/skomer_eye_stop.json,design.json)
TAPS_SOURCES = $(shell $(or $(PYTHON_EXE),python3) -c "import json; print(' '.join(json.load(open('$(TAPS_DESIGN)'))['files']))")
TAPS_TOP ?= $(filter %rtl/top/skomer_eye.sv,$(TAPS_SOURCES))
TAPS_FILES = $(filter-out %rtl/top/skomer_eye.sv,$(TAPS_SOURCES)) $(TAPS_TOP) rtl/lib/fakeregfile_128x64.sv

.PHONY: taps-check taps-check-bad

# the top elaborates at the slices' 4 taps, and elaboration must stop at any other
taps-check:
	rm -rf $(TAPS_BUILD)/check
	mkdir -p $(TAPS_BUILD)/check
	yosys -q -l $(TAPS_BUILD)/check/taps_4.log -p 'read_slang -G TAPS=4 --top skomer_eye $(TAPS_FILES)'
	for taps in 5 6 8; do \
	  if yosys -q -l $(TAPS_BUILD)/check/taps_$$taps.log -p "read_slang -G TAPS=$$taps --top skomer_eye $(TAPS_FILES)" > /dev/null 2>&1; then \
	    echo "TAPS CHECK FAIL: the top elaborates at TAPS $$taps with slices of 4 taps"; exit 1; \
	  fi; \
	  grep -q "TAPS $$taps differs from the slices' 4 taps" $(TAPS_BUILD)/check/taps_$$taps.log || { echo "TAPS CHECK FAIL: TAPS $$taps stopped for another reason"; exit 1; }; \
	done
	@echo "TAPS CHECK PASS"

# the top without its check must fail it
taps-check-bad:
	rm -rf $(TAPS_BUILD)/bad
	mkdir -p $(TAPS_BUILD)/bad
	$(or $(PYTHON_EXE),python3) tests/cases/taps_unchecked.py $(filter %rtl/top/skomer_eye.sv,$(TAPS_SOURCES)) $(TAPS_BUILD)/bad/skomer_eye.sv
	! $(MAKE) --no-print-directory taps-check TAPS_TOP=$(TAPS_BUILD)/bad/skomer_eye.sv TAPS_BUILD=$(TAPS_BUILD)/bad > $(TAPS_BUILD)/bad/check.log 2>&1
	cat $(TAPS_BUILD)/bad/check.log
	grep -q '^TAPS CHECK FAIL: the top elaborates at TAPS 5 with slices of 4 taps' $(TAPS_BUILD)/bad/check.log
	@echo "TAPS CHECK BAD INPUT FAILS AS EXPECTED"
