# Spare drill: an inverter pair into u_coord_gen._1215_
# The net and its load are generated names of the 1.7 base, which a new
# synthesis renames: pick them again on each base (review case H12). Here
# the pair goes between the net's driver and its one load, 15 um from the
# spares of group 13.

# Make the nets of the pair
patch_net eco_drill_net0
patch_net eco_drill_net1

# Take the load and both inverter inputs off their nets
patch_disconnect u_coord_gen._2641_ A
patch_disconnect spare_13_inv0 A
patch_disconnect spare_13_inv1 A

# Chain driver, inverters and load
patch_connect spare_13_inv0 A u_coord_gen._1215_
patch_connect spare_13_inv0 Y eco_drill_net0
patch_connect spare_13_inv1 A eco_drill_net0
patch_connect spare_13_inv1 Y eco_drill_net1
patch_connect u_coord_gen._2641_ A eco_drill_net1
