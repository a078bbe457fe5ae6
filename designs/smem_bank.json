{
  "top": "smem_bank",
  "files": [
    "rtl/smem_pkg.sv",
    "rtl/smem_clock_gate.sv",
    "rtl/smem_sram.sv",
    "rtl/smem_bank_queue.sv",
    "rtl/smem_bank_issue.sv",
    "rtl/smem_bank_bist.sv",
    "rtl/smem_bank_read.sv",
    "rtl/smem_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.333, "target_ns": 13.333}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "smem_tb",
    "instance": "dut.u_bank0",
    "files": [
      "rtl/smem_sync.sv",
      "rtl/smem_sync_clear.sv",
      "rtl/smem_reset.sv",
      "rtl/smem_port.sv",
      "rtl/smem_sched.sv",
      "rtl/smem_rsp_xbar.sv",
      "rtl/smem_reg_if.sv",
      "rtl/smem_regs.sv",
      "rtl/smem_bist_engine.sv",
      "rtl/smem_fail_capture.sv",
      "rtl/smem.sv",
      "tb/smem_tb_pkg.sv",
      "tb/smem_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/smem_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/smem_bank/config.mk", "sdc": ["constraints/smem_bank.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
