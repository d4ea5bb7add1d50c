# flow settings as the check reads them, with routing allowed up to M9
export UTILIZATION_MIN = 48
export UTILIZATION_MAX = 52
export NOTCH_SHARE_MIN = 23
export NOTCH_SHARE_MAX = 27
export NOTCH_STRIP = 12
export NOTCH_PIN_CLEARANCE = 16
export PIN_LAYERS = M4 M5
export SCAN_CHAINS = 8
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_HALO_RAIL_CLEARANCE = 0.036
export MAX_ROUTING_LAYER = M9
