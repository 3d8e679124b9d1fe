tb/bench_pkg.sv
tb/scoreboard.sv
tb/configuration_model.sv
tb/chobe_ring_tb.sv
