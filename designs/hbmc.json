{
 "top": "hbmc",
 "files": [
  "rtl/common/*.sv",
  "rtl/chan/*.sv",
  "rtl/top/*.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "fclk",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "pclk0",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "pclk1",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "pclk2",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "pclk3",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "pclk4",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "pclk5",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "pclk6",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "pclk7",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "rclk",
   "period_ns": 5.0,
   "target_ns": 5.0
  },
  {
   "port": "sclk",
   "period_ns": null,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_fclk_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_pclk0_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_pclk1_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_pclk2_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_pclk3_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_pclk4_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_pclk5_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_pclk6_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_pclk7_n",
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
   "tb/*.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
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
 "macros": [
  "fakeregfile_64x64",
  "hbmc_chan"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/hbmc.func.sdc"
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
