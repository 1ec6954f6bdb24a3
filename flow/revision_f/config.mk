# Bragg layout settings, revision F

# Revision F is revision E's layout with spare cells and thinned grid stacks
F_SCRIPTS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(F_SCRIPTS)../revision_e/config.mk

# Power grid
# The TopMetal1 and Metal5 straps stay as in revision E. Each Metal1 rail
# piece keeps a stack at the first and the last strap of its net that it
# crosses, and one in GRID_STACK_STRIDE straps between them, staggered from
# row to row. Two cuts a level keep the drop of the rails and stacks within
# their share of the IR budget (specification, section Revision F).
export GRID_STACK_COLUMNS = 2
export GRID_STACK_STRIDE  = 4
export POST_PDN_TCL       = $(F_SCRIPTS)post_pdn.tcl

# Spare cells
# Clusters in columns of about SPARE_PITCH, each column with as many
# clusters in each band as keep every point of the band within
# SPARE_DISTANCE of one, placed as fixed instances ahead of global
# placement. Each cluster has tie cells of its own within the Liberty's
# fanout limit.
export SPARE_PITCH      = 150
export SPARE_DISTANCE   = 106
export SPARE_TIE_FANOUT = 8
# Clusters that the grid gives with revision E's bands (specification,
# Revision F), which the hook and the check hold
export SPARE_CLUSTERS   = 80
export SPARE_BANNED     = $(shell grep -v '^\#' $(C_KIT_DIR)/dont_use.txt)

# Clock tree
# The tree is built without the spare clock gates, which then join the
# nearest net of the finished tree with room for a sink (SPARE_CLOCK_JOIN =
# near). As sinks of the tree builder (tree) they took 178 clock buffers
# more and 0.8 mW (runs record "Revision F spare plan").
export SPARE_CLOCK_JOIN = near
export POST_CTS_TCL = $(F_SCRIPTS)post_cts.tcl

# Cells of the tree: inverters, and buffers no larger than sg13g2_buf_2
# In revision F's record run the tree's sg13g2_buf_8 and sg13g2_buf_16 drew
# 7.5 and 8.8 uW of internal power each, against 0.7 and 1.6 uW for
# sg13g2_inv_8 and sg13g2_inv_16 (sign-off's power of each instance). At the
# tree stage on revision F's placement, without them and without
# sg13g2_buf_4 the clock group drew 3.62 mW against 3.85 (runs record
# "Revision F closure").
export CTS_BUF_LIST = sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_1 sg13g2_buf_2
