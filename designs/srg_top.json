{
  "top": "srg_top",
  "files": [
    "rtl/srg_pkg.sv",
    "rtl/srg_top.sv",
    "rtl/srg_ahb_slave.sv",
    "rtl/srg_counters.sv",
    "rtl/srg_flow_hash.sv",
    "rtl/srg_hint_intake.sv",
    "rtl/srg_output_queue.sv",
    "rtl/srg_registers.sv",
    "rtl/srg_request_intake.sv",
    "rtl/srg_route_control.sv",
    "rtl/srg_setting_transfer.sv",
    "rtl/srg_snapshot.sv",
    "rtl/srg_valiant_draw.sv",
    "rtl/plane_slice.sv",
    "rtl/slice_aging_walker.sv",
    "rtl/slice_write_buffer.sv",
    "rtl/slice_merge.sv",
    "rtl/slice_bank_arbiter.sv",
    "rtl/slice_scorer.sv",
    "rtl/path_unit.sv",
    "rtl/path_tick.sv",
    "rtl/path_flowlet_table.sv",
    "rtl/path_use_bits.sv",
    "rtl/path_select.sv",
    "rtl/path_best_of.sv",
    "rtl/path_decision.sv",
    "rtl/path_hop_list.sv",
    "rtl/srg_bank_ram.sv",
    "rtl/srg_clock_gate.sv",
    "rtl/srg_flowlet_ram.sv",
    "rtl/srg_gated_register.sv",
    "rtl/srg_reset_sync.sv",
    "rtl/srg_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_route", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_fabric", "period_ns": 1.6667, "target_ns": 1.6667}
  ],
  "reset": {"port": "rst_route_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fabric_n", "active": "low", "sync": false}],
  "bench": {
    "top": "srg_tb",
    "files": [
      "tb/srg_tb_pkg.sv",
      "tb/srg_tb_bus_slave.sv",
      "tb/srg_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases/vectors"],
    "plusargs": ["+test=workload", "+test=backpressure", "+test=single_dest", "+test=ordered_gaps", "+test=route_reset", "+test=fabric_reset", "+test=first_cycle", "+test=reset_phases", "+test=flowlet_wrap", "+test=registers", "+test=planes", "+test=parity +parity_flip_ns=627.25 +parity_flip_row=21"]
  },
  "spec": "doc/index.rst",
  "model": "model/srg_model.py",
  "macros": ["fakeram7_64x28", "fakeregfile_128x64", "plane_slice", "path_unit"],
  "platform": "asap7",
  "flow": {"config": "flow/srg_top.cfg", "sdc": ["constraints/srg_top.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
