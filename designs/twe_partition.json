{
 "top": "twe_partition",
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
  "rtl/partition/twe_tile_reader.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.6896,
   "target_ns": 0.6896
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "twe_tb",
  "files": [
   "rtl/common/twe_bank.sv",
   "rtl/common/twe_clock_gate.sv",
   "rtl/common/twe_queue_ram.sv",
   "rtl/common/twe_reset_sync.sv",
   "rtl/common/twe_sync.sv",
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
   "rtl/spine/twe_writer.sv",
   "tb/twe_tb_pkg.sv",
   "tb/twe_axi_memory.sv",
   "tb/twe_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_partition0",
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
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/twe_partition.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}