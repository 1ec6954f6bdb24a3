# Bragg layout settings, revision G

# Revision G is revision F's layout with one pattern macro in the south row
G_SCRIPTS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(G_SCRIPTS)../revision_f/config.mk

# SRAM views
# The 512x64 stays for the three holding buffers.
SRAM_MASTERS = RM_IHPSG13_1P_1024x32_c2_bm_bist \
               RM_IHPSG13_1P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_512x64_c2_bm_bist \
               RM_IHPSG13_1P_1024x64_c2_bm_bist

# Macros
# The north and middle rows keep revision F's places, so the middle row's
# top stays at MIDDLE_ROW_TOP and the bands keep their heights between the
# rows. On revision G's free rows, revision F's placed cells (spares apart:
# band A 311,282 um2, band B 464,169 um2) fill band A to 0.485, as in
# revision F, and band B to 0.574 against 0.622, because band B gains the
# south row beside PAT and loses 145 um over PAT's width. Band A keeps the
# rows that revision E gave it for its horizontal wires, and no unit
# changes band.
export MIDDLE_ROW_TOP      = 665.28
export MACRO_PLACEMENT_TCL = $(G_SCRIPTS)macros.tcl

# Solvers in band B
# Global placement holds band B's units west and east of PAT's middle: the
# units named here in the west part, the other solver, the control unit and
# PAT's wrapper in the east part, so that neither solver is placed on both
# sides of PAT (runs record "Reset mends").
export BAND_B_WEST_UNITS   = g_solver[0].u_solver

# Pattern macro
# PAT stands alone in the south row in MX, its pins facing band B. With
# G_PAT_PLACE = released it takes PAT0's x in revision F (PAT_RELEASED_X),
# and with west it is flush with the core's west edge, as SPEC0 and the
# cosine table are. PAT0's x is kept: at global route its broadcast to the
# solvers took 72 mm of wire against 122 mm flush west, and the clock tree
# 1,223 cells against 1,638, with the read path's slack alike.
export G_PAT_PLACE    ?= released
export PAT_RELEASED_X  = 685.92

# East pins and the output region
# Revision F spread the east pins from the south row's halo to the middle
# row's halo, with the 512x64 row 191.34 um tall. PAT is taller, so that
# foot is kept as a figure: the pins keep revision F's places, and the
# output region starts there beside them. Band B's region takes the freed
# rows east of OUTPUT_WEST below it.
export SOUTH_ROW_RELEASED_HEIGHT = 191.34
export PRE_IO_PLACEMENT_TCL      = $(G_SCRIPTS)pins.tcl

# Spare cells
# Revision F's grid, clipped by PAT and its halo and extended over the freed
# south row, gives a count for each place of PAT: band A keeps its 38
# clusters, and band B takes 44 with PAT at PAT0's x and 43 flush west.
export SPARE_CLUSTERS_released = 82
export SPARE_CLUSTERS_west     = 81
export SPARE_CLUSTERS          = $(SPARE_CLUSTERS_$(G_PAT_PLACE))

# Global route
# The router gets 100 rounds to move wires off crowded gcell edges, not the
# stock 30, since every crowded edge has free tracks beside the adjusted
# capacity. With PAT at PAT0's x the overflow fell from 1,268 to 838 tracks
# with revision E's layer adjustments unchanged. Flush west it stayed at
# 1,073.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose
