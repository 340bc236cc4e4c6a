# Registers whose bits the mended lane logic reads in another order (scripts/eco_patch.py --permute)
#
# Each line names a register bit that the released logic read and the bit
# that the mended logic reads in its place. The delimiter check compares CRC
# bit i, which the released lane took from byte 2 bit i, with bit 7 - i of the
# pin buffer's words. The MPDU Length bit k, which the released lane took from
# b_data bit k + 2, is b_data bit k + 4 for k below 12, and b_data bits 2 and
# 3 for k = 12 and 13.
u_lane[*].u_rx.pin_data[0][16] u_lane[*].u_rx.pin_data[0][23] whole
u_lane[*].u_rx.pin_data[0][17] u_lane[*].u_rx.pin_data[0][22] whole
u_lane[*].u_rx.pin_data[0][18] u_lane[*].u_rx.pin_data[0][21] whole
u_lane[*].u_rx.pin_data[0][19] u_lane[*].u_rx.pin_data[0][20] whole
u_lane[*].u_rx.pin_data[0][20] u_lane[*].u_rx.pin_data[0][19] whole
u_lane[*].u_rx.pin_data[0][21] u_lane[*].u_rx.pin_data[0][18] whole
u_lane[*].u_rx.pin_data[0][22] u_lane[*].u_rx.pin_data[0][17] whole
u_lane[*].u_rx.pin_data[0][23] u_lane[*].u_rx.pin_data[0][16] whole
u_lane[*].u_rx.pin_data[1][16] u_lane[*].u_rx.pin_data[1][23] whole
u_lane[*].u_rx.pin_data[1][17] u_lane[*].u_rx.pin_data[1][22] whole
u_lane[*].u_rx.pin_data[1][18] u_lane[*].u_rx.pin_data[1][21] whole
u_lane[*].u_rx.pin_data[1][19] u_lane[*].u_rx.pin_data[1][20] whole
u_lane[*].u_rx.pin_data[1][20] u_lane[*].u_rx.pin_data[1][19] whole
u_lane[*].u_rx.pin_data[1][21] u_lane[*].u_rx.pin_data[1][18] whole
u_lane[*].u_rx.pin_data[1][22] u_lane[*].u_rx.pin_data[1][17] whole
u_lane[*].u_rx.pin_data[1][23] u_lane[*].u_rx.pin_data[1][16] whole
u_lane[*].u_rx.b_data[2] u_lane[*].u_rx.b_data[4]
u_lane[*].u_rx.b_data[3] u_lane[*].u_rx.b_data[5]
u_lane[*].u_rx.b_data[4] u_lane[*].u_rx.b_data[6]
u_lane[*].u_rx.b_data[5] u_lane[*].u_rx.b_data[7]
u_lane[*].u_rx.b_data[6] u_lane[*].u_rx.b_data[8]
u_lane[*].u_rx.b_data[7] u_lane[*].u_rx.b_data[9]
u_lane[*].u_rx.b_data[8] u_lane[*].u_rx.b_data[10]
u_lane[*].u_rx.b_data[9] u_lane[*].u_rx.b_data[11]
u_lane[*].u_rx.b_data[10] u_lane[*].u_rx.b_data[12]
u_lane[*].u_rx.b_data[11] u_lane[*].u_rx.b_data[13]
u_lane[*].u_rx.b_data[12] u_lane[*].u_rx.b_data[14]
u_lane[*].u_rx.b_data[13] u_lane[*].u_rx.b_data[15]
u_lane[*].u_rx.b_data[14] u_lane[*].u_rx.b_data[2]
u_lane[*].u_rx.b_data[15] u_lane[*].u_rx.b_data[3]
