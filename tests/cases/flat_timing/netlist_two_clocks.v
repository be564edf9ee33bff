// Two-level netlist with a two-port memory whose write port runs on a second clock; the core
// clock passes three delay cells, so the memory's write clock pin is 1 ns or more ahead of it

module blk (clk, d, q);
  input clk, d;
  output q;
  wire clk_local, middle;
  sg13g2_buf_4 u_clk (.A(clk), .X(clk_local));
  sg13g2_dfrbpq_1 u_first (.CLK(clk_local), .D(d), .RESET_B(1'b1), .Q(middle));
  sg13g2_dfrbpq_1 u_second (.CLK(clk_local), .D(middle), .RESET_B(1'b1), .Q(q));
endmodule

module pair (clk, clk_fe, d, q);
  input clk, clk_fe, d;
  output q;
  wire slow0, slow1, slow2, clk_top, link, last;
  sg13g2_dlygate4sd3_1 u_delay0 (.A(clk), .X(slow0));
  sg13g2_dlygate4sd3_1 u_delay1 (.A(slow0), .X(slow1));
  sg13g2_dlygate4sd3_1 u_delay2 (.A(slow1), .X(slow2));
  sg13g2_buf_8 u_clk (.A(slow2), .X(clk_top));
  blk u_block0 (.clk(clk_top), .d(d), .q(link));
  blk u_block1 (.clk(clk_top), .d(link), .q(last));
  sg13g2_dfrbpq_1 u_out (.CLK(clk_top), .D(last), .RESET_B(1'b1), .Q(q));
  RM_IHPSG13_2P_256x32_c2_bm_bist u_memory (.A_CLK(clk_fe), .B_CLK(clk_top));
endmodule
