{
 "top": "paua_tdn",
 "files": [
  "rtl/paua_tdn_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/column_statistics.sv",
  "rtl/cordic.sv",
  "rtl/filter_pipeline.sv",
  "rtl/flying_test.sv",
  "rtl/frame_timing.sv",
  "rtl/front_end.sv",
  "rtl/guided_filter.sv",
  "rtl/handshake_receiver.sv",
  "rtl/handshake_sender.sv",
  "rtl/history_bank.sv",
  "rtl/output_unit.sv",
  "rtl/paua_tdn.sv",
  "rtl/pixel_config.sv",
  "rtl/reciprocal.sv",
  "rtl/register_file.sv",
  "rtl/reset_synchronizer.sv",
  "rtl/ring_node.sv",
  "rtl/ring_unit.sv",
  "rtl/row_buffer.sv",
  "rtl/squarer.sv",
  "rtl/sram_1p_2048x64.sv",
  "rtl/sram_2p_1024x32.sv",
  "rtl/sram_2p_256x32.sv",
  "rtl/synchronizer.sv",
  "rtl/temporal_unit.sv",
  "rtl/window_sums.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "pix_clk",
   "period_ns": 11.428,
   "target_ns": 11.428
  },
  {
   "port": "ring_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "pix_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "paua_tdn_tb",
  "files": [
   "tb/paua_tdn_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=pix_reset",
   "+test=ring_reset",
   "+test=registers",
   "+test=config_crossing",
   "+test=depth_step",
   "+test=format",
   "+test=flat_field",
   "+test=line_errors",
   "+test=contrast"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/paua_tdn_model.py",
 "macros": [
  "RM_IHPSG13_1P_2048x64_c2_bm_bist",
  "RM_IHPSG13_2P_1024x32_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/paua_tdn.sdc"
  ]
 },
 "goal": {
  "figure": "bench_pixels_per_clock",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "The Design and Verification of a Low-Power Instruction Cache Architecture for 32-bit Embedded Microprocessors"
  ]
 }
}