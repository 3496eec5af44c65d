{
  "top": "plcrx_chip",
  "files": [
    "rtl/part_plcrx.sv",
    "rtl/plcrx_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/clk_mux.sv",
    "rtl/clk_gate.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_tri.sv",
    "rtl/pad_supply.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/adc_if.sv",
    "rtl/fe_cdc.sv",
    "rtl/fe_dc.sv",
    "rtl/fe_blank.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_seq.sv",
    "rtl/det_energy.sv",
    "rtl/det_sync.sv",
    "rtl/comb.sv",
    "rtl/spi_target.sv",
    "rtl/spi_bridge.sv",
    "rtl/regs.sv",
    "rtl/mbist.sv",
    "rtl/plcrx_core.sv",
    "rtl/plcrx_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.68, "target_ns": 8.68},
    {"port": "adc_clk", "period_ns": 833.3, "target_ns": 833.3},
    {"port": "spi_sck", "period_ns": 50, "target_ns": 50}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "plcrx_tb",
    "files": ["tb/plcrx_model_pkg.sv", "tb/plcrx_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=rx_frame +then=frame_lower", "+test=full_scale", "+test=blanking +then=blank_write", "+test=access", "+test=resets", "+test=spi_edge", "+test=gain", "+test=crossing", "+test=preamble_age", "+test=bist", "+test=virus", "+test=sync_timeout"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/plcrx_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/plcrx.mk", "sdc": ["constraints/plcrx_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
