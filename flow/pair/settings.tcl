# zblend_pair flow settings

# Ring around the two blocks, in um
# Both margins are whole multiples of 0.432 um, the common pitch of the M4
# and M5 tracks and the sites, so u_lo's pins fall on the pair's tracks.
set RING_WIDTH 5.184
set CORE_INSET_X 0.216
set CORE_INSET_Y 0.27
set PLACE_SITE asap7sc7p5t

# Rows and the ring's grid stop short of the blocks' west and east edges, so
# that wires leave the blocks' M6 pins clear of the ring's M6 straps.
set MACRO_HALO_X 2.16
set MACRO_HALO_Y 0.54

# Port buffers and taps
# The port buffers are SLVT, since each lies on a port path that flat timing
# reads against the block's budget. RVT ones took 50 ps of it at SS.
set PORT_BUFFER BUFx4_ASAP7_75t_SL
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE 25

# Routing
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6

set CORNERS {ss ff}
