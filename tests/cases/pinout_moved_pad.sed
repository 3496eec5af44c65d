# Move the spi_sck pad cell and its bond pad from the east edge to the north edge
s/^\(    - u_pad_spi_sck\.u_cell [A-Za-z0-9_]* + FIXED \)( [0-9]* [0-9]* ) [A-Z]* ;/\1( 1510000 1891000 ) FS ;/
s/^\(    - IO_BOND_u_pad_spi_sck\.u_cell [A-Za-z0-9_]* + FIXED \)( [0-9]* [0-9]* ) [A-Z]* ;/\1( 1515000 2071000 ) FS ;/
