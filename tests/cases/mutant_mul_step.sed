# corr_seq.sv:290, bit 0 of the constant 5 inverted in the multiply step of the first segment
/assign mul_next/s/(dp_step >= 7'd5)/(dp_step >= 7'd4)/
