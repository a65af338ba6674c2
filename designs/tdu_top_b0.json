{
 "top": "tdu_top",
 "files": [
  "build/eco/b0/rtl/tdu_pkg.sv",
  "build/eco/b0/rtl/tdu_clock_gate.sv",
  "rtl/tdu_reset_sync.sv",
  "rtl/tdu_sync.sv",
  "build/eco/b0/rtl/tdu_sram_256x32.sv",
  "build/eco/b0/rtl/tdu_sram_64x21.sv",
  "build/eco/b0/rtl/tdu_code_length.sv",
  "build/eco/b0/rtl/tdu_unpacker.sv",
  "build/eco/b0/rtl/tdu_dequant.sv",
  "build/eco/b0/rtl/tdu_predict.sv",
  "build/eco/b0/rtl/tdu_color_xform.sv",
  "build/eco/b0/rtl/tdu_block_decoder.sv",
  "build/eco/b0/rtl/tdu_tag_miss.sv",
  "build/eco/b0/rtl/tdu_fill_buf.sv",
  "build/eco/b0/rtl/tdu_texel_banks.sv",
  "build/eco/b0/rtl/tdu_slice.sv",
  "rtl/tdu_req_lane.sv",
  "rtl/tdu_req_dist.sv",
  "rtl/tdu_fetch.sv",
  "rtl/tdu_cfg_regs.sv",
  "rtl/tdu_resp_xbar.sv",
  "rtl/tdu_clk_rst.sv",
  "rtl/tdu_ctrl.sv",
  "rtl/tdu_top.sv"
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
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tdu_tb",
  "files": [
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
  "plusargs": [
   "+test=workload +stepping=b0",
   "+test=latency +stepping=b0",
   "+test=fill_stream +stepping=b0",
   "+test=pinned +stepping=b0",
   "+test=random +stepping=b0",
   "+test=random +seed=2 +stepping=b0",
   "+test=errors +stepping=b0",
   "+test=config +stepping=b0",
   "+test=codes +stepping=b0",
   "+test=resets +stepping=b0",
   "+test=conflict +stepping=b0",
   "+test=code7_flat +stepping=b0"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/tdu_model_pkg.sv",
 "macros": [
  "tdu_slice",
  "fakeram7_256x32",
  "fakeram7_64x21"
 ],
 "platform": "asap7",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/tdu_top.flow.sdc"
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
