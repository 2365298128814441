{
 "top": "qle_stats",
 "files": [
  "rtl/qle_stats.sv",
  "rtl/qle_stats_update.sv",
  "rtl/qle_stats_ram.sv",
  "rtl/qle_clock_gate.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "qle_stats_tb",
  "files": [
   "tb/qle_stats_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 15,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=forward",
   "+test=host",
   "+test=histogram",
   "+test=saturation",
   "+test=reset",
   "+test=random +seed=3"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/qle_model.py",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/qle_stats/config.mk",
  "sdc": [
   "constraints/qle_stats_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}