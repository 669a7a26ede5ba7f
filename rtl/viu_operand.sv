// Operand registers and the operand, bypass and broadcast muxes of one tile.
// Operands are taken into OP0 at the end of IS and move to OP1 in DS, while the broadcast element
// from the pipe's lane-0 tile is registered already replicated to 32 or 64 bits. In EX1 each operand
// is an AND-OR of its one-hot selects, so no select at all gives zero. The R1 stages of this pipe and
// of the pair's other pipe enter at the last level, which keeps FWD_DEPTH out of the forwarding loop.
module viu_operand
  import viu_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic enable_issue,
  input  logic enable_decode,

  // Register file operands in IS
  input  logic [127:0] opa,
  input  logic [127:0] opb,
  input  logic [127:0] opc,

  // Broadcast element in DS
  input  logic ctl_upper,
  input  logic [1:0] ctl_esize,
  output logic [63:0] bcast_out,
  input  logic [63:0] bcast_own,
  input  logic [63:0] bcast_pair,

  // Selects in EX1
  input  logic select_a_file,
  input  logic [FWD_DEPTH-1:0] select_a_own,
  input  logic [FWD_DEPTH-1:0] select_a_pair,
  input  logic select_b_file,
  input  logic select_b_broadcast,
  input  logic [FWD_DEPTH-1:0] select_b_own,
  input  logic [FWD_DEPTH-1:0] select_b_pair,
  input  logic select_c_file,
  input  logic [FWD_DEPTH-1:0] select_c_own,
  input  logic [FWD_DEPTH-1:0] select_c_pair,

  // Result stages R1 in [127:0], R2 in [255:128], ...
  input  logic [FWD_DEPTH*128-1:0] own_results,
  input  logic [FWD_DEPTH*128-1:0] pair_results,

  // EX1 operands
  output logic [127:0] operand_a,
  output logic [127:0] operand_b,
  output logic [127:0] operand_c,
  output logic [6:0] shift_count_out
);

  // OP0
  logic issue_clk;
  logic [127:0] op0_a;
  logic [127:0] op0_b;
  logic [127:0] op0_c;

  viu_clock_gate u_gate_issue (
    .clk(clk),
    .en(enable_issue),
    .test_en(scan_en),
    .gclk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    op0_a <= opa;
    op0_b <= opb;
    op0_c <= opc;
  end

  assign bcast_out = op0_b[63:0];

  // OP1 and broadcast element
  logic decode_clk;
  logic [127:0] op1_a;
  logic [127:0] op1_b;
  logic [127:0] op1_c;
  logic [63:0] bcast_source;
  logic [63:0] bcast_element;

  viu_clock_gate u_gate_decode (
    .clk(clk),
    .en(enable_decode),
    .test_en(scan_en),
    .gclk(decode_clk)
  );

  assign bcast_source = ctl_upper ? bcast_pair : bcast_own;

  always_ff @(posedge decode_clk) begin
    op1_a <= op0_a;
    op1_b <= op0_b;
    op1_c <= op0_c;
    bcast_element[31:0] <= bcast_source[31:0];
    bcast_element[63:32] <= (ctl_esize == ESIZE_64) ? bcast_source[63:32] : bcast_source[31:0];
  end

  // Sources behind R1
  function automatic logic [127:0] select_stages(
    input logic [FWD_DEPTH-1:0] select_own,
    input logic [FWD_DEPTH-1:0] select_pair,
    input logic [FWD_DEPTH*128-1:0] own,
    input logic [FWD_DEPTH*128-1:0] pair
  );
    logic [127:0] value;

    value = '0;
    for (int k = 1; k < FWD_DEPTH; k++) begin
      value = value | ({128{select_own[k]}} & own[k*128 +: 128]) | ({128{select_pair[k]}} & pair[k*128 +: 128]);
    end
    return value;
  endfunction

  // Kept as nets so that synthesis cannot move the R1 inputs away from the last level.
  (* keep *) logic [127:0] far_a;
  (* keep *) logic [127:0] far_b;
  (* keep *) logic [127:0] far_c;

  assign far_a = ({128{select_a_file}} & op1_a) | select_stages(select_a_own, select_a_pair, own_results, pair_results);
  assign far_b = ({128{select_b_file}} & op1_b) | ({128{select_b_broadcast}} & {2{bcast_element}}) | select_stages(select_b_own, select_b_pair, own_results, pair_results);
  assign far_c = ({128{select_c_file}} & op1_c) | select_stages(select_c_own, select_c_pair, own_results, pair_results);

  // Last level: own and pair R1
  assign operand_a = far_a | ({128{select_a_own[0]}} & own_results[127:0]) | ({128{select_a_pair[0]}} & pair_results[127:0]);
  assign operand_b = far_b | ({128{select_b_own[0]}} & own_results[127:0]) | ({128{select_b_pair[0]}} & pair_results[127:0]);
  assign operand_c = far_c | ({128{select_c_own[0]}} & own_results[127:0]) | ({128{select_c_pair[0]}} & pair_results[127:0]);

  // Shift count, 64 for any count of 64 or more
  assign shift_count_out = (|operand_b[63:6]) ? 7'd64 : {1'b0, operand_b[5:0]};

endmodule
