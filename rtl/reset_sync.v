module reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire scan_mode,
  output wire rst_n_out
);

  reg stage1_q;
  reg stage2_q;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // scan bypass
  // Kit cells, so that synthesis cannot fold the raw pin into a consensus
  // term that case analysis on scan_mode would leave live in func.
  wire scan_mode_n;

  INVx1_ASAP7_75t_R u_bypass_invert (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_in),
    .B1 (scan_mode_n),
    .B2 (stage2_q),
    .Y  (rst_n_out)
  );

endmodule
