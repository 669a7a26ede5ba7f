// Writeback collision detection and the cluster freeze
module viu_wb_arbiter
  import viu_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic core_rst,
  input  logic [PIPES-1:0] ds_alu,
  input  logic [PIPES-1:0] ex1_shift,
  output logic freeze
);

  // Shifter in EX1 behind an ALU op in DS
  // Both reach the result pins in the same cycle two cycles from now, which is the cycle we freeze.
  logic coll_enable;
  logic coll_clk;
  logic [PIPES-1:0] coll;

  assign coll_enable = core_rst | ~freeze;

  viu_clock_gate u_coll_gate (
    .clk(clk),
    .en(coll_enable),
    .test_en(scan_en),
    .gclk(coll_clk)
  );

  viu_dff_r #(.WIDTH(PIPES)) u_coll (
    .clk(coll_clk),
    .rst(core_rst),
    .en(1'b1),
    .d(ds_alu & ex1_shift),
    .q(coll)
  );

  // Freeze register
  // A collision seen during a frozen cycle is held in coll and freezes the cycle after, so two
  // frozen cycles are never adjacent.
  viu_dff_r u_freeze (
    .clk(clk),
    .rst(core_rst),
    .en(1'b1),
    .d((|coll) & ~freeze),
    .q(freeze)
  );

endmodule
