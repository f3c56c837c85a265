// Index line staging
module sgu_index_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // index line read from the reorder store at the last edge
  input  logic         load,
  input  logic [511:0] load_data,
  input  logic         load_ring,
  input  logic [2:0]   load_line,

  // index buffer write port
  output logic         write_enable,
  output logic [6:0]   write_addr,
  output logic [63:0]  write_data,

  // ring line complete
  output logic         fill,
  output logic         fill_ring,
  output logic [2:0]   fill_line
);

  logic         busy;
  logic [2:0]   word;
  logic         ring;
  logic [2:0]   line;
  logic [511:0] staging;
  logic         staging_clk;

  // Shift the staged line down one word a cycle
  sgu_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (load | busy),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (load) begin
      staging <= load_data;
      ring <= load_ring;
      line <= load_line;
    end else begin
      staging <= {64'd0, staging[511:64]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      word <= 3'd0;
    end else if (load) begin
      busy <= 1'b1;
      word <= 3'd0;
    end else if (busy) begin
      busy <= word != 3'd7;
      word <= word + 3'd1;
    end
  end

  // Write the low word into the ring line
  assign write_enable = busy;
  assign write_addr = {ring, line, word};
  assign write_data = staging[63:0];

  assign fill = busy & (word == 3'd7);
  assign fill_ring = ring;
  assign fill_line = line;

  // A new line may only arrive with the last word of the previous one
  a_staging_free: assert property (@(posedge clk) disable iff (!rst_n)
    !load || !busy || word == 3'd7);

endmodule
