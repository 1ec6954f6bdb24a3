Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 7
DensityRate 1  0

DensityModel 0

Metal 2 OVER
WIDTH Table 1 entries:  0.2

Metal 2 OVER 0
DIST count 4 width 0.2
0.21 0.0001 0.00002 0.0002
0.5 0 0.00006 0.0002
1 0.00001 0.00004 0.0002
2 0 0.00004 0.0002
END DIST

END DensityModel 0
