# mbist.sv:198, element bit 2 cleared between the two operations of an element
/second_op <= 1'b1;/a\
            element[2] <= 1'b0;
