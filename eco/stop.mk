STOP_SOURCES = build/stop
STOP_PATCHES = eco/stop/rtl.patch eco/stop/model.patch eco/stop/bench.patch
STOP_TREES = rtl model tb tb_unit

.PHONY: stop-sources stop-port-trace

# The base sources are copied and patched only when the patches or the sources
# change, judged by their content, so that a new checkout or a touched file
# does not rebuild what signoff and the checks read. A hunk that does not apply
# exactly stops the build and leaves no copy behind.
stop-sources:
	@digest=$$(find $(STOP_TREES) eco/stop eco/stop.mk -type f | LC_ALL=C sort | xargs sha256sum | sha256sum | cut -d ' ' -f 1); \
	if [ -f $(STOP_SOURCES)/digest ] && [ "$$(cat $(STOP_SOURCES)/digest)" = "$$digest" ]; then \
	  echo "stop sources up to date in $(STOP_SOURCES)"; \
	  exit 0; \
	fi; \
	rm -rf $(STOP_SOURCES); \
	mkdir -p $(STOP_SOURCES); \
	cp -r $(STOP_TREES) $(STOP_SOURCES)/; \
	for patch in $(STOP_PATCHES); do \
	  if ! patch -d $(STOP_SOURCES) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- < $$patch; then \
	    echo "STOP PATCH FAILED: $$patch does not apply to the base sources"; \
	    rm -rf $(STOP_SOURCES); \
	    exit 1; \
	  fi; \
	done; \
	echo "$$digest" > $(STOP_SOURCES)/digest; \
	echo "stop sources written to $(STOP_SOURCES)"

# the patched RTL replays the sustained workload's inputs and must give the base revision's trace, since nothing saturates
stop-port-trace: PORT_TRACE_MACRO = $(STOP_SOURCES)/rtl/lib/fakeregfile_128x64.sv
stop-port-trace: stop-sources
	rm -rf $(PORT_TRACE_BUILD)/stop
	mkdir -p $(PORT_TRACE_BUILD)/stop
	$(PORT_TRACE) files designs/skomer_eye_stop.json rtl > $(PORT_TRACE_BUILD)/stop/rtl.f
	grep -qx '$(STOP_SOURCES)/rtl/top/skomer_eye.sv' $(PORT_TRACE_BUILD)/stop/rtl.f
	xz -dc $(PORT_TRACE_INPUTS) > $(PORT_TRACE_BUILD)/stop/inputs.txt
	$(call port_trace_replay,$(PORT_TRACE_BUILD)/stop,$(PORT_TRACE_BUILD)/stop/rtl.f,$(PORT_TRACE_BUILD)/stop/inputs.txt)
	$(PORT_TRACE) compare $(PORT_TRACE_REFERENCE) $(PORT_TRACE_BUILD)/stop/trace.txt
