# TSU flow settings

# Design
SLOTS ?= 6
FLOW_THREADS ?= 8
FLOW_DESIGN ?= design.json
# 820 MHz for the base revision, 850 MHz (1176.5 ps) after the timing ECO
CLOCK_PERIOD_PS ?= 1219.5
ECO_PERIOD_PS ?= 1176.5

# Synthesis
SYNTH_ABC_DELAY_PS ?= 1000
SYNTH_PREFIX_ADDER ?= han-carlson
SYNTH_DONT_USE ?= *xp*_ASAP7*
SYNTH_DONT_USE_FLOPS ?= DFFHQx4* SDF* ICG*

# Floorplan
FLOORPLAN_UTILIZATION ?= 0.53
FLOORPLAN_ASPECT ?= 1.2
# Core fixed at RTL freeze: 53% of the synthesized area with scan flops and macros, 1.2 to 1, on the site grid
CORE_WIDTH_UM ?= 191.376
CORE_HEIGHT_UM ?= 159.570
WEST_BAND_UM ?= 15
GROUP_GAP_UM ?= 5
PIN_CHANNEL_UM ?= 12
STREET_UM ?= 22
MACRO_HALO_UM ?= 1
PIN_MOUTH_UM ?= 2
PIN_LAYER_WEST ?= M4
PIN_LAYER_NORTH ?= M5
PIN_LAYER_SOUTH ?= M5

# Power grid
MESH_PITCH_UM ?= 10
M5_PITCH_UM ?= 5.4
MACRO_M5_PITCH_UM ?= 2.16

# Placement
PLACE_DENSITY ?= 0.60
CELL_PAD_SITES ?= 1
# Free sites kept beside each cell in legalization, from placement on
DETAIL_PAD_SITES ?= 1
CORE_CHAINS ?= 16
SCAN_STRIP_UM ?= 10.8
FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* *_ASAP7_75t_R
# Repair toward the 850 MHz period: 1219.5 - 1176.5 = 43 ps, plus 2 ps so that the raised clock starts at zero or better
SETUP_MARGIN_PS ?= 45
PORT_BUFFER ?= BUFx2_ASAP7_75t_L
REPAIR_PASSES ?= 200

# Clock tree and repair after it
REPAIR_CORNERS ?= SS FF
HOLD_MARGIN_PS ?= 10
CTS_ROOT_BUF ?= BUFx12_ASAP7_75t_L
CTS_MACRO_BUF ?= BUFx8_ASAP7_75t_L
CTS_MACRO_LEAD_PS ?= 40
CTS_MACRO_WINDOW_PS ?= 60
CTS_BALANCE_BUF ?= BUFx4_ASAP7_75t_L
CTS_BALANCE_STEP_PS ?= 25
CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_CLUSTER_SIZE ?= 20
CTS_CLUSTER_DIAMETER ?= 25
CTS_DELAY_BUF ?= BUFx4_ASAP7_75t_L

# Routing
ROUTE_TOP_LAYER ?= M7
# Global route capacity held back per layer. M2 to M4 keep more for the detailed router's pin access, and M5
# to M7 less, so that long wires leave the lower layers, where the detailed router's markers and time go
ROUTE_ADJUSTMENTS ?= M2:0.65 M3:0.55 M4:0.35 M5:0.15 M6:0.15 M7:0.15
ROUTE_HOLD_REPAIR ?= 0
DROUTE_ITERATIONS ?= 64
# Threads of the detailed route, pinned because its result depends on the count. The stage runs alone, and
# peaked at 35.4 GB on 12 threads (run 029), so 14 of the 15 cores fit the 48 GB.
DROUTE_THREADS ?= 14
# Threads of the base revision's closure stage and rounds, which also run alone in the chain. Pinned, in
# their stamps too, since their windowed routes depend on the count. The 850 MHz rounds run beside the
# base's sign-off run and keep FLOW_THREADS.
CLOSE_THREADS ?= 14

# ECO setup rounds by threshold-voltage swaps and sizes. A cell keeps its flavour where its hold slack is under
# the floor, the SLVT share stays under the limit (the specification allows 32%), and each step moves the two
# slowest cells of a path.
SWAP_HOLD_FLOOR_PS ?= 10
SWAP_SLVT_LIMIT_PCT ?= 31
SWAP_STEP ?= 2
SWAP_PASSES ?= 4
FILL_CELLS ?= $(foreach flavour,L SL R,FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))

# Static IR drop
BUMP_PITCH_UM ?= 40
BUMP_PAD_UM ?= 16
# Spacing of sign-off's feed points along each M9 strap under a pad
BUMP_POINT_STEP_UM ?= 2
RING_MACRO_MW ?= 3.0
CACHE_MACRO_MW ?= 2.0
