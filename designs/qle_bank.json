{
 "top": "qle_bank",
 "files": [
  "rtl/qle_bank.sv",
  "rtl/qle_bank_event_queue.sv",
  "rtl/qle_bank_slot_control.sv",
  "rtl/qle_bank_way_select.sv",
  "rtl/qle_bank_youngest.sv",
  "rtl/qle_bank_counter.sv",
  "rtl/qle_bank_status.sv",
  "rtl/qle_sram_way.sv",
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
  "top": "qle_bank_tb",
  "files": [
   "tb/qle_bank_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 15,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=basic",
   "+test=duplicate",
   "+test=aging",
   "+test=held",
   "+test=hotbank",
   "+test=wrap",
   "+test=reset"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/qle_model.py",
 "macros": [
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/qle_bank/config.mk",
  "sdc": [
   "constraints/qle_bank_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}