{
  "top": "wab_top",
  "files": [
    "build/error_mask/rtl/wab_pkg.sv",
    "build/error_mask/rtl/wab_bank.sv",
    "build/error_mask/rtl/wab_bank_drain.sv",
    "build/error_mask/rtl/wab_bank_index.sv",
    "build/error_mask/rtl/wab_bank_log.sv",
    "build/error_mask/rtl/wab_bank_lookup.sv",
    "build/error_mask/rtl/wab_bank_write_queue.sv",
    "build/error_mask/rtl/wab_clock_gate.sv",
    "build/error_mask/rtl/wab_reset_sync.sv",
    "build/error_mask/rtl/wab_seq.sv",
    "build/error_mask/rtl/wab_seq_desc_ring.sv",
    "build/error_mask/rtl/wab_seq_durable.sv",
    "build/error_mask/rtl/wab_seq_epoch_table.sv",
    "build/error_mask/rtl/wab_seq_media_port.sv",
    "build/error_mask/rtl/wab_seq_rob.sv",
    "build/error_mask/rtl/wab_seq_selector.sv",
    "build/error_mask/rtl/wab_sram_desc.sv",
    "build/error_mask/rtl/wab_sram_index.sv",
    "build/error_mask/rtl/wab_sram_line.sv",
    "build/error_mask/rtl/wab_sram_meta.sv",
    "build/error_mask/rtl/wab_top.sv",
    "build/error_mask/rtl/wab_top_config.sv",
    "build/error_mask/rtl/wab_top_credits.sv",
    "build/error_mask/rtl/wab_top_read_front.sv",
    "build/error_mask/rtl/wab_top_read_return.sv",
    "build/error_mask/rtl/wab_top_reset.sv",
    "build/error_mask/rtl/wab_top_spine.sv",
    "build/error_mask/rtl/wab_top_write_front.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wab_tb",
    "files": [
      "build/error_mask/tb/wab_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=3",
      "+test=reset +seed=1",
      "+test=reset +seed=3",
      "+test=errors",
      "+test=epochs",
      "+test=capacity",
      "+test=sets",
      "+test=protocol",
      "+test=boundaries",
      "+test=read_hold"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/error_mask/model/wab_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "wab_bank",
    "wab_seq"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wab_top.tcl",
    "sdc": [
      "constraints/wab_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
