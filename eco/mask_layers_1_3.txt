# Layers that the status map change of release 1.3 may change: the changed nets are routed on M2 to
# M5, and reach the cell pins on M1 through V1 vias, whose M1 landing lies inside the pin shapes.
M2
V1
V2
M3
V3
M4
V4
M5
