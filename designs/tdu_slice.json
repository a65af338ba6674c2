{
 "top": "tdu_slice",
 "files": [
  "rtl/tdu_pkg.sv",
  "rtl/tdu_clock_gate.sv",
  "rtl/tdu_sram_256x32.sv",
  "rtl/tdu_sram_64x21.sv",
  "rtl/tdu_code_length.sv",
  "rtl/tdu_unpacker.sv",
  "rtl/tdu_dequant.sv",
  "rtl/tdu_predict.sv",
  "rtl/tdu_color_xform.sv",
  "rtl/tdu_block_decoder.sv",
  "rtl/tdu_tag_miss.sv",
  "rtl/tdu_fill_buf.sv",
  "rtl/tdu_texel_banks.sv",
  "rtl/tdu_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.938,
   "target_ns": 0.938
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "tdu_tb",
  "files": [
   "rtl/tdu_reset_sync.sv",
   "rtl/tdu_sync.sv",
   "rtl/tdu_req_lane.sv",
   "rtl/tdu_req_dist.sv",
   "rtl/tdu_fetch.sv",
   "rtl/tdu_cfg_regs.sv",
   "rtl/tdu_resp_xbar.sv",
   "rtl/tdu_clk_rst.sv",
   "rtl/tdu_ctrl.sv",
   "rtl/tdu_top.sv",
   "model/tdu_model_pkg.sv",
   "tb/tdu_tb_pkg.sv",
   "tb/tdu_tb_memory.sv",
   "tb/tdu_tb_lite.sv",
   "tb/tdu_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "instance": "dut.u_slice_0",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=fill_stream",
   "+test=pinned",
   "+test=random",
   "+test=random +seed=2",
   "+test=errors",
   "+test=config",
   "+test=codes",
   "+test=resets",
   "+test=conflict"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/tdu_model_pkg.sv",
 "macros": [
  "fakeram7_256x32",
  "fakeram7_64x21"
 ],
 "platform": "asap7",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/tdu_slice.flow.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
