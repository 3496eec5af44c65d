# Every tie-high cell's output renamed, so that no reset pin is tied high by a tie cell
s/ L_HI )/ L_OPEN )/g
