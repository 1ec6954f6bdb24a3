Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 3
DensityRate 1  0

DensityModel 0

Metal 2 OVER
WIDTH Table 1 entries:  0.3

Metal 2 OVER 0
DIST count 3 width 0.3
0.25 0.0001 0.00002 0.0002
0.5 0 0.00006
1 0 0.00004 0.0002
END DIST

END DensityModel 0
