# Drop the spi_miso pin from the abstract
/^  PIN spi_miso$/,/^  END spi_miso$/d
