{
 "top": "twe_top",
 "files": [
  "rtl/common/twe_bank.sv",
  "rtl/common/twe_clock_gate.sv",
  "rtl/common/twe_queue_ram.sv",
  "rtl/common/twe_reset_sync.sv",
  "rtl/common/twe_sync.sv",
  "rtl/partition/twe_encoder.sv",
  "rtl/partition/twe_event_store.sv",
  "rtl/partition/twe_lane.sv",
  "rtl/partition/twe_line_writer.sv",
  "rtl/partition/twe_packer.sv",
  "rtl/partition/twe_partition.sv",
  "rtl/partition/twe_partition_registers.sv",
  "rtl/partition/twe_payload_queue.sv",
  "rtl/partition/twe_staging.sv",
  "rtl/partition/twe_tile_queue.sv",
  "rtl/partition/twe_tile_reader.sv",
  "rtl/spine/twe_address_unit.sv",
  "rtl/spine/twe_axi_manager.sv",
  "rtl/spine/twe_command.sv",
  "rtl/spine/twe_frame_tracker.sv",
  "rtl/spine/twe_header_collector.sv",
  "rtl/spine/twe_pixel_fifo.sv",
  "rtl/spine/twe_receive_fifo.sv",
  "rtl/spine/twe_register_stage.sv",
  "rtl/spine/twe_reset_control.sv",
  "rtl/spine/twe_top.sv",
  "rtl/spine/twe_writer.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.6896,
   "target_ns": 0.6896
  },
  {
   "port": "pix0_clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "pix1_clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "pix2_clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "pix3_clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "pix4_clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "pix5_clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "pix6_clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "pix7_clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "pix0_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "pix1_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "pix2_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "pix3_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "pix4_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "pix5_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "pix6_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "pix7_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "twe_tb",
  "files": [
   "tb/twe_tb_pkg.sv",
   "tb/twe_axi_memory.sv",
   "tb/twe_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=case +case=random +seed=11",
   "+test=case +case=drops +seed=12",
   "+test=case +case=limits +seed=13",
   "+test=case +case=edge +seed=14",
   "+test=overrun +seed=5",
   "+test=eventstall +seed=6",
   "+test=frames +seed=7",
   "+test=rules +seed=8",
   "+test=resets +seed=9",
   "+test=resetsweep +seed=10",
   "+test=commands +seed=1"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/twe_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_64x64",
  "twe_partition"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/twe_top.sdc"
  ]
 },
 "goal": {
  "figure": "bench_pixels_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}