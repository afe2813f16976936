# zblend flow settings

# Floorplan
# The outline is that of release 1.0 (492 rows), and 53% is the most that the
# cells may take of it at the floorplan.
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

# Spare cells
# One group of this mix, in kind, master and count, is placed wherever the
# row area is more than SPARE_REACH um from a group. The kit has no 2:1 mux
# cell, so a mux is an AO22 with an inverter on its select. Every third
# group also holds a clock gate, and a group among pclk registers two more
# flops on pclk.
set SPARE_GROUP {
    inv   INVx2_ASAP7_75t_R   3
    buf   BUFx2_ASAP7_75t_R   2
    bufx4 BUFx4_ASAP7_75t_R   1
    nand  NAND2x1_ASAP7_75t_R 2
    nor   NOR2x1_ASAP7_75t_R  2
    aoi   AOI21x1_ASAP7_75t_R 2
    oai   OAI21x1_ASAP7_75t_R 2
    aoiw  AOI22x1_ASAP7_75t_R 1
    oaiw  OAI22x1_ASAP7_75t_R 1
    mux   AO22x1_ASAP7_75t_R  1
    xor   XOR2x1_ASAP7_75t_R  1
    xnor  XNOR2x1_ASAP7_75t_R 1
    flop  SDFHx1_ASAP7_75t_R  3
}
set SPARE_GATE_EVERY 3
set SPARE_PCLK_FLOPS 2
set SPARE_REACH 25.0
set SPARE_TIE_FANOUT 16

# Fill
# Decap cells of each threshold voltage come first, and plain fillers close
# the gaps under their width. The placer matches each filler's implant to
# its neighbours.
set FILL_CELLS {}
foreach size {10 6 4 2 1} {
    foreach tag {R L SL} {
        lappend FILL_CELLS DECAPx${size}_ASAP7_75t_$tag
    }
}
foreach tag {R L SL} {
    lappend FILL_CELLS FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
