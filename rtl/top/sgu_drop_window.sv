// Return drop window after reset
module sgu_drop_window (
  input  logic clk,
  input  logic rst_n,
  output logic active
);

  logic [8:0] remaining;

  // Stay active for 256 edges after the first edge out of reset, so that returns at the next 256 edges are dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 9'd256;
      active <= 1'b1;
    end else if (active) begin
      remaining <= remaining - 9'd1;
      active <= remaining != 9'd0;
    end
  end

endmodule
