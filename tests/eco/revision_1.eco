# METAL REVISION 1
# Bit 0 of ID moves from its low tie to the high tie beside it, so that ID reads 0x4C4D0101.
disconnect u_apb.u_regs.g_revision[0].u_rev_lo L
connect u_apb.u_regs.g_revision[0].u_rev_hi H u_apb.u_regs.revision[0]
