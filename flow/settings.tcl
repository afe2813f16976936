# zblend flow settings

# Floorplan
set CORE_UTILIZATION 53
set CORE_ASPECT_RATIO 0.5
set CORE_MARGIN 1.08
set PLACE_SITE asap7sc7p5t

# Macro plan, in um: west region, channel between facing macros, gap
# between the two bank pairs, and the row halo kept around every macro
set WEST_REGION_WIDTH 28.0
set MACRO_CHANNEL_WIDTH 28.0
set MACRO_PAIR_GAP 3.0
set MACRO_PLACE_HALO {2.16 2.16}

# Taps and rows
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE 25

# Routing
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6

# Scan chains of each clock, in the order of their scan ports
# The constraints time s_scan_in[6:7] and n_scan_out[6:7] on pclk.
set SCAN_CHAINS {clk 6 pclk 2}

# Placement
set PLACE_DENSITY 0.62
set CORNERS {ss ff}
