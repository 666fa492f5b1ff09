{
  "top": "tcu",
  "files": [
    "rtl/tcu_pkg.sv",
    "rtl/tcu_sync.sv",
    "rtl/tcu_clock_gate.sv",
    "rtl/tcu_sram_256x64.sv",
    "rtl/tcu_sram_256x128.sv",
    "rtl/tcu_rule_cache.sv",
    "rtl/tcu_policy_link.sv",
    "rtl/tcu_regs.sv",
    "rtl/tcu_apb_regs.sv",
    "rtl/tcu_issue.sv",
    "rtl/tcu_tag_banks.sv",
    "rtl/tcu_store_buffer.sv",
    "rtl/tcu_rule_index.sv",
    "rtl/tcu_resolve.sv",
    "rtl/tcu_replay_queue.sv",
    "rtl/tcu_line_port.sv",
    "rtl/tcu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "tcu_tb", "files": ["tb/tcu_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 20,
            "plusargs": ["+test=workload", "+test=random", "+test=replay", "+test=forwarding", "+test=line", "+test=rules", "+test=credits", "+test=modes", "+test=core_reset", "+test=apb_reset", "+test=registers", "+test=cases"]},
  "spec": "doc/specification.rst",
  "model": "model/tcu_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tcu_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
