# comb.sv:161, bit 31 of the first round's constant inverted, so that round 0 starts its sum
# from 32'h8000_0000
s/old_value <= first_round ? 32'sd0 :/old_value <= first_round ? 32'sh8000_0000 :/
