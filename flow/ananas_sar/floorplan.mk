export MAX_ROUTING_LAYER = M7

# die from the partition abstract: four partitions in a row on the south, the band above, about 2:1
# the band is at least the SRAM height (84 um) with 28 um above and below. The SRAMs block M1 to
# M4, so across each pair only M6 runs east-west; with 12 um strips (band of 108 um) the pool's
# crossbar between the second pair overflowed 4,616 and then 3,042 gcells, nearly all horizontal
# (runs 17 and 19)
export PARTITION_CHANNEL = 10
export PARTITION_EDGE = 10
export BAND_MIN = 140
CHANNEL_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(CHANNEL_ABSTRACT)/sar_channel.lef 2>/dev/null)
DIE_SIZE := $(shell echo $(CHANNEL_SIZE) | awk '{ \
  width = 4 * $$1 + 3 * $(PARTITION_CHANNEL) + 2 * $(PARTITION_EDGE); \
  band = width / 2 - $$2 - $(PARTITION_EDGE); \
  if (band < $(BAND_MIN)) band = $(BAND_MIN); \
  printf "%.3f %.3f", width, $(PARTITION_EDGE) + $$2 + band }')
export DIE_AREA = 0 0 $(DIE_SIZE)
export CORE_AREA = 2.16 2.16 $(shell echo $(DIE_SIZE) | awk '{printf "%.3f %.3f", $$1 - 2.16, $$2 - 2.16}')

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/ananas_sar/macros.tcl
export MACRO_PLACE_HALO = 4 4
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2

export IO_CONSTRAINTS = $(FLOW_DIR)/ananas_sar/pins.tcl
# west pins on M4 alone, so that M6 beside the register bank stays for the clock nets
export IO_PLACER_H = M4
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

export PDN_TCL = $(FLOW_DIR)/ananas_sar/pdn.tcl
