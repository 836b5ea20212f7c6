# every figure is worked out once, because make would otherwise run awk again for each exported use
calc = $(if $(1),$(shell awk 'BEGIN { printf "%.3f", $(1) }'))

# slice outline
SLICE_WIDTH  ?= 55
SLICE_HEIGHT ?= 205
SLICE_MARGIN ?= 0.54

# the logic below bank 0 (port registers, point positions, tap select, sweep mux)
SLICE_SOUTH_STRIP ?= 60

# top outline around one row of eight slices
SLICE_COUNT   ?= 8
TOP_WEST      ?= 15
TOP_EAST      ?= 25
TOP_SPINE     ?= 35
TOP_NORTH     ?= 10
TOP_CHANNEL   ?= 4
TOP_MARGIN    ?= 0.54
TOP_PIN_BAND  ?= 60

TOP_WIDTH  := $(call calc,$(TOP_WEST) + $(SLICE_COUNT) * $(SLICE_WIDTH) + ($(SLICE_COUNT) - 1) * $(TOP_CHANNEL) + $(TOP_EAST))
TOP_HEIGHT := $(call calc,$(TOP_SPINE) + $(SLICE_HEIGHT) + $(TOP_NORTH))

export SLICE_WIDTH SLICE_HEIGHT SLICE_SOUTH_STRIP SLICE_COUNT
export TOP_WEST TOP_EAST TOP_SPINE TOP_NORTH TOP_CHANNEL TOP_PIN_BAND
