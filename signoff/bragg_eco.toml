include = "signoff/bragg.limits.toml"
name = "bragg_eco"
design = "design.json"

# The ECO changes only gates, so the synthesized netlist stays the reference.
[files]
synth = "build/synth/bragg_synth.v"
def = "build/eco/final/bragg.def"
gds = "build/eco/final/bragg.gds"

# corners with the updated extraction rules
# The update changes the metal, so the typical corner, which judges clock
# slew and power, takes the updated rules too. Sign-off spreads IHP's rules to
# maximum and minimum RC only under the kit's file name, which the updated
# rules keep in a folder of their own.
[[corner]]
name = "slow_1p08V_125C"
rcx = "build/eco/kit/openrcx/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "build/eco/kit/openrcx/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "build/eco/kit/openrcx/IHP_rcx_patterns.rules"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan enters after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped after the floorplan and stitched after global placement"

# reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage reset synchronizer"

# frozen routed database
# Each four-input gate becomes two gates, which the logic item does not
# allow, so logic is left to the equivalence check. Every second stage stays
# where its gate stood and only the new first stages are legalized, so no
# start cell moves.
[frozen]
start = "build/flow/final/bragg.def"
keep = ["pins", "outline", "ports", "pin_order", "placement", "clock_tree"]

# ECO budget: at most 5% of the frozen design's standard cells change
# The frozen count is the ECO's placed cells less the added plus the removed.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 5.0

# Supply feeds where the chip's TopMetal2 straps cross the block's TopMetal1
# straps. The chip straps are assumed horizontal at a pitch of 100 um for
# each rail, VDD at y = 50 + 100 k and VSS at y = 100 + 100 k.
[power]
sources.VDD = [
    ["TopMetal1", 33.2, 50.0], ["TopMetal1", 108.8, 50.0], ["TopMetal1", 184.4, 50.0], ["TopMetal1", 260.0, 50.0], ["TopMetal1", 335.6, 50.0], ["TopMetal1", 411.2, 50.0], ["TopMetal1", 486.8, 50.0], ["TopMetal1", 562.4, 50.0], ["TopMetal1", 638.0, 50.0], ["TopMetal1", 713.6, 50.0], ["TopMetal1", 789.2, 50.0], ["TopMetal1", 864.8, 50.0], ["TopMetal1", 940.4, 50.0], ["TopMetal1", 1016.0, 50.0], ["TopMetal1", 1091.6, 50.0], ["TopMetal1", 1167.2, 50.0], ["TopMetal1", 1242.8, 50.0], ["TopMetal1", 1318.4, 50.0], ["TopMetal1", 1394.0, 50.0], ["TopMetal1", 1469.6, 50.0], ["TopMetal1", 1545.2, 50.0], ["TopMetal1", 1620.8, 50.0], ["TopMetal1", 1696.4, 50.0], ["TopMetal1", 1772.0, 50.0], ["TopMetal1", 1847.6, 50.0], ["TopMetal1", 1923.2, 50.0], ["TopMetal1", 1998.8, 50.0], ["TopMetal1", 2074.4, 50.0], ["TopMetal1", 2150.0, 50.0], ["TopMetal1", 2225.6, 50.0], ["TopMetal1", 2301.2, 50.0],
    ["TopMetal1", 33.2, 150.0], ["TopMetal1", 108.8, 150.0], ["TopMetal1", 184.4, 150.0], ["TopMetal1", 260.0, 150.0], ["TopMetal1", 335.6, 150.0], ["TopMetal1", 411.2, 150.0], ["TopMetal1", 486.8, 150.0], ["TopMetal1", 562.4, 150.0], ["TopMetal1", 638.0, 150.0], ["TopMetal1", 713.6, 150.0], ["TopMetal1", 789.2, 150.0], ["TopMetal1", 864.8, 150.0], ["TopMetal1", 940.4, 150.0], ["TopMetal1", 1016.0, 150.0], ["TopMetal1", 1091.6, 150.0], ["TopMetal1", 1167.2, 150.0], ["TopMetal1", 1242.8, 150.0], ["TopMetal1", 1318.4, 150.0], ["TopMetal1", 1394.0, 150.0], ["TopMetal1", 1469.6, 150.0], ["TopMetal1", 1545.2, 150.0], ["TopMetal1", 1620.8, 150.0], ["TopMetal1", 1696.4, 150.0], ["TopMetal1", 1772.0, 150.0], ["TopMetal1", 1847.6, 150.0], ["TopMetal1", 1923.2, 150.0], ["TopMetal1", 1998.8, 150.0], ["TopMetal1", 2074.4, 150.0], ["TopMetal1", 2150.0, 150.0], ["TopMetal1", 2225.6, 150.0], ["TopMetal1", 2301.2, 150.0],
    ["TopMetal1", 33.2, 250.0], ["TopMetal1", 108.8, 250.0], ["TopMetal1", 184.4, 250.0], ["TopMetal1", 260.0, 250.0], ["TopMetal1", 335.6, 250.0], ["TopMetal1", 411.2, 250.0], ["TopMetal1", 486.8, 250.0], ["TopMetal1", 562.4, 250.0], ["TopMetal1", 638.0, 250.0], ["TopMetal1", 713.6, 250.0], ["TopMetal1", 789.2, 250.0], ["TopMetal1", 864.8, 250.0], ["TopMetal1", 940.4, 250.0], ["TopMetal1", 1016.0, 250.0], ["TopMetal1", 1091.6, 250.0], ["TopMetal1", 1167.2, 250.0], ["TopMetal1", 1242.8, 250.0], ["TopMetal1", 1318.4, 250.0], ["TopMetal1", 1394.0, 250.0], ["TopMetal1", 1469.6, 250.0], ["TopMetal1", 1545.2, 250.0], ["TopMetal1", 1620.8, 250.0], ["TopMetal1", 1696.4, 250.0], ["TopMetal1", 1772.0, 250.0], ["TopMetal1", 1847.6, 250.0], ["TopMetal1", 1923.2, 250.0], ["TopMetal1", 1998.8, 250.0], ["TopMetal1", 2074.4, 250.0], ["TopMetal1", 2150.0, 250.0], ["TopMetal1", 2225.6, 250.0], ["TopMetal1", 2301.2, 250.0],
    ["TopMetal1", 33.2, 350.0], ["TopMetal1", 108.8, 350.0], ["TopMetal1", 184.4, 350.0], ["TopMetal1", 260.0, 350.0], ["TopMetal1", 335.6, 350.0], ["TopMetal1", 411.2, 350.0], ["TopMetal1", 486.8, 350.0], ["TopMetal1", 562.4, 350.0], ["TopMetal1", 638.0, 350.0], ["TopMetal1", 713.6, 350.0], ["TopMetal1", 789.2, 350.0], ["TopMetal1", 864.8, 350.0], ["TopMetal1", 940.4, 350.0], ["TopMetal1", 1016.0, 350.0], ["TopMetal1", 1091.6, 350.0], ["TopMetal1", 1167.2, 350.0], ["TopMetal1", 1242.8, 350.0], ["TopMetal1", 1318.4, 350.0], ["TopMetal1", 1394.0, 350.0], ["TopMetal1", 1469.6, 350.0], ["TopMetal1", 1545.2, 350.0], ["TopMetal1", 1620.8, 350.0], ["TopMetal1", 1696.4, 350.0], ["TopMetal1", 1772.0, 350.0], ["TopMetal1", 1847.6, 350.0], ["TopMetal1", 1923.2, 350.0], ["TopMetal1", 1998.8, 350.0], ["TopMetal1", 2074.4, 350.0], ["TopMetal1", 2150.0, 350.0], ["TopMetal1", 2225.6, 350.0], ["TopMetal1", 2301.2, 350.0],
    ["TopMetal1", 33.2, 450.0], ["TopMetal1", 108.8, 450.0], ["TopMetal1", 184.4, 450.0], ["TopMetal1", 260.0, 450.0], ["TopMetal1", 335.6, 450.0], ["TopMetal1", 411.2, 450.0], ["TopMetal1", 486.8, 450.0], ["TopMetal1", 562.4, 450.0], ["TopMetal1", 638.0, 450.0], ["TopMetal1", 713.6, 450.0], ["TopMetal1", 789.2, 450.0], ["TopMetal1", 864.8, 450.0], ["TopMetal1", 940.4, 450.0], ["TopMetal1", 1016.0, 450.0], ["TopMetal1", 1091.6, 450.0], ["TopMetal1", 1167.2, 450.0], ["TopMetal1", 1242.8, 450.0], ["TopMetal1", 1318.4, 450.0], ["TopMetal1", 1394.0, 450.0], ["TopMetal1", 1469.6, 450.0], ["TopMetal1", 1545.2, 450.0], ["TopMetal1", 1620.8, 450.0], ["TopMetal1", 1696.4, 450.0], ["TopMetal1", 1772.0, 450.0], ["TopMetal1", 1847.6, 450.0], ["TopMetal1", 1923.2, 450.0], ["TopMetal1", 1998.8, 450.0], ["TopMetal1", 2074.4, 450.0], ["TopMetal1", 2150.0, 450.0], ["TopMetal1", 2225.6, 450.0], ["TopMetal1", 2301.2, 450.0],
    ["TopMetal1", 33.2, 550.0], ["TopMetal1", 108.8, 550.0], ["TopMetal1", 184.4, 550.0], ["TopMetal1", 260.0, 550.0], ["TopMetal1", 335.6, 550.0], ["TopMetal1", 411.2, 550.0], ["TopMetal1", 486.8, 550.0], ["TopMetal1", 562.4, 550.0], ["TopMetal1", 638.0, 550.0], ["TopMetal1", 713.6, 550.0], ["TopMetal1", 789.2, 550.0], ["TopMetal1", 864.8, 550.0], ["TopMetal1", 940.4, 550.0], ["TopMetal1", 1016.0, 550.0], ["TopMetal1", 1091.6, 550.0], ["TopMetal1", 1167.2, 550.0], ["TopMetal1", 1242.8, 550.0], ["TopMetal1", 1318.4, 550.0], ["TopMetal1", 1394.0, 550.0], ["TopMetal1", 1469.6, 550.0], ["TopMetal1", 1545.2, 550.0], ["TopMetal1", 1620.8, 550.0], ["TopMetal1", 1696.4, 550.0], ["TopMetal1", 1772.0, 550.0], ["TopMetal1", 1847.6, 550.0], ["TopMetal1", 1923.2, 550.0], ["TopMetal1", 1998.8, 550.0], ["TopMetal1", 2074.4, 550.0], ["TopMetal1", 2150.0, 550.0], ["TopMetal1", 2225.6, 550.0], ["TopMetal1", 2301.2, 550.0],
    ["TopMetal1", 33.2, 650.0], ["TopMetal1", 108.8, 650.0], ["TopMetal1", 184.4, 650.0], ["TopMetal1", 260.0, 650.0], ["TopMetal1", 335.6, 650.0], ["TopMetal1", 411.2, 650.0], ["TopMetal1", 486.8, 650.0], ["TopMetal1", 562.4, 650.0], ["TopMetal1", 638.0, 650.0], ["TopMetal1", 713.6, 650.0], ["TopMetal1", 789.2, 650.0], ["TopMetal1", 864.8, 650.0], ["TopMetal1", 940.4, 650.0], ["TopMetal1", 1016.0, 650.0], ["TopMetal1", 1091.6, 650.0], ["TopMetal1", 1167.2, 650.0], ["TopMetal1", 1242.8, 650.0], ["TopMetal1", 1318.4, 650.0], ["TopMetal1", 1394.0, 650.0], ["TopMetal1", 1469.6, 650.0], ["TopMetal1", 1545.2, 650.0], ["TopMetal1", 1620.8, 650.0], ["TopMetal1", 1696.4, 650.0], ["TopMetal1", 1772.0, 650.0], ["TopMetal1", 1847.6, 650.0], ["TopMetal1", 1923.2, 650.0], ["TopMetal1", 1998.8, 650.0], ["TopMetal1", 2074.4, 650.0], ["TopMetal1", 2150.0, 650.0], ["TopMetal1", 2225.6, 650.0], ["TopMetal1", 2301.2, 650.0],
    ["TopMetal1", 33.2, 750.0], ["TopMetal1", 108.8, 750.0], ["TopMetal1", 184.4, 750.0], ["TopMetal1", 260.0, 750.0], ["TopMetal1", 335.6, 750.0], ["TopMetal1", 411.2, 750.0], ["TopMetal1", 486.8, 750.0], ["TopMetal1", 562.4, 750.0], ["TopMetal1", 638.0, 750.0], ["TopMetal1", 713.6, 750.0], ["TopMetal1", 789.2, 750.0], ["TopMetal1", 864.8, 750.0], ["TopMetal1", 940.4, 750.0], ["TopMetal1", 1016.0, 750.0], ["TopMetal1", 1091.6, 750.0], ["TopMetal1", 1167.2, 750.0], ["TopMetal1", 1242.8, 750.0], ["TopMetal1", 1318.4, 750.0], ["TopMetal1", 1394.0, 750.0], ["TopMetal1", 1469.6, 750.0], ["TopMetal1", 1545.2, 750.0], ["TopMetal1", 1620.8, 750.0], ["TopMetal1", 1696.4, 750.0], ["TopMetal1", 1772.0, 750.0], ["TopMetal1", 1847.6, 750.0], ["TopMetal1", 1923.2, 750.0], ["TopMetal1", 1998.8, 750.0], ["TopMetal1", 2074.4, 750.0], ["TopMetal1", 2150.0, 750.0], ["TopMetal1", 2225.6, 750.0], ["TopMetal1", 2301.2, 750.0],
    ["TopMetal1", 33.2, 850.0], ["TopMetal1", 108.8, 850.0], ["TopMetal1", 184.4, 850.0], ["TopMetal1", 260.0, 850.0], ["TopMetal1", 335.6, 850.0], ["TopMetal1", 411.2, 850.0], ["TopMetal1", 486.8, 850.0], ["TopMetal1", 562.4, 850.0], ["TopMetal1", 638.0, 850.0], ["TopMetal1", 713.6, 850.0], ["TopMetal1", 789.2, 850.0], ["TopMetal1", 864.8, 850.0], ["TopMetal1", 940.4, 850.0], ["TopMetal1", 1016.0, 850.0], ["TopMetal1", 1091.6, 850.0], ["TopMetal1", 1167.2, 850.0], ["TopMetal1", 1242.8, 850.0], ["TopMetal1", 1318.4, 850.0], ["TopMetal1", 1394.0, 850.0], ["TopMetal1", 1469.6, 850.0], ["TopMetal1", 1545.2, 850.0], ["TopMetal1", 1620.8, 850.0], ["TopMetal1", 1696.4, 850.0], ["TopMetal1", 1772.0, 850.0], ["TopMetal1", 1847.6, 850.0], ["TopMetal1", 1923.2, 850.0], ["TopMetal1", 1998.8, 850.0], ["TopMetal1", 2074.4, 850.0], ["TopMetal1", 2150.0, 850.0], ["TopMetal1", 2225.6, 850.0], ["TopMetal1", 2301.2, 850.0],
    ["TopMetal1", 33.2, 950.0], ["TopMetal1", 108.8, 950.0], ["TopMetal1", 184.4, 950.0], ["TopMetal1", 260.0, 950.0], ["TopMetal1", 335.6, 950.0], ["TopMetal1", 411.2, 950.0], ["TopMetal1", 486.8, 950.0], ["TopMetal1", 562.4, 950.0], ["TopMetal1", 638.0, 950.0], ["TopMetal1", 713.6, 950.0], ["TopMetal1", 789.2, 950.0], ["TopMetal1", 864.8, 950.0], ["TopMetal1", 940.4, 950.0], ["TopMetal1", 1016.0, 950.0], ["TopMetal1", 1091.6, 950.0], ["TopMetal1", 1167.2, 950.0], ["TopMetal1", 1242.8, 950.0], ["TopMetal1", 1318.4, 950.0], ["TopMetal1", 1394.0, 950.0], ["TopMetal1", 1469.6, 950.0], ["TopMetal1", 1545.2, 950.0], ["TopMetal1", 1620.8, 950.0], ["TopMetal1", 1696.4, 950.0], ["TopMetal1", 1772.0, 950.0], ["TopMetal1", 1847.6, 950.0], ["TopMetal1", 1923.2, 950.0], ["TopMetal1", 1998.8, 950.0], ["TopMetal1", 2074.4, 950.0], ["TopMetal1", 2150.0, 950.0], ["TopMetal1", 2225.6, 950.0], ["TopMetal1", 2301.2, 950.0],
    ["TopMetal1", 33.2, 1050.0], ["TopMetal1", 108.8, 1050.0], ["TopMetal1", 184.4, 1050.0], ["TopMetal1", 260.0, 1050.0], ["TopMetal1", 335.6, 1050.0], ["TopMetal1", 411.2, 1050.0], ["TopMetal1", 486.8, 1050.0], ["TopMetal1", 562.4, 1050.0], ["TopMetal1", 638.0, 1050.0], ["TopMetal1", 713.6, 1050.0], ["TopMetal1", 789.2, 1050.0], ["TopMetal1", 864.8, 1050.0], ["TopMetal1", 940.4, 1050.0], ["TopMetal1", 1016.0, 1050.0], ["TopMetal1", 1091.6, 1050.0], ["TopMetal1", 1167.2, 1050.0], ["TopMetal1", 1242.8, 1050.0], ["TopMetal1", 1318.4, 1050.0], ["TopMetal1", 1394.0, 1050.0], ["TopMetal1", 1469.6, 1050.0], ["TopMetal1", 1545.2, 1050.0], ["TopMetal1", 1620.8, 1050.0], ["TopMetal1", 1696.4, 1050.0], ["TopMetal1", 1772.0, 1050.0], ["TopMetal1", 1847.6, 1050.0], ["TopMetal1", 1923.2, 1050.0], ["TopMetal1", 1998.8, 1050.0], ["TopMetal1", 2074.4, 1050.0], ["TopMetal1", 2150.0, 1050.0], ["TopMetal1", 2225.6, 1050.0], ["TopMetal1", 2301.2, 1050.0],
    ["TopMetal1", 33.2, 1150.0], ["TopMetal1", 108.8, 1150.0], ["TopMetal1", 184.4, 1150.0], ["TopMetal1", 260.0, 1150.0], ["TopMetal1", 335.6, 1150.0], ["TopMetal1", 411.2, 1150.0], ["TopMetal1", 486.8, 1150.0], ["TopMetal1", 562.4, 1150.0], ["TopMetal1", 638.0, 1150.0], ["TopMetal1", 713.6, 1150.0], ["TopMetal1", 789.2, 1150.0], ["TopMetal1", 864.8, 1150.0], ["TopMetal1", 940.4, 1150.0], ["TopMetal1", 1016.0, 1150.0], ["TopMetal1", 1091.6, 1150.0], ["TopMetal1", 1167.2, 1150.0], ["TopMetal1", 1242.8, 1150.0], ["TopMetal1", 1318.4, 1150.0], ["TopMetal1", 1394.0, 1150.0], ["TopMetal1", 1469.6, 1150.0], ["TopMetal1", 1545.2, 1150.0], ["TopMetal1", 1620.8, 1150.0], ["TopMetal1", 1696.4, 1150.0], ["TopMetal1", 1772.0, 1150.0], ["TopMetal1", 1847.6, 1150.0], ["TopMetal1", 1923.2, 1150.0], ["TopMetal1", 1998.8, 1150.0], ["TopMetal1", 2074.4, 1150.0], ["TopMetal1", 2150.0, 1150.0], ["TopMetal1", 2225.6, 1150.0], ["TopMetal1", 2301.2, 1150.0],
    ["TopMetal1", 33.2, 1250.0], ["TopMetal1", 108.8, 1250.0], ["TopMetal1", 184.4, 1250.0], ["TopMetal1", 260.0, 1250.0], ["TopMetal1", 335.6, 1250.0], ["TopMetal1", 411.2, 1250.0], ["TopMetal1", 486.8, 1250.0], ["TopMetal1", 562.4, 1250.0], ["TopMetal1", 638.0, 1250.0], ["TopMetal1", 713.6, 1250.0], ["TopMetal1", 789.2, 1250.0], ["TopMetal1", 864.8, 1250.0], ["TopMetal1", 940.4, 1250.0], ["TopMetal1", 1016.0, 1250.0], ["TopMetal1", 1091.6, 1250.0], ["TopMetal1", 1167.2, 1250.0], ["TopMetal1", 1242.8, 1250.0], ["TopMetal1", 1318.4, 1250.0], ["TopMetal1", 1394.0, 1250.0], ["TopMetal1", 1469.6, 1250.0], ["TopMetal1", 1545.2, 1250.0], ["TopMetal1", 1620.8, 1250.0], ["TopMetal1", 1696.4, 1250.0], ["TopMetal1", 1772.0, 1250.0], ["TopMetal1", 1847.6, 1250.0], ["TopMetal1", 1923.2, 1250.0], ["TopMetal1", 1998.8, 1250.0], ["TopMetal1", 2074.4, 1250.0], ["TopMetal1", 2150.0, 1250.0], ["TopMetal1", 2225.6, 1250.0], ["TopMetal1", 2301.2, 1250.0],
    ["TopMetal1", 33.2, 1350.0], ["TopMetal1", 108.8, 1350.0], ["TopMetal1", 184.4, 1350.0], ["TopMetal1", 260.0, 1350.0], ["TopMetal1", 335.6, 1350.0], ["TopMetal1", 411.2, 1350.0], ["TopMetal1", 486.8, 1350.0], ["TopMetal1", 562.4, 1350.0], ["TopMetal1", 638.0, 1350.0], ["TopMetal1", 713.6, 1350.0], ["TopMetal1", 789.2, 1350.0], ["TopMetal1", 864.8, 1350.0], ["TopMetal1", 940.4, 1350.0], ["TopMetal1", 1016.0, 1350.0], ["TopMetal1", 1091.6, 1350.0], ["TopMetal1", 1167.2, 1350.0], ["TopMetal1", 1242.8, 1350.0], ["TopMetal1", 1318.4, 1350.0], ["TopMetal1", 1394.0, 1350.0], ["TopMetal1", 1469.6, 1350.0], ["TopMetal1", 1545.2, 1350.0], ["TopMetal1", 1620.8, 1350.0], ["TopMetal1", 1696.4, 1350.0], ["TopMetal1", 1772.0, 1350.0], ["TopMetal1", 1847.6, 1350.0], ["TopMetal1", 1923.2, 1350.0], ["TopMetal1", 1998.8, 1350.0], ["TopMetal1", 2074.4, 1350.0], ["TopMetal1", 2150.0, 1350.0], ["TopMetal1", 2225.6, 1350.0], ["TopMetal1", 2301.2, 1350.0],
    ["TopMetal1", 33.2, 1450.0], ["TopMetal1", 108.8, 1450.0], ["TopMetal1", 184.4, 1450.0], ["TopMetal1", 260.0, 1450.0], ["TopMetal1", 335.6, 1450.0], ["TopMetal1", 411.2, 1450.0], ["TopMetal1", 486.8, 1450.0], ["TopMetal1", 562.4, 1450.0], ["TopMetal1", 638.0, 1450.0], ["TopMetal1", 713.6, 1450.0], ["TopMetal1", 789.2, 1450.0], ["TopMetal1", 864.8, 1450.0], ["TopMetal1", 940.4, 1450.0], ["TopMetal1", 1016.0, 1450.0], ["TopMetal1", 1091.6, 1450.0], ["TopMetal1", 1167.2, 1450.0], ["TopMetal1", 1242.8, 1450.0], ["TopMetal1", 1318.4, 1450.0], ["TopMetal1", 1394.0, 1450.0], ["TopMetal1", 1469.6, 1450.0], ["TopMetal1", 1545.2, 1450.0], ["TopMetal1", 1620.8, 1450.0], ["TopMetal1", 1696.4, 1450.0], ["TopMetal1", 1772.0, 1450.0], ["TopMetal1", 1847.6, 1450.0], ["TopMetal1", 1923.2, 1450.0], ["TopMetal1", 1998.8, 1450.0], ["TopMetal1", 2074.4, 1450.0], ["TopMetal1", 2150.0, 1450.0], ["TopMetal1", 2225.6, 1450.0], ["TopMetal1", 2301.2, 1450.0],
]
sources.VSS = [
    ["TopMetal1", 25.6, 100.0], ["TopMetal1", 101.2, 100.0], ["TopMetal1", 176.8, 100.0], ["TopMetal1", 252.4, 100.0], ["TopMetal1", 328.0, 100.0], ["TopMetal1", 403.6, 100.0], ["TopMetal1", 479.2, 100.0], ["TopMetal1", 554.8, 100.0], ["TopMetal1", 630.4, 100.0], ["TopMetal1", 706.0, 100.0], ["TopMetal1", 781.6, 100.0], ["TopMetal1", 857.2, 100.0], ["TopMetal1", 932.8, 100.0], ["TopMetal1", 1008.4, 100.0], ["TopMetal1", 1084.0, 100.0], ["TopMetal1", 1159.6, 100.0], ["TopMetal1", 1235.2, 100.0], ["TopMetal1", 1310.8, 100.0], ["TopMetal1", 1386.4, 100.0], ["TopMetal1", 1462.0, 100.0], ["TopMetal1", 1537.6, 100.0], ["TopMetal1", 1613.2, 100.0], ["TopMetal1", 1688.8, 100.0], ["TopMetal1", 1764.4, 100.0], ["TopMetal1", 1840.0, 100.0], ["TopMetal1", 1915.6, 100.0], ["TopMetal1", 1991.2, 100.0], ["TopMetal1", 2066.8, 100.0], ["TopMetal1", 2142.4, 100.0], ["TopMetal1", 2218.0, 100.0], ["TopMetal1", 2293.6, 100.0],
    ["TopMetal1", 25.6, 200.0], ["TopMetal1", 101.2, 200.0], ["TopMetal1", 176.8, 200.0], ["TopMetal1", 252.4, 200.0], ["TopMetal1", 328.0, 200.0], ["TopMetal1", 403.6, 200.0], ["TopMetal1", 479.2, 200.0], ["TopMetal1", 554.8, 200.0], ["TopMetal1", 630.4, 200.0], ["TopMetal1", 706.0, 200.0], ["TopMetal1", 781.6, 200.0], ["TopMetal1", 857.2, 200.0], ["TopMetal1", 932.8, 200.0], ["TopMetal1", 1008.4, 200.0], ["TopMetal1", 1084.0, 200.0], ["TopMetal1", 1159.6, 200.0], ["TopMetal1", 1235.2, 200.0], ["TopMetal1", 1310.8, 200.0], ["TopMetal1", 1386.4, 200.0], ["TopMetal1", 1462.0, 200.0], ["TopMetal1", 1537.6, 200.0], ["TopMetal1", 1613.2, 200.0], ["TopMetal1", 1688.8, 200.0], ["TopMetal1", 1764.4, 200.0], ["TopMetal1", 1840.0, 200.0], ["TopMetal1", 1915.6, 200.0], ["TopMetal1", 1991.2, 200.0], ["TopMetal1", 2066.8, 200.0], ["TopMetal1", 2142.4, 200.0], ["TopMetal1", 2218.0, 200.0], ["TopMetal1", 2293.6, 200.0],
    ["TopMetal1", 25.6, 300.0], ["TopMetal1", 101.2, 300.0], ["TopMetal1", 176.8, 300.0], ["TopMetal1", 252.4, 300.0], ["TopMetal1", 328.0, 300.0], ["TopMetal1", 403.6, 300.0], ["TopMetal1", 479.2, 300.0], ["TopMetal1", 554.8, 300.0], ["TopMetal1", 630.4, 300.0], ["TopMetal1", 706.0, 300.0], ["TopMetal1", 781.6, 300.0], ["TopMetal1", 857.2, 300.0], ["TopMetal1", 932.8, 300.0], ["TopMetal1", 1008.4, 300.0], ["TopMetal1", 1084.0, 300.0], ["TopMetal1", 1159.6, 300.0], ["TopMetal1", 1235.2, 300.0], ["TopMetal1", 1310.8, 300.0], ["TopMetal1", 1386.4, 300.0], ["TopMetal1", 1462.0, 300.0], ["TopMetal1", 1537.6, 300.0], ["TopMetal1", 1613.2, 300.0], ["TopMetal1", 1688.8, 300.0], ["TopMetal1", 1764.4, 300.0], ["TopMetal1", 1840.0, 300.0], ["TopMetal1", 1915.6, 300.0], ["TopMetal1", 1991.2, 300.0], ["TopMetal1", 2066.8, 300.0], ["TopMetal1", 2142.4, 300.0], ["TopMetal1", 2218.0, 300.0], ["TopMetal1", 2293.6, 300.0],
    ["TopMetal1", 25.6, 400.0], ["TopMetal1", 101.2, 400.0], ["TopMetal1", 176.8, 400.0], ["TopMetal1", 252.4, 400.0], ["TopMetal1", 328.0, 400.0], ["TopMetal1", 403.6, 400.0], ["TopMetal1", 479.2, 400.0], ["TopMetal1", 554.8, 400.0], ["TopMetal1", 630.4, 400.0], ["TopMetal1", 706.0, 400.0], ["TopMetal1", 781.6, 400.0], ["TopMetal1", 857.2, 400.0], ["TopMetal1", 932.8, 400.0], ["TopMetal1", 1008.4, 400.0], ["TopMetal1", 1084.0, 400.0], ["TopMetal1", 1159.6, 400.0], ["TopMetal1", 1235.2, 400.0], ["TopMetal1", 1310.8, 400.0], ["TopMetal1", 1386.4, 400.0], ["TopMetal1", 1462.0, 400.0], ["TopMetal1", 1537.6, 400.0], ["TopMetal1", 1613.2, 400.0], ["TopMetal1", 1688.8, 400.0], ["TopMetal1", 1764.4, 400.0], ["TopMetal1", 1840.0, 400.0], ["TopMetal1", 1915.6, 400.0], ["TopMetal1", 1991.2, 400.0], ["TopMetal1", 2066.8, 400.0], ["TopMetal1", 2142.4, 400.0], ["TopMetal1", 2218.0, 400.0], ["TopMetal1", 2293.6, 400.0],
    ["TopMetal1", 25.6, 500.0], ["TopMetal1", 101.2, 500.0], ["TopMetal1", 176.8, 500.0], ["TopMetal1", 252.4, 500.0], ["TopMetal1", 328.0, 500.0], ["TopMetal1", 403.6, 500.0], ["TopMetal1", 479.2, 500.0], ["TopMetal1", 554.8, 500.0], ["TopMetal1", 630.4, 500.0], ["TopMetal1", 706.0, 500.0], ["TopMetal1", 781.6, 500.0], ["TopMetal1", 857.2, 500.0], ["TopMetal1", 932.8, 500.0], ["TopMetal1", 1008.4, 500.0], ["TopMetal1", 1084.0, 500.0], ["TopMetal1", 1159.6, 500.0], ["TopMetal1", 1235.2, 500.0], ["TopMetal1", 1310.8, 500.0], ["TopMetal1", 1386.4, 500.0], ["TopMetal1", 1462.0, 500.0], ["TopMetal1", 1537.6, 500.0], ["TopMetal1", 1613.2, 500.0], ["TopMetal1", 1688.8, 500.0], ["TopMetal1", 1764.4, 500.0], ["TopMetal1", 1840.0, 500.0], ["TopMetal1", 1915.6, 500.0], ["TopMetal1", 1991.2, 500.0], ["TopMetal1", 2066.8, 500.0], ["TopMetal1", 2142.4, 500.0], ["TopMetal1", 2218.0, 500.0], ["TopMetal1", 2293.6, 500.0],
    ["TopMetal1", 25.6, 600.0], ["TopMetal1", 101.2, 600.0], ["TopMetal1", 176.8, 600.0], ["TopMetal1", 252.4, 600.0], ["TopMetal1", 328.0, 600.0], ["TopMetal1", 403.6, 600.0], ["TopMetal1", 479.2, 600.0], ["TopMetal1", 554.8, 600.0], ["TopMetal1", 630.4, 600.0], ["TopMetal1", 706.0, 600.0], ["TopMetal1", 781.6, 600.0], ["TopMetal1", 857.2, 600.0], ["TopMetal1", 932.8, 600.0], ["TopMetal1", 1008.4, 600.0], ["TopMetal1", 1084.0, 600.0], ["TopMetal1", 1159.6, 600.0], ["TopMetal1", 1235.2, 600.0], ["TopMetal1", 1310.8, 600.0], ["TopMetal1", 1386.4, 600.0], ["TopMetal1", 1462.0, 600.0], ["TopMetal1", 1537.6, 600.0], ["TopMetal1", 1613.2, 600.0], ["TopMetal1", 1688.8, 600.0], ["TopMetal1", 1764.4, 600.0], ["TopMetal1", 1840.0, 600.0], ["TopMetal1", 1915.6, 600.0], ["TopMetal1", 1991.2, 600.0], ["TopMetal1", 2066.8, 600.0], ["TopMetal1", 2142.4, 600.0], ["TopMetal1", 2218.0, 600.0], ["TopMetal1", 2293.6, 600.0],
    ["TopMetal1", 25.6, 700.0], ["TopMetal1", 101.2, 700.0], ["TopMetal1", 176.8, 700.0], ["TopMetal1", 252.4, 700.0], ["TopMetal1", 328.0, 700.0], ["TopMetal1", 403.6, 700.0], ["TopMetal1", 479.2, 700.0], ["TopMetal1", 554.8, 700.0], ["TopMetal1", 630.4, 700.0], ["TopMetal1", 706.0, 700.0], ["TopMetal1", 781.6, 700.0], ["TopMetal1", 857.2, 700.0], ["TopMetal1", 932.8, 700.0], ["TopMetal1", 1008.4, 700.0], ["TopMetal1", 1084.0, 700.0], ["TopMetal1", 1159.6, 700.0], ["TopMetal1", 1235.2, 700.0], ["TopMetal1", 1310.8, 700.0], ["TopMetal1", 1386.4, 700.0], ["TopMetal1", 1462.0, 700.0], ["TopMetal1", 1537.6, 700.0], ["TopMetal1", 1613.2, 700.0], ["TopMetal1", 1688.8, 700.0], ["TopMetal1", 1764.4, 700.0], ["TopMetal1", 1840.0, 700.0], ["TopMetal1", 1915.6, 700.0], ["TopMetal1", 1991.2, 700.0], ["TopMetal1", 2066.8, 700.0], ["TopMetal1", 2142.4, 700.0], ["TopMetal1", 2218.0, 700.0], ["TopMetal1", 2293.6, 700.0],
    ["TopMetal1", 25.6, 800.0], ["TopMetal1", 101.2, 800.0], ["TopMetal1", 176.8, 800.0], ["TopMetal1", 252.4, 800.0], ["TopMetal1", 328.0, 800.0], ["TopMetal1", 403.6, 800.0], ["TopMetal1", 479.2, 800.0], ["TopMetal1", 554.8, 800.0], ["TopMetal1", 630.4, 800.0], ["TopMetal1", 706.0, 800.0], ["TopMetal1", 781.6, 800.0], ["TopMetal1", 857.2, 800.0], ["TopMetal1", 932.8, 800.0], ["TopMetal1", 1008.4, 800.0], ["TopMetal1", 1084.0, 800.0], ["TopMetal1", 1159.6, 800.0], ["TopMetal1", 1235.2, 800.0], ["TopMetal1", 1310.8, 800.0], ["TopMetal1", 1386.4, 800.0], ["TopMetal1", 1462.0, 800.0], ["TopMetal1", 1537.6, 800.0], ["TopMetal1", 1613.2, 800.0], ["TopMetal1", 1688.8, 800.0], ["TopMetal1", 1764.4, 800.0], ["TopMetal1", 1840.0, 800.0], ["TopMetal1", 1915.6, 800.0], ["TopMetal1", 1991.2, 800.0], ["TopMetal1", 2066.8, 800.0], ["TopMetal1", 2142.4, 800.0], ["TopMetal1", 2218.0, 800.0], ["TopMetal1", 2293.6, 800.0],
    ["TopMetal1", 25.6, 900.0], ["TopMetal1", 101.2, 900.0], ["TopMetal1", 176.8, 900.0], ["TopMetal1", 252.4, 900.0], ["TopMetal1", 328.0, 900.0], ["TopMetal1", 403.6, 900.0], ["TopMetal1", 479.2, 900.0], ["TopMetal1", 554.8, 900.0], ["TopMetal1", 630.4, 900.0], ["TopMetal1", 706.0, 900.0], ["TopMetal1", 781.6, 900.0], ["TopMetal1", 857.2, 900.0], ["TopMetal1", 932.8, 900.0], ["TopMetal1", 1008.4, 900.0], ["TopMetal1", 1084.0, 900.0], ["TopMetal1", 1159.6, 900.0], ["TopMetal1", 1235.2, 900.0], ["TopMetal1", 1310.8, 900.0], ["TopMetal1", 1386.4, 900.0], ["TopMetal1", 1462.0, 900.0], ["TopMetal1", 1537.6, 900.0], ["TopMetal1", 1613.2, 900.0], ["TopMetal1", 1688.8, 900.0], ["TopMetal1", 1764.4, 900.0], ["TopMetal1", 1840.0, 900.0], ["TopMetal1", 1915.6, 900.0], ["TopMetal1", 1991.2, 900.0], ["TopMetal1", 2066.8, 900.0], ["TopMetal1", 2142.4, 900.0], ["TopMetal1", 2218.0, 900.0], ["TopMetal1", 2293.6, 900.0],
    ["TopMetal1", 25.6, 1000.0], ["TopMetal1", 101.2, 1000.0], ["TopMetal1", 176.8, 1000.0], ["TopMetal1", 252.4, 1000.0], ["TopMetal1", 328.0, 1000.0], ["TopMetal1", 403.6, 1000.0], ["TopMetal1", 479.2, 1000.0], ["TopMetal1", 554.8, 1000.0], ["TopMetal1", 630.4, 1000.0], ["TopMetal1", 706.0, 1000.0], ["TopMetal1", 781.6, 1000.0], ["TopMetal1", 857.2, 1000.0], ["TopMetal1", 932.8, 1000.0], ["TopMetal1", 1008.4, 1000.0], ["TopMetal1", 1084.0, 1000.0], ["TopMetal1", 1159.6, 1000.0], ["TopMetal1", 1235.2, 1000.0], ["TopMetal1", 1310.8, 1000.0], ["TopMetal1", 1386.4, 1000.0], ["TopMetal1", 1462.0, 1000.0], ["TopMetal1", 1537.6, 1000.0], ["TopMetal1", 1613.2, 1000.0], ["TopMetal1", 1688.8, 1000.0], ["TopMetal1", 1764.4, 1000.0], ["TopMetal1", 1840.0, 1000.0], ["TopMetal1", 1915.6, 1000.0], ["TopMetal1", 1991.2, 1000.0], ["TopMetal1", 2066.8, 1000.0], ["TopMetal1", 2142.4, 1000.0], ["TopMetal1", 2218.0, 1000.0], ["TopMetal1", 2293.6, 1000.0],
    ["TopMetal1", 25.6, 1100.0], ["TopMetal1", 101.2, 1100.0], ["TopMetal1", 176.8, 1100.0], ["TopMetal1", 252.4, 1100.0], ["TopMetal1", 328.0, 1100.0], ["TopMetal1", 403.6, 1100.0], ["TopMetal1", 479.2, 1100.0], ["TopMetal1", 554.8, 1100.0], ["TopMetal1", 630.4, 1100.0], ["TopMetal1", 706.0, 1100.0], ["TopMetal1", 781.6, 1100.0], ["TopMetal1", 857.2, 1100.0], ["TopMetal1", 932.8, 1100.0], ["TopMetal1", 1008.4, 1100.0], ["TopMetal1", 1084.0, 1100.0], ["TopMetal1", 1159.6, 1100.0], ["TopMetal1", 1235.2, 1100.0], ["TopMetal1", 1310.8, 1100.0], ["TopMetal1", 1386.4, 1100.0], ["TopMetal1", 1462.0, 1100.0], ["TopMetal1", 1537.6, 1100.0], ["TopMetal1", 1613.2, 1100.0], ["TopMetal1", 1688.8, 1100.0], ["TopMetal1", 1764.4, 1100.0], ["TopMetal1", 1840.0, 1100.0], ["TopMetal1", 1915.6, 1100.0], ["TopMetal1", 1991.2, 1100.0], ["TopMetal1", 2066.8, 1100.0], ["TopMetal1", 2142.4, 1100.0], ["TopMetal1", 2218.0, 1100.0], ["TopMetal1", 2293.6, 1100.0],
    ["TopMetal1", 25.6, 1200.0], ["TopMetal1", 101.2, 1200.0], ["TopMetal1", 176.8, 1200.0], ["TopMetal1", 252.4, 1200.0], ["TopMetal1", 328.0, 1200.0], ["TopMetal1", 403.6, 1200.0], ["TopMetal1", 479.2, 1200.0], ["TopMetal1", 554.8, 1200.0], ["TopMetal1", 630.4, 1200.0], ["TopMetal1", 706.0, 1200.0], ["TopMetal1", 781.6, 1200.0], ["TopMetal1", 857.2, 1200.0], ["TopMetal1", 932.8, 1200.0], ["TopMetal1", 1008.4, 1200.0], ["TopMetal1", 1084.0, 1200.0], ["TopMetal1", 1159.6, 1200.0], ["TopMetal1", 1235.2, 1200.0], ["TopMetal1", 1310.8, 1200.0], ["TopMetal1", 1386.4, 1200.0], ["TopMetal1", 1462.0, 1200.0], ["TopMetal1", 1537.6, 1200.0], ["TopMetal1", 1613.2, 1200.0], ["TopMetal1", 1688.8, 1200.0], ["TopMetal1", 1764.4, 1200.0], ["TopMetal1", 1840.0, 1200.0], ["TopMetal1", 1915.6, 1200.0], ["TopMetal1", 1991.2, 1200.0], ["TopMetal1", 2066.8, 1200.0], ["TopMetal1", 2142.4, 1200.0], ["TopMetal1", 2218.0, 1200.0], ["TopMetal1", 2293.6, 1200.0],
    ["TopMetal1", 25.6, 1300.0], ["TopMetal1", 101.2, 1300.0], ["TopMetal1", 176.8, 1300.0], ["TopMetal1", 252.4, 1300.0], ["TopMetal1", 328.0, 1300.0], ["TopMetal1", 403.6, 1300.0], ["TopMetal1", 479.2, 1300.0], ["TopMetal1", 554.8, 1300.0], ["TopMetal1", 630.4, 1300.0], ["TopMetal1", 706.0, 1300.0], ["TopMetal1", 781.6, 1300.0], ["TopMetal1", 857.2, 1300.0], ["TopMetal1", 932.8, 1300.0], ["TopMetal1", 1008.4, 1300.0], ["TopMetal1", 1084.0, 1300.0], ["TopMetal1", 1159.6, 1300.0], ["TopMetal1", 1235.2, 1300.0], ["TopMetal1", 1310.8, 1300.0], ["TopMetal1", 1386.4, 1300.0], ["TopMetal1", 1462.0, 1300.0], ["TopMetal1", 1537.6, 1300.0], ["TopMetal1", 1613.2, 1300.0], ["TopMetal1", 1688.8, 1300.0], ["TopMetal1", 1764.4, 1300.0], ["TopMetal1", 1840.0, 1300.0], ["TopMetal1", 1915.6, 1300.0], ["TopMetal1", 1991.2, 1300.0], ["TopMetal1", 2066.8, 1300.0], ["TopMetal1", 2142.4, 1300.0], ["TopMetal1", 2218.0, 1300.0], ["TopMetal1", 2293.6, 1300.0],
    ["TopMetal1", 25.6, 1400.0], ["TopMetal1", 101.2, 1400.0], ["TopMetal1", 176.8, 1400.0], ["TopMetal1", 252.4, 1400.0], ["TopMetal1", 328.0, 1400.0], ["TopMetal1", 403.6, 1400.0], ["TopMetal1", 479.2, 1400.0], ["TopMetal1", 554.8, 1400.0], ["TopMetal1", 630.4, 1400.0], ["TopMetal1", 706.0, 1400.0], ["TopMetal1", 781.6, 1400.0], ["TopMetal1", 857.2, 1400.0], ["TopMetal1", 932.8, 1400.0], ["TopMetal1", 1008.4, 1400.0], ["TopMetal1", 1084.0, 1400.0], ["TopMetal1", 1159.6, 1400.0], ["TopMetal1", 1235.2, 1400.0], ["TopMetal1", 1310.8, 1400.0], ["TopMetal1", 1386.4, 1400.0], ["TopMetal1", 1462.0, 1400.0], ["TopMetal1", 1537.6, 1400.0], ["TopMetal1", 1613.2, 1400.0], ["TopMetal1", 1688.8, 1400.0], ["TopMetal1", 1764.4, 1400.0], ["TopMetal1", 1840.0, 1400.0], ["TopMetal1", 1915.6, 1400.0], ["TopMetal1", 1991.2, 1400.0], ["TopMetal1", 2066.8, 1400.0], ["TopMetal1", 2142.4, 1400.0], ["TopMetal1", 2218.0, 1400.0], ["TopMetal1", 2293.6, 1400.0],
]
