# REHEARSAL
# A spare buffer on the address branch of the descriptor SRAM's A_ADDR[4], the top's worst hold
# endpoint at the fast corner in build r23, between the wire buffer that drives it and the pin. The
# buffer changes no function.
insert_spare spare_other_0_buf_4_0 {u_core.u_labeler.u_descriptor_ram.u_macro/A_ADDR[4]}
