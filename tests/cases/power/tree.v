// Two registers behind one clock buffer, for the power breakdown's case
module bragg (clk, d, q);
 input clk;
 input d;
 output q;
 wire clknet;
 wire mid;
 sg13g2_buf_1 clkbuf_0_clk (.A(clk),
    .X(clknet));
 sg13g2_dfrbpq_1 \u_fft.first  (.CLK(clknet),
    .D(d),
    .Q(mid));
 sg13g2_dfrbpq_1 \u_fft.second  (.CLK(clknet),
    .D(mid),
    .Q(q));
endmodule
