{
 "top": "fbc_lane",
 "files": [
  "rtl/common/fbc_clock_gate.sv",
  "rtl/lane/fbc_ram_2p64x64.sv",
  "rtl/lane/fbc_ram_1p64x256.sv",
  "rtl/lane/fbc_lane_receive.sv",
  "rtl/lane/fbc_lane_fetch.sv",
  "rtl/lane/fbc_lane_predict.sv",
  "rtl/lane/fbc_lane_residual.sv",
  "rtl/lane/fbc_lane_context.sv",
  "rtl/lane/fbc_lane_rice.sv",
  "rtl/lane/fbc_lane_packer.sv",
  "rtl/lane/fbc_lane_send.sv",
  "rtl/lane/fbc_lane_control.sv",
  "rtl/lane/fbc_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.909,
   "target_ns": 0.909
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "fbc_lane_idle_tb",
  "files": [
   "tb/lp/fbc_lane_idle_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 1,
  "plusargs": [
   "+test=idle"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/fbc_model.py",
 "macros": [
  "fakeregfile_64x64",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": null,
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
