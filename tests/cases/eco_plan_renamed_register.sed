# One lane address register of the synthesis under another name, so that the synthesis and the
# ECO's start have different registers
s/gen_lane\[0\]\.u_lane\.addr_q\[0\]\$_DFF_P_/gen_lane[0].u_lane.addr_x[0]$_DFF_P_/
