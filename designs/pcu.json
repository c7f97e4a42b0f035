{
  "top": "pcu",
  "files": [
    "rtl/pcu_pkg.sv",
    "rtl/pcu_clock_gate.sv",
    "rtl/pcu_fma_adder.sv",
    "rtl/pcu_fma_lza.sv",
    "rtl/pcu_fma_lzc.sv",
    "rtl/pcu_fma_multiplier.sv",
    "rtl/pcu_fma_stage1.sv",
    "rtl/pcu_fma_stage2.sv",
    "rtl/pcu_fu_integer.sv",
    "rtl/pcu_fu.sv",
    "rtl/pcu_tile_config.sv",
    "rtl/pcu_bank.sv",
    "rtl/pcu_operand_select.sv",
    "rtl/pcu_stage.sv",
    "rtl/pcu_tile.sv",
    "rtl/pcu_axi_slave.sv",
    "rtl/pcu_config.sv",
    "rtl/pcu_counter_chain.sv",
    "rtl/pcu_credit_return.sv",
    "rtl/pcu_fifo_ram.sv",
    "rtl/pcu_issue.sv",
    "rtl/pcu_issue_register.sv",
    "rtl/pcu_output.sv",
    "rtl/pcu_passthrough.sv",
    "rtl/pcu_scalar_buffer.sv",
    "rtl/pcu_scalar_fifo.sv",
    "rtl/pcu_up_down_counter.sv",
    "rtl/pcu_vector_fifo.sv",
    "rtl/pcu.sv"
  ],
  "inc": [],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "spec": "doc/interface.rst",
  "model": "model/pcu_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pcu_tb",
    "files": [
      "tb/pcu_tb_axi.sv",
      "tb/pcu_tb_sender.sv",
      "tb/pcu_tb_receiver.sv",
      "tb/pcu_tb_passthrough.sv",
      "tb/pcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=credit",
      "+test=arith",
      "+test=reduce",
      "+test=intops",
      "+test=counters",
      "+test=scalars",
      "+test=backpressure",
      "+test=axi",
      "+test=passthrough",
      "+test=resets,splitreset",
      "+test=gaps"
    ]
  },
  "macros": [
    "fakeregfile_64x64",
    "pcu_tile"
  ],
  "flow": {
    "config": "flow/pcu/config.mk",
    "sdc": [
      "constraints/pcu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vectors_per_kcycle",
    "claimed": 1000
  }
}
