{
 "top": "tdu_slice",
 "files": [
  "build/eco/b0/rtl/tdu_pkg.sv",
  "build/eco/b0/rtl/tdu_clock_gate.sv",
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
  "build/eco/b0/rtl/tdu_slice.sv"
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
  "sync": true
 },
 "bench": null,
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
