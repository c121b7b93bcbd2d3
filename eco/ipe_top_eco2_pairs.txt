# Registers of the patched RTL and the spare flops that hold them in the change's layout
u_result_out.older_q spare_c38_flop
