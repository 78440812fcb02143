{
 "top": "waterbuck_dpc",
 "files": [
  "rtl/dpc_apb_slave.v",
  "rtl/dpc_check.v",
  "rtl/dpc_clock_gate.v",
  "rtl/dpc_ecrc.v",
  "rtl/dpc_ecrc_shift.v",
  "rtl/dpc_hdr_log.v",
  "rtl/dpc_pwb.v",
  "rtl/dpc_pwb_desc.v",
  "rtl/dpc_pwb_egress.v",
  "rtl/dpc_pwb_gate.v",
  "rtl/dpc_reg_core.v",
  "rtl/dpc_regs.v",
  "rtl/dpc_sram_1p_64x256.v",
  "rtl/dpc_sram_2p_128x64.v",
  "rtl/dpc_sram_2p_64x64.v",
  "rtl/dpc_sync.v",
  "rtl/dpc_tracker.v",
  "rtl/dpc_trk_first_one.v",
  "rtl/dpc_trk_free_list.v",
  "rtl/dpc_trk_gated_reg.v",
  "rtl/dpc_trk_host_table.v",
  "rtl/dpc_trk_read_bank.v",
  "rtl/waterbuck_dpc.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "pclk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "waterbuck_dpc_tb",
  "files": [
   "model/dpc_model.sv",
   "tb/waterbuck_dpc_tb.sv"
  ],
  "inc": [
   "tb",
   "model"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=errors",
   "+test=contain",
   "+test=release",
   "+test=tracker",
   "+test=host",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=regs",
   "+test=prefix",
   "+test=random +seed=1",
   "+test=surplus"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/dpc_model.sv",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_64x64",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/waterbuck_dpc_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
