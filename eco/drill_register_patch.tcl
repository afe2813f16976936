# Spare drill: a register from spares on u_coord_gen._0416_

# Make the register's data and output nets
patch_net eco_register_d
patch_net eco_register_q

# Take the spare inputs off their tie nets
patch_disconnect spare_13_inv2 A
patch_disconnect spare_13_flop0 D
patch_disconnect spare_13_buf0 A

# Invert the net into the flop, and load its output with a buffer
# The flop has only QN, so the inverter in front gives QN the net's value.
patch_connect spare_13_inv2 A u_coord_gen._0416_
patch_connect spare_13_inv2 Y eco_register_d
patch_connect spare_13_flop0 D eco_register_d
patch_connect spare_13_flop0 QN eco_register_q
patch_connect spare_13_buf0 A eco_register_q
