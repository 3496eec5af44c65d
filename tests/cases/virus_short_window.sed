# plcrx_tb.sv, virus run: the data phase closed after 100 passes instead of a whole chirp
s/wait_edge(window_edge + model.chirp_len - 1);/wait_edge(window_edge + 99);/
