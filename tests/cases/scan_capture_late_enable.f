# scan_en falls 45 ns after the last load edge of pattern 0, 5 ns after the capture edge, and
# rises 5 ns after the next edge, which therefore captures in place of the first unload shift
+scan_en_after_0=45.0 +scan_in_after_0=10.0 +scan_en_after_1=10.0 +scan_in_after_1=10.0
