{
  "top": "emmet_fcc",
  "files": [
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/flow_hash.sv",
    "rtl/lookup_input.sv",
    "rtl/tag_array.sv",
    "rtl/data_array.sv",
    "rtl/line_state.sv",
    "rtl/way_pair.sv",
    "rtl/way_select.sv",
    "rtl/miss_table.sv",
    "rtl/waiting_list.sv",
    "rtl/fetch_master.sv",
    "rtl/fill_engine.sv",
    "rtl/invalidate_unit.sv",
    "rtl/reorder_buffer.sv",
    "rtl/register_bridge.sv",
    "rtl/control_registers.sv",
    "rtl/emmet_fcc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "emmet_fcc_tb",
    "files": ["tb/axi_subordinate.sv", "tb/reference_model.sv", "tb/protocol_checker.sv", "tb/emmet_fcc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=miss_rate", "+test=mixed", "+test=merge", "+test=invalidate", "+test=ordering", "+test=core_reset", "+test=reg_reset", "+test=registers", "+test=random", "+test=line_state", "+test=replacement"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": ["fakeram7_256x32", "fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/emmet_fcc.func.sdc"]},
  "goal": {"figure": "bench_lookup_mps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
