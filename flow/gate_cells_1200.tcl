# Macro clock gate cells of the 1.2 GHz grade, by macro wrapper
# Sized on sign-off's parasitics of trial layouts, with each macro clock pin's early and late arrival at
# SS and FF against the released layout's (run 030). The banks take the SLVT 5.33 DC gate, which lands
# within 3 ps at SS and 4.3 at FF; the 8 DC gate came out 7.8 ps early at SS, and the LVT gates up to
# 7.3 ps late. The DC gates' clock pins (7.07 fF against 2.59 for the plain ones) double the load of
# the eigenvector RAMs' feed buffer, and its slower edge makes u_eig1 and u_eig2 up to 8.4 ps late at
# FF. They keep the fastest gate, since a plain ICGx5 at u_eig1 took that net's other pins 4 ps earlier
# but came out 15 ps late itself.
set gate_cells {
  u_cov_sb0 ICGx5p33DC_ASAP7_75t_SL u_cov_sb1 ICGx5p33DC_ASAP7_75t_SL u_cov_wb0 ICGx5p33DC_ASAP7_75t_SL
  u_cov_wb1 ICGx5p33DC_ASAP7_75t_SL u_eig0 ICGx6p67DC_ASAP7_75t_SL u_eig1 ICGx8DC_ASAP7_75t_SL
  u_eig2 ICGx8DC_ASAP7_75t_SL u_est_buf ICGx5_ASAP7_75t_SL u_iter ICGx4_ASAP7_75t_SL
}
