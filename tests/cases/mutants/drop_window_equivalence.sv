// Drop window against its mutant
module drop_window_equivalence (
  input logic clk,
  input logic rst_n
);

  logic active;
  logic mutant_active;
  logic first = 1'b1;

  sgu_drop_window u_rtl (
    .clk    (clk),
    .rst_n  (rst_n),
    .active (active)
  );

  sgu_drop_window_mutant u_mutant (
    .clk    (clk),
    .rst_n  (rst_n),
    .active (mutant_active)
  );

  // Start from a reset, as the unit does
  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) assume (!rst_n);
  end

  // The mutant's count differs only in bit 1, and only while bit 0 is set, so both reach zero together.
  // The second assertion is the induction invariant that makes the first provable at a short depth.
  always_comb begin
    if (!first) begin
      assert (mutant_active == active);
      assert (u_mutant.remaining == (u_rtl.remaining ^ {7'd0, u_rtl.remaining[0], 1'b0}));
    end
  end

endmodule
