# Bragg layout settings, revision E

export DESIGN_NAME     = bragg
export DESIGN_NICKNAME = bragg
export PLATFORM        = ihp-sg13g2

E_SCRIPTS    := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
FLOW_SCRIPTS := $(abspath $(E_SCRIPTS)..)/
B_SCRIPTS    := $(FLOW_SCRIPTS)revision_b/
C_SCRIPTS    := $(FLOW_SCRIPTS)revision_c/
D_SCRIPTS    := $(FLOW_SCRIPTS)revision_d/

# Updated kit
# The platform is a run-time copy with the cell Liberty of revision 0.1.4,
# the scaled wire RC and the updated extraction rules. The banned cells are
# barred at every stage after synthesis.
export DONT_USE_CELLS = $(shell grep -v '^\#' $(C_KIT_DIR)/dont_use.txt)
ifeq ($(strip $(DONT_USE_CELLS)),)
$(error No banned cells read from $(C_KIT_DIR)/dont_use.txt)
endif

# SRAM views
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
# The chip asks for revision D's width and 15% less area. The die is
# E_DIE_WIDTH wide and E_DIE_ROWS rows tall, and the core keeps revision
# D's margins.
export E_DIE_WIDTH     = 2370.72
export E_DIE_ROWS      = 333
export E_MARGIN_X      = 12.00
export E_MARGIN_ROWS   = 3
export E_DIE_HEIGHT_MAX = 1259.1
export E_DIE_AREA_MAX  = 2985000
export PRE_FLOORPLAN_TCL = $(E_SCRIPTS)outline.tcl

# Scan swap, after the floorplan and ahead of the grid
export SCAN_CHAINS       = 8
export SCAN_FLOP         = sg13g2_sdfrbpq_1
export SCAN_EXCLUDE      = u_reset_sync[./]
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)scan_swap.tcl

# Macros
# The rows keep revision D's x places, orientations, halos, gap and
# channel. The bands share the core's height left over by the macro rows in
# proportion to revision D's placed cell area in each band (release 4.0),
# which fills both alike, and band A then takes BAND_A_ROWS_ADDED rows from
# band B. Filled alike, 77% of global routing's overflow lay in band A,
# where the wires between the FFT, the spectrum buffers and the holding
# buffers run east to west, and 3% in band B. Each 4 rows moved took
# about 800 tracks off the overflow after the tree. At 14 rows, band B
# was too full for the closure stage to legalize its resized cells at the
# repair margin below (runs record "Revision E trial").
export MACRO_HALO          = 10
export MACRO_CHANNEL_MIN   = 40
export MACRO_MOUTH_DEPTH   = 100
export MACRO_MOUTH_DENSITY = 35
export MACRO_PLACEMENT_TCL = $(E_SCRIPTS)macros.tcl
export BAND_A_PLACED_AREA  = 324104
export BAND_B_PLACED_AREA  = 480435
export BAND_A_ROWS_ADDED   = 10
export BAND_A_UNITS        = u_ingest u_fft u_search u_spec u_hold u_cos u_reset_sync
export BAND_B_UNITS        = g_solver[0].u_solver g_solver[1].u_solver u_pat u_control
export BAND_EDGE           = 20
# Band A is too low for the ingest under the FFT, as in revision D, so the
# ingest takes band A's west end, from the middle of the middle row to the
# north row's halo, and the FFT the band's full height east of it. Each
# memory wrapper goes with the region that faces most of its macro's pins:
# SPEC0, SPEC1 and the cosine table with the ingest, SPEC2, HOLD0 and HOLD1
# with the FFT. HOLD2's pins face the free rows above the FFT's region.
export INGEST_UNITS        = u_ingest. u_cos. u_spec0. u_spec1.
export INGEST_EAST         = 900
export FFT_UNITS           = u_fft. u_spec2. u_hold0. u_hold1.
export FFT_WEST            = 900
export FFT_EAST            = 2338
export OUTPUT_UNITS        = u_output.
export OUTPUT_WEST         = 2080
export TAPCELL_TCL         = $(FLOW_SCRIPTS)rows.tcl
export MACRO_PLACE_HALO    = $(MACRO_HALO) $(MACRO_HALO)

# Tracks and layers
export MAKE_TRACKS       = $(FLOW_SCRIPTS)tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL     = $(FLOW_SCRIPTS)route_layers.tcl

# Power grid
export GRID_M5_WIDTH = 2.0
export GRID_M5_ROWS  = 20
export GRID_M5_SHARE = 0.10
export GRID_STACK_COLUMNS = 3
export PDN_TCL      = $(FLOW_SCRIPTS)grid.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)grid_check.tcl

# Pins
export IO_PLACER_H          = Metal3
export IO_PLACER_V          = Metal2
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)pins.tcl

# Placement
# Timing-driven placement keeps no resizing, so that the port buffers
# placed ahead of it stay in place. Repair after placement sizes the cells.
export PLACE_DENSITY              = 0.65
export GPL_TIMING_DRIVEN          = 1
export GPL_ROUTABILITY_DRIVEN     = 1
export GPL_KEEP_OVERFLOW          = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(B_SCRIPTS)scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL      = $(E_SCRIPTS)global_place.tcl
export POST_DETAIL_PLACE_TCL      = $(C_SCRIPTS)placed_report.tcl

# Repair
# Setup is repaired to zero, not to revision D's 0.08 ns. Of two layouts
# that differ only in this margin, 0.08 ns drew 16.029 mW on the workload,
# 181,830 nJ against the goal of 177,700, and zero drew 15.557 mW with
# setup at +0.059 ns against +0.067 (runs record "Revision E closure").
# Load limits keep 15% in hand, because three configuration nets across
# band A read 3 to 4% over 300 fF once extracted.
export HOLD_SLACK_MARGIN = 0.1
E_SETUP_SLACK_MARGIN ?= 0.0
export SETUP_SLACK_MARGIN = $(E_SETUP_SLACK_MARGIN)
export CAP_MARGIN = 15
export SKIP_REPORT_METRICS = 1

# Clock tree
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 160
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(C_SCRIPTS)cts_root.tcl
export POST_CTS_TCL           = $(D_SCRIPTS)cts_repair.tcl
export PORT_GATES             = $(abspath $(FLOW_SCRIPTS)../signoff/bragg_eco.pin_gates.csv)
export PORT_CELL_LEF          = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export PORT_GATES_B           = $(abspath $(FLOW_SCRIPTS)../signoff/bragg_d.pin_gates.csv)

# Clock root
# The clock pin keeps revision D's gate area, an inverter root.
export CTS_ROOT_CELL  = sg13g2_inv_8
export CTS_ARGS      ?=
export CLOCK_PIN_GATE = 1.9344

# SRAM clock lead
export SRAM_CLOCK_LEAD = 0.8

# Global route
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_SCRIPTS)grt_setup.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route and fill
export DETAILED_ROUTE_END_ITERATION = 64
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
