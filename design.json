{
  "top": "rodingite",
  "files": [
    "rtl/pe_pkg.sv",
    "rtl/afe_if.sv",
    "rtl/cfg_regs.sv",
    "rtl/cis_afe.sv",
    "rtl/clock_gate.sv",
    "rtl/formatter.sv",
    "rtl/host_fifo.sv",
    "rtl/host_port.sv",
    "rtl/lb_arbiter.sv",
    "rtl/lb_bank.sv",
    "rtl/lb_ram.sv",
    "rtl/lb_xbar.sv",
    "rtl/lock_bcast.sv",
    "rtl/pe.sv",
    "rtl/pe_adder.sv",
    "rtl/pe_alu.sv",
    "rtl/pe_decode.sv",
    "rtl/pe_execute.sv",
    "rtl/pe_load.sv",
    "rtl/pe_multiplier.sv",
    "rtl/pe_register_file.sv",
    "rtl/pe_ring_in.sv",
    "rtl/pe_ring_out.sv",
    "rtl/pe_round.sv",
    "rtl/pe_sequencer.sv",
    "rtl/revision_id.sv",
    "rtl/rodingite.sv",
    "rtl/rodingite_core.sv",
    "rtl/rst_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/test_ctrl.sv",
    "rtl/ucode_ram.sv",
    "rtl/unit_reset.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rodingite_tb",
    "files": [
      "tb/rodingite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lockstep",
      "+test=modes",
      "+test=exits",
      "+test=stall",
      "+test=drop",
      "+test=soft_reset",
      "+test=resync",
      "+test=resets",
      "+test=banks",
      "+test=alu",
      "+test=multiply"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chip.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "cis_afe",
    "pe"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
