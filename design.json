{
  "top": "dmc",
  "files": [
    "rtl/dmc_pkg.sv",
    "rtl/dmc_regs_pkg.sv",
    "rtl/dmc_ecc_pkg.sv",
    "rtl/dmc.sv",
    "rtl/dmc_apb_regs.sv",
    "rtl/dmc_bank.sv",
    "rtl/dmc_clock_gate.sv",
    "rtl/dmc_clock_mux.sv",
    "rtl/dmc_crc8.sv",
    "rtl/dmc_formatter.sv",
    "rtl/dmc_lane.sv",
    "rtl/dmc_queue_age.sv",
    "rtl/dmc_queue_oldest.sv",
    "rtl/dmc_read_align.sv",
    "rtl/dmc_read_issue.sv",
    "rtl/dmc_read_path.sv",
    "rtl/dmc_read_return.sv",
    "rtl/dmc_read_slot_table.sv",
    "rtl/dmc_refresh.sv",
    "rtl/dmc_regs_apb.sv",
    "rtl/dmc_regs_core.sv",
    "rtl/dmc_req_queue.sv",
    "rtl/dmc_reset_sync.sv",
    "rtl/dmc_sched_wait.sv",
    "rtl/dmc_scheduler.sv",
    "rtl/dmc_secded_correct.sv",
    "rtl/dmc_secded_enc.sv",
    "rtl/dmc_secded_syndrome.sv",
    "rtl/dmc_sram_256x32.sv",
    "rtl/dmc_sync.sv",
    "rtl/dmc_write_fifo.sv",
    "rtl/dmc_write_path.sv",
    "rtl/dmc_write_slots.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "lane_clk0",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "lane_clk1",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "lane_clk2",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_dmc",
    "files": [
      "tb/tb_dmc_pkg.sv",
      "tb/tb_clocks.sv",
      "tb/tb_lane_phy.sv",
      "tb/tb_ddr2_model.sv",
      "tb/tb_host.sv",
      "tb/tb_apb_master.sv",
      "tb/tb_ref_model.sv",
      "tb/tb_scoreboard.sv",
      "tb/tb_dmc.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=order +seed=3",
      "+test=crc +seed=4",
      "+test=lanes +seed=5",
      "+test=refresh +seed=6",
      "+test=reset +seed=7",
      "+test=fault +seed=8",
      "+test=reset_traffic +seed=9",
      "+test=reset_transfer +seed=10",
      "+test=random +seed=11",
      "+test=reset_random +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dmc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_request_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
