# Tie the test-mode input of the ADC domain's reset mux high, so that rst_n no longer resets that domain in test mode
/^ sg13g2_mux2_[0-9]* \\u_core\.u_rst_sync_adc\.u_mux /,/;/s/\.A1([^)]*)/.A1(1'b1)/
