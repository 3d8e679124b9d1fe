rtl/top/link_stage.sv
rtl/top/reset_fanout.sv
rtl/top/slot_sync_master.sv
rtl/top/host_gateway.sv
rtl/top/chobe_ring.sv
