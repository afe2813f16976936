# Output stage held in a core reset (review case B1), from spare cells

# Open the output gate on the valid bit already cleared by the reset
# The AND of valid[15] and the synchronized reset feeds pix_out_valid's
# register, so the gate's enable moves onto that net.
patch_disconnect u_gain_blend.u_output_gate.u_cell ENA
patch_connect u_gain_blend.u_output_gate.u_cell ENA u_gain_blend._2849_

# Make the marks' new data nets
patch_net eco_out_user_d
patch_net eco_out_last_d

# Free the inputs of two spare AO22 cells
# Their second pair of inputs stays on the tie net, so each is an AND.
patch_disconnect spare_32_mux0 A1
patch_disconnect spare_32_mux0 A2
patch_disconnect spare_00_mux0 A1
patch_disconnect spare_00_mux0 A2

# Take both marks' registers off their data
patch_disconnect {u_gain_blend.pix_out_user$_DFF_P_} D
patch_disconnect {u_gain_blend.pix_out_last$_DFF_P_} D

# AND each mark with the synchronized reset
patch_connect spare_32_mux0 A1 u_gain_blend._2850_
patch_connect spare_32_mux0 A2 net2501
patch_connect spare_32_mux0 Y eco_out_user_d
patch_connect {u_gain_blend.pix_out_user$_DFF_P_} D eco_out_user_d
patch_connect spare_00_mux0 A1 u_gain_blend._2851_
patch_connect spare_00_mux0 A2 net2501
patch_connect spare_00_mux0 Y eco_out_last_d
patch_connect {u_gain_blend.pix_out_last$_DFF_P_} D eco_out_last_d
