# cells of one spare group, without the sky130_fd_sc_hd__ prefix; each group
# also holds one conb_1 tie cell
inv_2 1
inv_4 1
buf_4 1
nand2_2 1
nor2_2 1
and2_2 1
or2_2 1
xor2_2 1
mux2_2 1
a21oi_2 1
o21ai_2 1
a22oi_2 1
# hold pad, 0.328 ns at ff
clkdlybuf4s50_2 1
# antenna repair in a metal-only change
diode_2 2
# scan flops with reset, tied off until used
sdfrtp_1 2
