# Idle values for pairing the start's nets with the reference's (scripts/eco_patch.py)
#
# The new registers of the setup check sit at their reset values, so the
# reference then computes what the start computes wherever the patch is not
# active. The assembler's wait_valid is high exactly when one bank's rd_valid
# is high in the released block, since both are loaded from the same grant, so
# it follows them in these words. Both only steer which nets are paired: the
# edit is checked on all points on fresh words, and sign-off proves it.
u_cmd.check_req* 0
u_cmd.check_busy 0
u_cmd.refused 0
any u_ba_asm.wait_valid u_bank[[]*[]].u_pipe.rd_valid_q
