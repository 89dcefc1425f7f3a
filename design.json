{
  "top": "snoop_filter",
  "files": [
    "rtl/sf_sync.v",
    "rtl/sf_clock_gate.v",
    "rtl/sf_sram_256x256.v",
    "rtl/sf_sram_256x64.v",
    "rtl/sf_secded_39_32_enc.v",
    "rtl/sf_secded_39_32_dec.v",
    "rtl/sf_hamming_64_57_enc.v",
    "rtl/sf_hamming_64_57_dec.v",
    "rtl/sf_tag_check.v",
    "rtl/sf_vector_check.v",
    "rtl/sf_update.v",
    "rtl/sf_bank_queue.v",
    "rtl/sf_bank.v",
    "rtl/sf_ingress.v",
    "rtl/sf_egress.v",
    "rtl/sf_csr.v",
    "rtl/sf_regs.v",
    "rtl/snoop_filter.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "csr_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "snoop_filter_tb",
    "files": [
      "tb/sf_tb_pkg.sv",
      "tb/sf_reference_model.sv",
      "tb/snoop_filter_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=latency",
      "+test=opcodes",
      "+test=hazards",
      "+test=errors",
      "+test=enables",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=review",
      "+test=races"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/sf_reference_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
