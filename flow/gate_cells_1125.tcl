# Macro clock gate cells of the 1.125 GHz grade, by macro wrapper
# Each gate is sized so that its macro's clock arrives within 5 ps of the released layout's at SS and FF
# on the flow's extraction (run 027). A RAM's BUFx12 drove one pin, and an ICGx5 there came out 17 ps
# later at SS. The RAMs take the SLVT DC gate, 15 ps faster than the buffer at the pin's load, which pays
# for its heavier clock pin (5.7 fF against 1.2) on the net of the macro feed buffer. A register file's
# BUFx12 drove both pins, so one smaller gate a pin lands near its arrival.
set gate_cells {
  u_cov_sb0 ICGx8DC_ASAP7_75t_SL u_cov_sb1 ICGx8DC_ASAP7_75t_SL u_cov_wb0 ICGx8DC_ASAP7_75t_SL
  u_cov_wb1 ICGx8DC_ASAP7_75t_SL u_eig0 ICGx8DC_ASAP7_75t_SL u_eig1 ICGx8DC_ASAP7_75t_SL
  u_eig2 ICGx8DC_ASAP7_75t_SL u_est_buf ICGx5_ASAP7_75t_SL u_iter ICGx4_ASAP7_75t_SL
}
