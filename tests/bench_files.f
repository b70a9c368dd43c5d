tb/qse_model.sv
tb/qse_scoreboard.sv
tb/qse_ring.sv
tb/qse_ready_check.sv
tb/qse_bench.sv
