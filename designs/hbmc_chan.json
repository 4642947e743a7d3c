{
 "top": "hbmc_chan",
 "files": [
  "rtl/common/*.sv",
  "rtl/chan/*.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "fclk",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "pclk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "rclk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_pclk_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_fclk_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_rclk_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "hbmc_tb",
  "files": [
   "rtl/top/*.sv",
   "tb/*.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "instance": "dut.u_chan0",
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=contention",
   "+test=pick",
   "+test=full",
   "+test=ecc",
   "+test=errors",
   "+test=reset_fclk",
   "+test=reset_pclk",
   "+test=reset_rclk",
   "+test=ring",
   "+test=starve"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/hbmc_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/hbmc_chan.func.sdc"
  ]
 },
 "goal": {
  "figure": "line_rate_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
