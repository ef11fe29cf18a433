# Metal-only ECO: settings

# Changed layers
#   The new nets are routed on M2 to M4; pins are reached on M1, and V1 to V3
#   join them.
#   M5 and up and the vias from V4 are held.
set metal_layers M2-M4
