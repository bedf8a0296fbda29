{
  "top": "dms_partition",
  "files": [
    "rtl/dms_pkg.sv",
    "rtl/partition/dms_config_pkg.sv",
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
    "rtl/partition/dms_partition.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.889, "target_ns": 0.889}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dms_tb",
    "files": [
      "rtl/dms_reset_sync.sv",
      "rtl/dms_sram_256x256.sv",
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
      "rtl/top/dms_top.sv",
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
    "instance": "dut.u_partition_0",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=partial",
      "+test=registers",
      "+test=framing",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=min_resets",
      "+test=overflow"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dms_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/dms_partition/setup.tcl", "sdc": ["constraints/dms_partition.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
