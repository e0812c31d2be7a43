set "::so::activity(clk_core)" {2.30415e+08 0.5}
set "::so::activity(rst_core_n)" {161.4 0.99998}
set "::so::activity(data_in)" {3.8e+06 0.5}
set "::so::activity(u_unit.u_gate.u_cell.GATE)" {2.3e+05 0.2}
set "::so::activity(u_unit.enable_q\$_DFF_PP0_.Q)" {2.3e+05 0.2}
set "::so::activity(u_unit.data_q\[0\]\$_DFFE_PP0P_.Q)" {3.0e+06}
