rtl/lib/ring_config.sv
rtl/lib/clock_gate.sv
rtl/lib/clock_mux.sv
rtl/lib/sync_vector.sv
rtl/lib/reset_sync.sv
rtl/stop/slot_counter.sv
rtl/stop/slot_table.sv
rtl/stop/injection_queue.sv
rtl/stop/best_effort_queue.sv
rtl/stop/ejection_buffer.sv
rtl/stop/ejection_output_queue.sv
rtl/stop/credit_registers.sv
rtl/stop/packet_state.sv
rtl/stop/config_decoder.sv
rtl/stop/fault_flags.sv
rtl/stop/cluster_input.sv
rtl/stop/cluster_output.sv
rtl/stop/ring_lane.sv
rtl/stop/ring_stop.sv
rtl/top/link_stage.sv
rtl/top/reset_fanout.sv
rtl/top/slot_sync_master.sv
rtl/top/host_gateway.sv
rtl/top/chobe_ring.sv
