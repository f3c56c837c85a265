// Return drop window after reset, with its counter left out of the reset
module sgu_drop_window (
  input  logic clk,
  input  logic rst_n,
  output logic active
);

  logic [8:0] remaining;

  // Count from an unknown value, so that the window's end is unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b1;
    end else if (active) begin
      remaining <= remaining - 9'd1;
      active <= remaining != 9'd0;
    end
  end

endmodule
