// the clock gate's test enable comes from test_mode, as in release 4.0;
// u_red_or gives q0 | (q0 & q1), which is q0, so both faults on the B pin of u_red_and are redundant
module fault_case (clk,
    cfg_clk,
    rst_n,
    cfg_rst_n,
    test_mode,
    scan_en,
    in_a,
    in_b,
    scan_in,
    scan_out,
    out_y,
    out_z,
    out_w);
 input clk;
 input cfg_clk;
 input rst_n;
 input cfg_rst_n;
 input test_mode;
 input scan_en;
 input in_a;
 input in_b;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output out_y;
 output out_z;
 output out_w;

 wire n_rst;
 wire n_se;
 wire n_tm;
 wire n_si0;
 wire n_q0;
 wire n_q1;
 wire n_q2;
 wire n_q3;
 wire n_g0;
 wire n_link_a;
 wire n_link_b;
 wire n_and;
 wire n_red;
 wire n_or;
 wire n_en;
 wire n_gclk;
 wire n_x;
 wire n_inv;
 wire n_mask;
 wire n_d0;
 wire n_nor;
 wire n_hi;
 wire n_lo;
 wire n_mclk;
 wire [31:0] mem_q;
 wire [31:0] mem_d;
 wire [7:0] mem_addr;

 sg13g2_buf_1 u_rst (.A(rst_n),
    .X(n_rst));
 sg13g2_buf_1 u_se (.A(scan_en),
    .X(n_se));
 sg13g2_buf_1 u_tm (.A(test_mode),
    .X(n_tm));
 sg13g2_buf_1 u_si0 (.A(scan_in[0]),
    .X(n_si0));

 sg13g2_sdfrbpq_1 f0 (.Q(n_q0),
    .CLK(clk),
    .D(n_d0),
    .RESET_B(n_rst),
    .SCD(n_si0),
    .SCE(n_se));
 sg13g2_sdfrbpq_1 f1 (.Q(n_q1),
    .CLK(clk),
    .D(n_or),
    .RESET_B(n_rst),
    .SCD(n_q0),
    .SCE(n_se));
 sg13g2_inv_1 u_link_a (.A(n_q1),
    .Y(n_link_a));
 sg13g2_inv_1 u_link_b (.A(n_link_a),
    .Y(n_link_b));
 sg13g2_sdfrbpq_1 f2 (.Q(n_q2),
    .CLK(clk),
    .D(n_and),
    .RESET_B(n_rst),
    .SCD(n_link_b),
    .SCE(n_se));
 sg13g2_slgcp_1 u_cg (.GATE(n_en),
    .SCE(n_tm),
    .CLK(clk),
    .GCLK(n_gclk));
 sg13g2_sdfrbpq_1 \u_case.f3[0]$_DFF_PN0_  (.Q(n_q3),
    .CLK(n_gclk),
    .D(n_x),
    .RESET_B(n_rst),
    .SCD(n_q2),
    .SCE(n_se));
 sg13g2_buf_1 u_so0 (.A(n_q3),
    .X(scan_out[0]));

 sg13g2_sdfrbpq_1 g0 (.Q(n_g0),
    .CLK(cfg_clk),
    .D(n_nor),
    .RESET_B(cfg_rst_n),
    .SCD(scan_in[1]),
    .SCE(n_se));
 sg13g2_sdfrbpq_1 g1 (.Q(scan_out[1]),
    .CLK(cfg_clk),
    .D(n_g0),
    .RESET_B(cfg_rst_n),
    .SCD(n_g0),
    .SCE(n_se));

 sg13g2_and2_1 u_and (.A(n_q0),
    .B(n_q1),
    .X(n_and));
 sg13g2_and2_1 u_red_and (.A(n_q0),
    .B(n_q1),
    .X(n_red));
 sg13g2_or2_1 u_red_or (.A(n_q0),
    .B(n_red),
    .X(n_or));
 sg13g2_and2_1 u_en (.A(in_a),
    .B(n_q2),
    .X(n_en));
 sg13g2_xor2_1 u_x (.A(n_q3),
    .B(in_b),
    .X(n_x));
 sg13g2_inv_1 u_inv (.A(n_g0),
    .Y(n_inv));
 sg13g2_and2_1 u_mask (.A(mem_q[0]),
    .B(n_q1),
    .X(n_mask));
 sg13g2_or2_1 u_d0 (.A(n_inv),
    .B(n_mask),
    .X(n_d0));
 sg13g2_nor2_1 u_nor (.A(n_q3),
    .B(in_b),
    .Y(n_nor));
 sg13g2_buf_1 u_out (.A(n_q2),
    .X(out_y));
 sg13g2_tiehi u_hi (.L_HI(n_hi));
 sg13g2_and2_1 u_tied (.A(n_hi),
    .B(in_b),
    .X(out_z));

 sg13g2_buf_1 u_mclk (.A(clk),
    .X(n_mclk));
 RM_IHPSG13_1P_256x32_c2_bm_bist u_mem (.A_DOUT(mem_q),
    .A_DIN(mem_d),
    .A_ADDR(mem_addr),
    .A_CLK(n_mclk),
    .A_MEN(n_q1));

 sg13g2_tielo spare_c0_lo (.L_LO(n_lo));
 sg13g2_inv_1 spare_c0_00 (.A(n_lo));
 sg13g2_fill_1 FILLER_0 ();
 sg13g2_decap_4 DECAP_0 ();
 sg13g2_antennanp ANTENNA_0 (.A(n_q0));

 assign out_w = n_mask;
endmodule
