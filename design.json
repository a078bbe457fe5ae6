{
  "top": "smem",
  "files": [
    "rtl/smem_pkg.sv",
    "rtl/smem_sync.sv",
    "rtl/smem_sync_clear.sv",
    "rtl/smem_clock_gate.sv",
    "rtl/smem_sram.sv",
    "rtl/smem_bank_queue.sv",
    "rtl/smem_bank_issue.sv",
    "rtl/smem_bank_bist.sv",
    "rtl/smem_bank_read.sv",
    "rtl/smem_bank.sv",
    "rtl/smem_reset.sv",
    "rtl/smem_port.sv",
    "rtl/smem_sched.sv",
    "rtl/smem_rsp_xbar.sv",
    "rtl/smem_reg_if.sv",
    "rtl/smem_regs.sv",
    "rtl/smem_bist_engine.sv",
    "rtl/smem_fail_capture.sv",
    "rtl/smem.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_reg",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "smem_tb",
    "files": [
      "tb/smem_tb_pkg.sv",
      "tb/smem_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=contention +seed=3",
      "+test=fairness +seed=4",
      "+test=same_row +seed=5",
      "+test=regs +seed=6",
      "+test=march",
      "+test=march_fault +stuck_path=u_bank2.u_sram1 +stuck_row=37 +stuck_bit=13 +stuck_value=1 +stuck1_path=u_bank0.u_sram0 +stuck1_row=6 +stuck1_bit=2 +stuck1_value=0 +stuck2_path=u_bank3.u_sram1 +stuck2_row=37 +stuck2_bit=31 +stuck2_value=1 +stuck3_path=u_bank1.u_sram0 +stuck3_row=6 +stuck3_bit=20 +stuck3_value=0",
      "+test=bist_traffic +seed=9",
      "+test=reset_core +seed=10 +stuck_path=u_bank1.u_sram0 +stuck_row=100 +stuck_bit=7 +stuck_value=1",
      "+test=reset_reg +seed=11",
      "+test=reset_both +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/smem_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "smem_bank"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/smem/config.mk",
    "sdc": [
      "constraints/smem.sdc"
    ]
  },
  "goal": {
    "figure": "accesses_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The Multibus Family of Bus Structures, section Logical Description of the iLBX Bus"
    ]
  }
}
