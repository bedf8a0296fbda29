{
  "top": "dms_top",
  "files": [
    "rtl/dms_pkg.sv",
    "rtl/partition/dms_config_pkg.sv",
    "rtl/dms_reset_sync.sv",
    "rtl/dms_sram_256x256.sv",
    "rtl/dms_sram_256x32.sv",
    "rtl/dms_sram_256x64.sv",
    "rtl/dms_clock_gate.sv",
    "rtl/partition/dms_lane.sv",
    "rtl/partition/dms_lane_array.sv",
    "rtl/partition/dms_drain_reader.sv",
    "rtl/partition/dms_word_counter.sv",
    "rtl/partition/dms_lane_sequencer.sv",
    "rtl/partition/dms_layer_config.sv",
    "rtl/partition/dms_position_walker.sv",
    "rtl/partition/dms_read_sequencer.sv",
    "rtl/partition/dms_tile_loader.sv",
    "rtl/partition/dms_write_sequencer.sv",
    "rtl/partition/dms_partition_control.sv",
    "rtl/partition/dms_read_port.sv",
    "rtl/partition/dms_requantizer.sv",
    "rtl/partition/dms_result_hop.sv",
    "rtl/partition/dms_scale_store.sv",
    "rtl/partition/dms_sram_requests.sv",
    "rtl/partition/dms_partition.sv",
    "rtl/top/dms_command_arbiter.sv",
    "rtl/dms_sync.sv",
    "rtl/top/dms_core_registers.sv",
    "rtl/top/dms_queue.sv",
    "rtl/top/dms_skid_buffer.sv",
    "rtl/top/dms_dispatcher.sv",
    "rtl/top/dms_merge_fifo.sv",
    "rtl/top/dms_merge.sv",
    "rtl/top/dms_register_port.sv",
    "rtl/top/dms_sequencer.sv",
    "rtl/top/dms_spine_station.sv",
    "rtl/top/dms_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dms_tb",
    "files": [
      "tb/dms_tb_pkg.sv",
      "tb/dms_tb_source.sv",
      "tb/dms_tb_sink.sv",
      "tb/dms_tb_host.sv",
      "tb/dms_tb_monitor.sv",
      "tb/dms_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=partial",
      "+test=registers",
      "+test=framing",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=min_resets",
      "+test=overflow",
      "+test=framing_count +cases=tests/cases +verilator+rand+reset+2 +verilator+seed+7",
      "+test=framing_saturation +cases=tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dms_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x64", "fakeram7_256x32", "dms_partition"],
  "platform": "asap7",
  "flow": {"config": "flow/dms_top/setup.tcl", "sdc": ["constraints/dms_top.sdc"]},
  "goal": {"figure": "bench_batch_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
