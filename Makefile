NUM_CORES ?= 8
VARIANT ?= base
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

# the platform sets DONT_USE_CELLS with '=', so only the command line can add the four-drive flop
FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(VARIANT) DONT_USE_CELLS="$(DONT_USE)"
SLICE_FLOW = $(FLOW) DESIGN_CONFIG=$(CURDIR)/flow/eye_slice/config.mk WORK_HOME=build/flow/eye_slice
TOP_FLOW = $(FLOW) DESIGN_CONFIG=$(CURDIR)/flow/skomer_eye/config.mk WORK_HOME=build/flow/skomer_eye

SLICE_RESULTS = build/flow/eye_slice/results/asap7/eye_slice/$(VARIANT)
SLICE_LOGS = build/flow/eye_slice/logs/asap7/eye_slice/$(VARIANT)
TOP_RESULTS = build/flow/skomer_eye/results/asap7/skomer_eye/$(VARIANT)
TOP_LOGS = build/flow/skomer_eye/logs/asap7/skomer_eye/$(VARIANT)

# run a script of ours in the flow's environment; 'run' pipes through tee, so a marker line shows success
define flow_script
	$(1) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3) $(4)
	grep -q '^$(5)' $(6)/$(3).log
endef

# repair rounds on the routed database, each a session of its own on what the round before saved
# a round's setup repair can leave a slew miss that only the next round's extraction shows, so rounds go on
# until one finds nothing to repair, at most ECO_ROUNDS
ECO_ROUNDS ?= 3
define eco_rounds
	for round in $$(seq $(ECO_ROUNDS)); do \
	  $(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=eco_repair_$$round || exit 1; \
	  grep -q '^ECO DONE' $(2)/eco_repair_$$round.log || exit 1; \
	  if grep -q '^ECO DONE: nothing' $(2)/eco_repair_$$round.log; then break; fi; \
	done
endef

.PHONY: slice-synth slice-floorplan slice-global-place slice-place slice-check slice-abstract slice-cts slice-grt slice-route slice-eco slice-final
.PHONY: top-synth top-floorplan top-global-place top-place top-check top-cts top-grt top-route top-eco top-final
.PHONY: early ci clean-slice clean-top pictures slice-views signoff spares-report cell-makeup

# slice
slice-synth:
	$(SLICE_FLOW) synth

slice-floorplan: slice-synth
	$(SLICE_FLOW) floorplan

slice-global-place: slice-floorplan
	$(SLICE_FLOW) $(SLICE_RESULTS)/3_3_place_gp.odb

slice-place: slice-global-place
	$(SLICE_FLOW) place

slice-cts: slice-place
	$(SLICE_FLOW) cts

slice-grt: slice-cts
	$(SLICE_FLOW) grt

slice-route: slice-grt
	$(SLICE_FLOW) route

# slew and hold misses that only the extracted layout shows, repaired on the routed database, which the final stage then reads
# the stamp is written after the database, so a repaired database does not start the stage again
slice-eco: slice-route
	$(MAKE) $(SLICE_RESULTS)/eco_repair.done

$(SLICE_RESULTS)/eco_repair.done: $(SLICE_RESULTS)/5_route.odb flow/scripts/eco_repair.tcl
	$(call eco_rounds,$(SLICE_FLOW),$(SLICE_LOGS))
	touch $@

slice-final: slice-eco
	$(SLICE_FLOW) finish

slice-check:
	$(call flow_script,$(SLICE_FLOW),flow/check_floorplan.tcl,check_floorplan,CHECK_ODB=$(SLICE_RESULTS)/3_place.odb,FLOORPLAN CHECK PASS,$(SLICE_LOGS))

# views of the slice for the top, one corner a session; CI takes them from the placed slice, sign-off from the routed one
VIEW_SOURCE ?= 3_place
slice-abstract:
	rm -f $(SLICE_RESULTS)/views_from_*
	$(call flow_script,$(SLICE_FLOW),flow/scripts/write_views.tcl,views_slow,VIEW_CORNER=slow VIEW_SOURCE=$(VIEW_SOURCE),VIEWS WRITTEN,$(SLICE_LOGS))
	$(call flow_script,$(SLICE_FLOW),flow/scripts/write_views.tcl,views_typical,VIEW_CORNER=typical VIEW_SOURCE=$(VIEW_SOURCE),VIEWS WRITTEN,$(SLICE_LOGS))
	$(call flow_script,$(SLICE_FLOW),flow/scripts/write_views.tcl,views_fast,VIEW_CORNER=fast VIEW_SOURCE=$(VIEW_SOURCE),VIEWS WRITTEN,$(SLICE_LOGS))

# the views are written again only for a new routed slice, since ORFS redoes the whole top when they are newer than its results
slice-views: slice-final
	$(MAKE) $(SLICE_RESULTS)/views_from_6_final

$(SLICE_RESULTS)/views_from_6_final: $(SLICE_RESULTS)/6_final.odb
	$(MAKE) slice-abstract VIEW_SOURCE=6_final
	touch $@

# top, with the slice as a macro
top-synth:
	$(TOP_FLOW) synth

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-global-place: top-floorplan
	$(TOP_FLOW) $(TOP_RESULTS)/3_3_place_gp.odb

top-place: top-global-place
	$(TOP_FLOW) place

top-cts: top-place
	$(TOP_FLOW) cts

top-grt: top-cts
	$(TOP_FLOW) grt

top-route: top-grt
	$(TOP_FLOW) route

top-eco: top-route
	$(MAKE) $(TOP_RESULTS)/eco_repair.done

$(TOP_RESULTS)/eco_repair.done: $(TOP_RESULTS)/5_route.odb flow/scripts/eco_repair.tcl
	$(call eco_rounds,$(TOP_FLOW),$(TOP_LOGS))
	touch $@

top-final: top-eco
	$(TOP_FLOW) finish

top-check:
	$(call flow_script,$(TOP_FLOW),flow/check_floorplan.tcl,check_floorplan,CHECK_ODB=$(TOP_RESULTS)/3_place.odb,FLOORPLAN CHECK PASS,$(TOP_LOGS))

# constraints against the limits, before routing; the top is judged on its netlist, since CI does not place it
early:
	signoff run signoff/eye_slice.toml -j $(NUM_CORES) --early $(SLICE_RESULTS)/3_place.odb --out build/signoff-early/eye_slice
	signoff run signoff/skomer_eye.toml -j $(NUM_CORES) --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff-early/skomer_eye

# the landing's flow: the slice through placement with its gates and floorplan check, the top's netlist, both levels' constraints
ci: slice-place
	$(MAKE) taps-check
	$(MAKE) slice-check
	$(MAKE) slice-abstract
	$(MAKE) top-synth
	$(MAKE) early

clean-slice:
	rm -rf build/flow/eye_slice

clean-top:
	rm -rf build/flow/skomer_eye

# the project's own checks, with each revision's results in a folder of its own
CHECKS_BUILD = build/checks$(if $(filter-out base,$(VARIANT)),/$(VARIANT))
include checks/scan_shift.mk checks/reset_x.mk checks/flat_timing.mk checks/targets.mk checks/port_trace.mk checks/taps.mk

# revision stop, patched from the base sources, and its layouts changed from the base revision's
include eco/stop.mk flow/eco_stop.mk

# the hand-off views of each revision
include flow/handoff.mk

# every level from the flow to GDS, then sign-off of the slice and the top in turn, since the top's run reads the slice's verdict,
# with the own checks beside them, each run to its end so that every miss is seen
# revision stop's layouts are changed from the base revision's, so the base comes first, and a miss in its sign-off still lets stop run
OWN_CHECKS = scan-shift-slice scan-shift-top reset-x-slice reset-x-top flat-timing targets port-trace taps-check
OWN_CHECKS_STOP = $(filter-out port-trace,$(OWN_CHECKS)) stop-port-trace
SIGNOFF_OUT = build/signoff
SIGNOFF_JOBS ?= 4

# sign-off of one revision: its name, the suffix of its configurations and logs, its own checks
# the runs start from lines without $(MAKE) in the rule's text, so that make -n shows them and starts none
define signoff_revision
	mkdir -p $(SIGNOFF_OUT)
	{ signoff run signoff/eye_slice$(2).toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/eye_slice$(2) > $(SIGNOFF_OUT)/eye_slice$(2).log 2>&1; \
	  signoff run signoff/skomer_eye$(2).toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/skomer_eye$(2) > $(SIGNOFF_OUT)/skomer_eye$(2).log 2>&1; } & \
	for check in $(3); do \
	  $(MAKE) --no-print-directory $$check VARIANT=$(1) NUM_CORES=$(SIGNOFF_JOBS) > $(SIGNOFF_OUT)/$${check}$(2).log 2>&1 && echo "$$check: pass" || echo "$$check: FAIL"; \
	done > $(SIGNOFF_OUT)/own_checks$(2).log; \
	wait
	cat $(SIGNOFF_OUT)/own_checks$(2).log
	tail -n 1 $(SIGNOFF_OUT)/eye_slice$(2).log $(SIGNOFF_OUT)/skomer_eye$(2).log
	grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/eye_slice$(2).log
	grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/skomer_eye$(2).log
	! grep -q FAIL $(SIGNOFF_OUT)/own_checks$(2).log
endef

.PHONY: signoff-base signoff-stop

# the base revision's layouts are made first, since a failed flow leaves nothing for the change to start from
# revision stop's layouts are made while the base revision is signed off, which keeps the whole run within a working day
signoff:
	$(MAKE) slice-views VARIANT=base
	$(MAKE) top-final VARIANT=base
	$(MAKE) signoff-base & base_run=$$!; \
	$(MAKE) slice-stop slice-stop-views top-stop; \
	wait $$base_run; base=$$?; \
	$(MAKE) signoff-stop; stop=$$?; \
	[ $$base -eq 0 ] && [ $$stop -eq 0 ]

signoff-base:
	$(MAKE) slice-views VARIANT=base
	$(MAKE) top-final VARIANT=base
	$(call signoff_revision,base,,$(OWN_CHECKS))

signoff-stop:
	$(MAKE) slice-stop slice-stop-views top-stop
	$(call signoff_revision,stop,_stop,$(OWN_CHECKS_STOP))

# the spare clusters of each level for the integration notes, written into doc/ from revision stop's routed layouts,
# whose cells stand where the base revision's do
# and the placed cells of each level by the step that made them
spares-report:
	SPARE_ODB=$(SLICE_STOP)/6_final.odb SPARE_CSV=doc/spares_eye_slice.csv openroad -exit -no_splash flow/scripts/spare_report.tcl
	SPARE_ODB=$(TOP_STOP)/6_final.odb SPARE_CSV=doc/spares_skomer_eye.csv openroad -exit -no_splash flow/scripts/spare_report.tcl

cell-makeup:
	mkdir -p build/reports
	MAKEUP_ODB=$(SLICE_RESULTS)/6_final.odb openroad -exit -no_splash flow/scripts/cell_makeup.tcl | grep '^makeup:' > build/reports/makeup_eye_slice$(if $(filter-out base,$(VARIANT)),_$(VARIANT)).txt
	MAKEUP_ODB=$(TOP_RESULTS)/6_final.odb openroad -exit -no_splash flow/scripts/cell_makeup.tcl | grep '^makeup:' > build/reports/makeup_skomer_eye$(if $(filter-out base,$(VARIANT)),_$(VARIANT)).txt
	cat build/reports/makeup_*.txt

# layout pictures for runs/, from the placed databases or, with PICTURE_STAGE=6_final, the routed ones
PICTURES = runs/pictures
PICTURE_STAGE ?= 3_place
PICTURE_NAME = $(if $(filter 6_final,$(PICTURE_STAGE)),routed,placed)
pictures:
	mkdir -p build/pictures
	PICTURE_ODB=$(SLICE_RESULTS)/$(PICTURE_STAGE).odb PICTURE_DEF=build/pictures/eye_slice.def openroad -exit -no_splash flow/scripts/write_def.tcl
	$(PYTHON_EXE) flow/scripts/layout_picture.py build/pictures/eye_slice.def $(PICTURES)/eye_slice_$(PICTURE_NAME).png 400 1400
	PICTURE_ODB=$(TOP_RESULTS)/$(PICTURE_STAGE).odb PICTURE_DEF=build/pictures/skomer_eye.def openroad -exit -no_splash flow/scripts/write_def.tcl
	$(PYTHON_EXE) flow/scripts/layout_picture.py build/pictures/skomer_eye.def $(PICTURES)/skomer_eye_$(PICTURE_NAME).png 1600 800 $(SLICE_RESULTS)/eye_slice.lef
	$(PYTHON_EXE) flow/scripts/layout_picture.py build/pictures/skomer_eye.def $(PICTURES)/skomer_eye_$(PICTURE_NAME)_small.png 400 200 $(SLICE_RESULTS)/eye_slice.lef
