# corr_seq.sv:290, bit 1 of the constant 5 inverted, which drops the first multiply
/assign mul_next/s/(dp_step >= 7'd5)/(dp_step >= 7'd7)/
