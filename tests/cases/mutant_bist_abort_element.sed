# mbist.sv:193, element bit 2 cleared when a March is aborted
/march_aborted <= 1'b1;/a\
            element[2] <= 1'b0;
