# STATUS.error_stopped on the four-level block, in spare cluster c25
#
# Base nets: _008192_ CONTROL gate's leaf, _053584_ stop_on_error AND the
# error strobe (inverted), _009228_ the held or written pause (inverted),
# net2791 core reset, _023219_ STATUS select (inverted), _047788_ bit 5 of
# the read data (inverted) ahead of the inverter into both channels' read
# registers

register u_regs.error_stopped spare_c25_flop_0 _008192_ u_regs.stop_on_error$_SDFFE_PP0P_

# Set by an error stop, held while pause is written to 1, cleared in reset.
# The OAI22 stands at the cluster's east side, away from the tie cells that
# left the router no room at the OA21's pins.
gate spare_c25_oai22_0 A1=eco_u_regs_error_stopped_n A2=_009228_ B1=_053584_ B2=_053584_ Y=eco_error_stopped_keep
gate spare_c25_inv_2 A=eco_error_stopped_keep Y=eco_error_stopped_clear
gate spare_c25_nor2_0 A=eco_error_stopped_clear B=net2791 Y=eco_error_stopped_next
drive u_regs.error_stopped eco_error_stopped_next

# Bit 5 of a STATUS read. The NAND2 takes the read mux ahead of its output
# inverter, which leaves the inverter and an OR2 off the read path.
gate spare_c25_or2_0 A=_023219_ B=eco_u_regs_error_stopped_n Y=eco_status_bit5_n
gate spare_c25_or2_1 A=eco_status_bit5_n B=net2791 Y=eco_status_bit5_clear
gate spare_c25_nand2_3 A=_047788_ B=eco_status_bit5_clear Y=eco_read_bit5
drive u_regs.g_channel[0].read_held[5] eco_read_bit5
drive u_regs.g_channel[1].read_held[5] eco_read_bit5

# Where the nearest pin of a tapped net gives the router no access, because
# the net's own via covers it, the tap starts from this pin
anchor _023219_ _070920_ Y
