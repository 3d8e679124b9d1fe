rtl/lib/ring_config.sv
rtl/lib/clock_gate.sv
rtl/lib/clock_mux.sv
rtl/lib/sync_vector.sv
rtl/lib/reset_sync.sv
