# One spare inverter of the ECO's start moved by one placement site
s/^\( *- spare_0_inv_2 sg13g2_inv_2 + .*PLACED ( \)529920 /\1530400 /
