# Bragg layout settings, revision C

export DESIGN_NAME     = bragg
export DESIGN_NICKNAME = bragg
export PLATFORM        = ihp-sg13g2

C_SCRIPTS    := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
FLOW_SCRIPTS := $(abspath $(C_SCRIPTS)..)/
B_SCRIPTS    := $(FLOW_SCRIPTS)revision_b/

# Updated kit
# The platform is a run-time copy with the cell Liberty of revision 0.1.4,
# the scaled wire RC and the updated extraction rules. The banned cells come
# from the kit update's list and are barred at every stage after synthesis:
# scan swap, placement repair, clock tree, timing and hold repair.
export DONT_USE_CELLS = $(shell grep -v '^\#' $(C_KIT_DIR)/dont_use.txt)
ifeq ($(strip $(DONT_USE_CELLS)),)
$(error No banned cells read from $(C_KIT_DIR)/dont_use.txt)
endif

# SRAM views
# The platform lacks the 1024x32 and 256x32 views, so every macro and
# corner is named from the PDK. Its fast view is characterized at -55 C.
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_1024x32_c2_bm_bist \
               RM_IHPSG13_1P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export CORNERS = slow fast

# Outline
# The die is FLOORPLAN_ASPECT times as wide as tall, and the core holds the
# synthesized cells and the macros at FLOORPLAN_UTILIZATION. The cell area
# is frozen at the value measured from the netlist at RTL freeze.
export FLOORPLAN_UTILIZATION = 0.53
export FLOORPLAN_ASPECT      = 1.6
export FLOORPLAN_MARGIN      = 10
export FLOORPLAN_CELL_AREA  ?= 597121
export PRE_FLOORPLAN_TCL     = $(FLOW_SCRIPTS)outline.tcl

# Scan swap, after the floorplan and ahead of the grid
export SCAN_CHAINS       = 8
export SCAN_FLOP         = sg13g2_sdfrbpq_1
export SCAN_EXCLUDE      = u_reset_sync[./]
export SCAN_OUTPUTS_KEEP = 1
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)scan_swap.tcl

# Macros
# Halo is the keep-out around every macro. Channels between macros in a row
# take repeaters only.
export MACRO_HALO          = 10
export MACRO_CHANNEL_MIN   = 40
export MACRO_MOUTH_DEPTH   = 100
export MACRO_MOUTH_DENSITY = 35
export MACRO_PLACEMENT_TCL = $(C_SCRIPTS)macros.tcl
export BAND_A_UNITS        = u_ingest u_fft u_search u_spec u_hold u_cos u_reset_sync
export BAND_B_UNITS        = g_solver[0].u_solver g_solver[1].u_solver u_pat u_control
export BAND_EDGE           = 20
export INGEST_UNITS        = u_ingest. u_cos.
export OUTPUT_UNITS        = u_output.
# The FFT's region takes band A from INGEST_TOP up to the north row's
# halo, between FFT_WEST and FFT_EAST (the halo of HOLD2), so the ingest
# region ends lower than in revision B and reaches further east.
export INGEST_EAST         = 900
export INGEST_TOP          = 930
export FFT_UNITS           = u_fft. u_spec0. u_spec1. u_spec2.
export FFT_WEST            = 240
export FFT_EAST            = 1560
export OUTPUT_WEST         = 2080
export TAPCELL_TCL         = $(FLOW_SCRIPTS)rows.tcl
export MACRO_PLACE_HALO    = $(MACRO_HALO) $(MACRO_HALO)

# Tracks and layers
export MAKE_TRACKS       = $(FLOW_SCRIPTS)tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL     = $(FLOW_SCRIPTS)route_layers.tcl

# Power grid
# Metal5 straps 2 um wide, a pair every 20 rows, held to 10% of the
# Metal5 tracks over the core (see the power grid section of the
# specification).
export GRID_M5_WIDTH = 2.0
export GRID_M5_ROWS  = 20
export GRID_M5_SHARE = 0.10
# Rail stacks three cuts wide, so that each TopMetal1 strap leaves most of
# the upright Metal2 and Metal4 tracks under it to signals.
export GRID_STACK_COLUMNS = 3
export PDN_TCL      = $(FLOW_SCRIPTS)grid.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)grid_check.tcl

# Pins
export IO_PLACER_H          = Metal3
export IO_PLACER_V          = Metal2
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)pins.tcl

# Placement
export PLACE_DENSITY              = 0.65
export GPL_TIMING_DRIVEN          = 1
export GPL_ROUTABILITY_DRIVEN     = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(B_SCRIPTS)scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL      = $(B_SCRIPTS)global_place.tcl
export POST_DETAIL_PLACE_TCL      = $(C_SCRIPTS)placed_report.tcl

# Repair
export HOLD_SLACK_MARGIN = 0.1
# Over the 37 endpoints within 0.5 ns of sign-off's worst on revision B, the
# flow's estimate read setup 0.08 ns optimistic at the median (runs record
# "Revision C correlation"). The ten endpoints read up to 1.48 ns
# optimistic lie on nets that detailed routing took round detours, which
# no margin on every path should pay for, so closure repairs those on
# extracted wires.
export SETUP_SLACK_MARGIN = 0.08
export SKIP_REPORT_METRICS = 1

# Clock tree
# The cells' fanout limit of 8 binds the tree's leaves as well. Timing is
# repaired in the post-tree hook, once the port budgets follow the tree.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 160
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(C_SCRIPTS)cts_root.tcl
export POST_CTS_TCL           = $(C_SCRIPTS)cts_repair.tcl
export PORT_GATES             = $(abspath $(B_SCRIPTS)../../signoff/bragg_eco.pin_gates.csv)
export PORT_CELL_LEF          = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export PORT_GATES_B           = $(abspath $(C_SCRIPTS)../../signoff/bragg_c.pin_gates.csv)

# Clock root
# The clock pin's gate area must be at least release 1.2's, which had an
# sg13g2_inv_8 at the root. No buffer of the library has so large an input
# gate, so the tree is built from an inverter root.
export CTS_ROOT_CELL  = sg13g2_inv_8
export CTS_ARGS      ?=
export CLOCK_PIN_GATE = 1.9344

# Port register clock
# The port registers keep revision B's clock arrival, so that the chip's
# interface timing does not move. CLOCK_PORT_ARRIVAL is their mean arrival
# at the slow and the fast corner after revision B's clock tree (release 2.0
# run, placement wire estimate), and buffers of CLOCK_PORT_DELAY_CELLS
# behind the root make up a shallower tree.
export CLOCK_PORT_ARRIVAL     = 2.147 0.988
export CLOCK_PORT_DELAY_CELLS = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4

# SRAM clock lead
# The SRAM clock pins are fed ahead of the registers around them, because
# their inputs need up to 1.05 ns of hold at the slow corner.
export SRAM_CLOCK_LEAD = 0.8

# Global route
# Antennas are repaired with diodes once the routes are known.
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_SCRIPTS)grt_setup.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route and fill
# Plain filler cells only, because the decap cells break rule M1.b.
export DETAILED_ROUTE_END_ITERATION = 64
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
