bind clock_gate reset_gate_check u_reset_gate_check (.*);
