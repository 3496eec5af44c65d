# Rename lane 0's macro in the netlist and in the delay file, so that each holds one lane
# macro fewer than the part
s/^\( RM_IHPSG13_1P_64x64_c2_bm_bist \\u_core\.gen_lane\[0\]\.u_lane\.u_sram\.\)u_macro /\1u_spare /
s/(INSTANCE u_core\\\.gen_lane\\\[0\\\]\\\.u_lane\\\.u_sram\\\.u_macro)/(INSTANCE u_core\\.gen_lane\\[0\\]\\.u_lane\\.u_sram\\.u_spare)/
