# comb.sv:159, bit 31 of the constant inverted where pipe_clear clears old_value
/end else if (pipe_clear) begin/{
n
s/old_value <= '0;/old_value <= 32'sh8000_0000;/
}
