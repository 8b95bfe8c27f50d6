# STATUS.error_stopped on the six-level derivative, in spare cluster c29
#
# Base nets: _008507_ CONTROL gate's leaf, _044920_ the error strobe,
# _019077_ stop_on_error, _025078_ the held or written pause, net3133 core
# reset (inverted), _025090_ STATUS select (inverted), _046156_ bit 5 of the
# read data (inverted) ahead of the inverter into both channels' read
# registers

register u_regs.error_stopped spare_c29_flop_0 _008507_ u_regs.stop_on_error$_SDFFE_PP0P_

# Set by an error stop, held while pause is written to 1, cleared in reset
gate spare_c29_inv_0 A=eco_u_regs_error_stopped_n Y=eco_error_stopped
gate spare_c29_ao22_0 A1=_044920_ A2=_019077_ B1=eco_error_stopped B2=_025078_ Y=eco_error_stopped_set
gate spare_c29_and2_0 A=eco_error_stopped_set B=net3133 Y=eco_error_stopped_next
drive u_regs.error_stopped eco_error_stopped_next

# Bit 5 of a STATUS read. The last NAND2 takes the read mux ahead of its
# output inverter, which leaves the inverter and an AO21 off the read path.
gate spare_c29_nor2_0 A=_025090_ B=eco_u_regs_error_stopped_n Y=eco_status_bit5
gate spare_c29_nand2_0 A=eco_status_bit5 B=net3133 Y=eco_status_bit5_clear
gate spare_c29_nand2_1 A=_046156_ B=eco_status_bit5_clear Y=eco_read_bit5
drive u_regs.g_channel[0].read_held[5] eco_read_bit5
drive u_regs.g_channel[1].read_held[5] eco_read_bit5

# Where the nearest pin of a tapped net gives the router no access, because
# the net's own via covers it, the tap starts from this pin
anchor net3133 _072741_ A1
anchor _044920_ _090194_ Y
