// Register with synchronous reset and load enable
module viu_dff_r #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic clk,
  input  logic rst,
  input  logic en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    if (rst) begin
      q <= RESET;
    end else if (en) begin
      q <= d;
    end
  end

endmodule
