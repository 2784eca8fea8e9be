{
 "top": "tfb_link",
 "files": [
  "rtl/tfb_sync.sv",
  "rtl/tfb_reset_sync.sv",
  "rtl/tfb_clock_mux.sv",
  "rtl/tfb_clock_gate.sv",
  "rtl/tfb_link_rx_input.sv",
  "rtl/tfb_link_block_lock.sv",
  "rtl/tfb_link_descrambler.sv",
  "rtl/tfb_link_gray_pointer.sv",
  "rtl/tfb_link_reset_half.sv",
  "rtl/tfb_link_fifo_store.sv",
  "rtl/tfb_link_fifo_write.sv",
  "rtl/tfb_link_fifo_read.sv",
  "rtl/tfb_link_crc.sv",
  "rtl/tfb_link_parser.sv",
  "rtl/tfb_link_packer.sv",
  "rtl/tfb_link_beat_buffer.sv",
  "rtl/tfb_link_page_writer.sv",
  "rtl/tfb_link.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 8.68,
   "target_ns": 8.68
  },
  {
   "port": "rx_clk",
   "period_ns": 9.999,
   "target_ns": 9.999
  },
  {
   "port": "scan_clk",
   "period_ns": 40,
   "target_ns": 40
  }
 ],
 "reset": {
  "port": "core_rst_sync_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "rx_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tfb_tb",
  "files": [
   "rtl/tfb_sram.sv",
   "rtl/tfb_slot_base.sv",
   "rtl/tfb_free_list.sv",
   "rtl/tfb_allocator.sv",
   "rtl/tfb_arbiter.sv",
   "rtl/tfb_write_port.sv",
   "rtl/tfb_write_steer.sv",
   "rtl/tfb_page_group.sv",
   "rtl/tfb_descriptor_queue.sv",
   "rtl/tfb_merger.sv",
   "rtl/tfb_read_issue.sv",
   "rtl/tfb_read_path.sv",
   "rtl/tfb_output_stage.sv",
   "rtl/tfb_core.sv",
   "rtl/tfb_axi_slave.sv",
   "rtl/tfb_registers.sv",
   "rtl/tfb_top.sv",
   "tb/tfb_tb_pkg.sv",
   "tb/tfb_link_source.sv",
   "tb/tfb_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_link0",
  "plusargs": [
   "+test=workload",
   "+test=stall_long",
   "+test=stall_toggle",
   "+test=late",
   "+test=heartbeat",
   "+test=lock",
   "+test=frames",
   "+test=errors",
   "+test=reset_rx",
   "+test=reset_core",
   "+test=reset_axi",
   "+test=registers"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/tfb_model.py",
 "macros": [],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/tfb_link/setup.tcl",
  "sdc": [
   "sdc/tfb_link.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
