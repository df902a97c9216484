{
 "top": "fbc_top",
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
  "rtl/lane/fbc_lane.sv",
  "rtl/common/fbc_sync.sv",
  "rtl/common/fbc_reset_sync.sv",
  "rtl/top/fbc_ahb_slave.sv",
  "rtl/top/fbc_config_send.sv",
  "rtl/top/fbc_config_receive.sv",
  "rtl/top/fbc_status_cross.sv",
  "rtl/top/fbc_control.sv",
  "rtl/top/fbc_skid.sv",
  "rtl/top/fbc_staging_pool.sv",
  "rtl/top/fbc_distributor.sv",
  "rtl/top/fbc_station.sv",
  "rtl/top/fbc_merge.sv",
  "rtl/top/fbc_write_fifo.sv",
  "rtl/top/fbc_credit_issuer.sv",
  "rtl/top/fbc_frame_desc.sv",
  "rtl/top/fbc_axi_master.sv",
  "rtl/top/fbc_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "clk_fabric",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "fbc_tb",
  "files": [
   "tb/fbc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/top"
  ],
  "seconds": 3,
  "plusargs": [
   "+test=workload",
   "+test=noise",
   "+test=stalls +seed=1",
   "+test=stalls +seed=2 +fabric_ns=3.07",
   "+test=frames",
   "+test=errors",
   "+test=core_reset",
   "+test=fabric_reset",
   "+test=resets +seed=1",
   "+test=resets +seed=2",
   "+test=sweep",
   "+test=sof_wait"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/fbc_model.py",
 "macros": [
  "fakeregfile_64x64",
  "fakeram7_64x256",
  "fbc_lane"
 ],
 "platform": "asap7",
 "flow": null,
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "more_resets": [
  {
   "port": "rst_fabric_n",
   "active": "low",
   "sync": false
  }
 ]
}