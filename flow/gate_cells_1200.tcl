# Macro clock gate cells of the 1.2 GHz grade, by macro wrapper
set gate_cells {
  u_cov_sb0 ICGx5p33DC_ASAP7_75t_SL u_cov_sb1 ICGx5p33DC_ASAP7_75t_SL u_cov_wb0 ICGx5p33DC_ASAP7_75t_SL
  u_cov_wb1 ICGx5p33DC_ASAP7_75t_SL u_eig0 ICGx6p67DC_ASAP7_75t_SL u_eig1 ICGx8DC_ASAP7_75t_SL
  u_eig2 ICGx8DC_ASAP7_75t_SL u_est_buf ICGx5_ASAP7_75t_SL u_iter ICGx4_ASAP7_75t_SL
}
