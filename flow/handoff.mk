# the views that chip integration receives, for each revision, in build/handoff/REVISION
# they are taken and written from the flow's final results, which nothing here rebuilds, so missing results fail at once
REVISIONS ?= base stop

# HANDOFF_LEVELS=eye_slice gives the slice's views alone, before the top is built
HANDOFF_LEVELS ?= eye_slice skomer_eye
HANDOFF_BUILD = build/handoff
HANDOFF_DIR = $(HANDOFF_BUILD)/$(VARIANT)
HANDOFF_WORK = $(HANDOFF_BUILD)/work/$(VARIANT)
HANDOFF_CORNERS = slow typical fast
HANDOFF_SLICE_COUNT ?= 8
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# a level's results and sign-off configuration in this revision, signoff/LEVEL.toml for base and signoff/LEVEL_REVISION.toml otherwise
handoff_results = build/flow/$(1)/results/asap7/$(1)/$(VARIANT)
handoff_config = signoff/$(1)$(if $(filter base,$(VARIANT)),,_$(VARIANT)).toml

# the flow's environment for a level, with its results read in place and the logs kept here
handoff_flow = $(FLOW) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(HANDOFF_WORK)/$(1) \
	RESULTS_DIR=$(CURDIR)/$(call handoff_results,$(1))
handoff_logs = $(HANDOFF_WORK)/$(1)/logs/asap7/$(1)/$(VARIANT)

# the top needs the slice's results as well, for its timing views and the merged GDS
HANDOFF_INPUTS_eye_slice = 6_final.odb 6_final.gds 6_final.v eye_slice.lef $(foreach corner,$(HANDOFF_CORNERS),eye_slice_$(corner).lib)
HANDOFF_INPUTS_skomer_eye = 6_final.odb 6_final.gds 6_final.v
HANDOFF_NEEDS = $(if $(filter skomer_eye,$(HANDOFF_LEVELS)),eye_slice) $(HANDOFF_LEVELS)

.PHONY: handoff handoff-inputs handoff-revision $(addprefix handoff-,$(HANDOFF_LEVELS)) handoff-bad

# every revision's inputs are checked before any is built
handoff:
	status=0; \
	for revision in $(REVISIONS); do $(MAKE) --no-print-directory handoff-inputs VARIANT=$$revision || status=1; done; \
	exit $$status
	for revision in $(REVISIONS); do \
	  rm -rf $(HANDOFF_BUILD)/$$revision $(HANDOFF_BUILD)/work/$$revision; \
	  $(MAKE) --no-print-directory handoff-revision VARIANT=$$revision || exit 1; \
	done

# each input is named when it is missing, and the sign-off configuration must name the same layout
handoff-inputs:
	@status=0; \
	for file in $(foreach level,$(sort $(HANDOFF_NEEDS)),$(call handoff_config,$(level)) \
	  $(addprefix $(call handoff_results,$(level))/,$(HANDOFF_INPUTS_$(level)))); do \
	  [ -s $$file ] || { echo "handoff $(VARIANT): $$file is missing"; status=1; }; \
	done; \
	[ $(SLICE_RESULTS)/views_from_6_final -nt $(SLICE_RESULTS)/6_final.odb ] || \
	  { echo "handoff $(VARIANT): the slice's views are not written from its final database (make slice-views)"; status=1; }; \
	for pair in $(foreach level,$(sort $(HANDOFF_NEEDS)),$(level):$(call handoff_config,$(level))); do \
	  level=$${pair%%:*}; \
	  config=$${pair#*:}; \
	  [ -s $$config ] || continue; \
	  for item in odb gds; do \
	    named=$$($(HANDOFF_PYTHON) flow/scripts/signoff_config.py $$config $$item) || { status=1; continue; }; \
	    [ "$$named" = build/flow/$$level/results/asap7/$$level/$(VARIANT)/6_final.$$item ] || \
	      { echo "handoff $(VARIANT): $$config signs off $$named"; status=1; }; \
	  done; \
	done; \
	[ $$status -eq 0 ] && echo "handoff $(VARIANT): inputs present"; \
	exit $$status

# netlists with and without supply pins, SPEF at each corner and SDC of each sign-off mode
define handoff_layout
	cp $(call handoff_results,$(1))/6_final.v $(HANDOFF_DIR)/$(1).v
	$(call handoff_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_netlist.tcl RUN_LOG_NAME_STEM=netlist \
	  HANDOFF_NETLIST=$(CURDIR)/$(HANDOFF_DIR)/$(1)_power.v
	grep -q '^NETLIST WRITTEN' $(call handoff_logs,$(1))/netlist.log
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_spef.tcl RUN_LOG_NAME_STEM=spef_$$corner \
	    HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(CURDIR)/$(HANDOFF_DIR)/$(1)_$$corner.spef && \
	  grep -q '^SPEF WRITTEN' $(call handoff_logs,$(1))/spef_$$corner.log || exit 1; \
	done
	$(HANDOFF_PYTHON) flow/scripts/signoff_config.py $(call handoff_config,$(1)) modes > $(HANDOFF_WORK)/$(1).modes
	while read mode sdc; do \
	  $(call handoff_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
	    SIGNOFF_MODE=$$mode HANDOFF_SDC="$$sdc" HANDOFF_SPEF=$(CURDIR)/$(HANDOFF_DIR)/$(1)_slow.spef \
	    HANDOFF_OUT=$(CURDIR)/$(HANDOFF_DIR)/$(1)_$$mode.sdc < /dev/null && \
	  grep -q '^SDC WRITTEN' $(call handoff_logs,$(1))/sdc_$$mode.log || exit 1; \
	done < $(HANDOFF_WORK)/$(1).modes
endef

# the slice's layout, and its abstract and timing views as the top was built with them
handoff-eye_slice:
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	cp $(SLICE_RESULTS)/6_final.gds $(HANDOFF_DIR)/eye_slice.gds
	cp $(SLICE_RESULTS)/eye_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_RESULTS)/eye_slice_$(corner).lib) $(HANDOFF_DIR)
	$(call handoff_layout,eye_slice)

# the top's GDS, whose merge of the slice's GDS is checked cell for cell, and its timing views written like the slice's
handoff-skomer_eye:
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF_DIR)/skomer_eye.gds
	$(HANDOFF_PYTHON) checks/handoff/merged_gds.py $(HANDOFF_DIR)/skomer_eye.gds $(SLICE_RESULTS)/6_final.gds eye_slice \
	  $(HANDOFF_SLICE_COUNT) > $(HANDOFF_WORK)/merged_gds.log; status=$$?; cat $(HANDOFF_WORK)/merged_gds.log; exit $$status
	$(call handoff_layout,skomer_eye)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_flow,skomer_eye) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_SOURCE=6_final VIEW_SPEF=$(CURDIR)/$(HANDOFF_DIR)/skomer_eye_$$corner.spef \
	    VIEW_OUTPUT=$(CURDIR)/$(HANDOFF_DIR) && \
	  grep -q '^VIEWS WRITTEN' $(call handoff_logs,skomer_eye)/views_$$corner.log || exit 1; \
	done

handoff-revision: $(addprefix handoff-,$(HANDOFF_LEVELS))
	cd $(HANDOFF_DIR) && for file in $$(ls | grep -vx MANIFEST); do \
	  printf '%-28s %12d  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1); \
	done > MANIFEST
	cat $(HANDOFF_DIR)/MANIFEST

# bad inputs, after a hand-off of base: each must fail, and for the reason given
HANDOFF_BAD = $(HANDOFF_BUILD)/bad
handoff-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	$(HANDOFF_PYTHON) tests/cases/handoff_slice_shapes_lost.py $(HANDOFF_BUILD)/base/skomer_eye.gds eye_slice $(HANDOFF_BAD)/skomer_eye.gds
	! $(HANDOFF_PYTHON) checks/handoff/merged_gds.py $(HANDOFF_BAD)/skomer_eye.gds $(HANDOFF_BUILD)/base/eye_slice.gds eye_slice \
	  $(HANDOFF_SLICE_COUNT) > $(HANDOFF_BAD)/merged_gds.log
	grep -q '^FAIL: 1 cells of eye_slice differ from its own GDS' $(HANDOFF_BAD)/merged_gds.log
	! $(MAKE) --no-print-directory handoff-inputs VARIANT=absent > $(HANDOFF_BAD)/absent.log 2>&1
	grep -q '^handoff absent: signoff/eye_slice_absent.toml is missing' $(HANDOFF_BAD)/absent.log
	@echo "HANDOFF BAD INPUTS FAILED AS EXPECTED"
