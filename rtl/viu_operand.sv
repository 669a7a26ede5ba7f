// Operand registers and the operand, bypass and broadcast muxes of one tile.
// Operands are taken into OP0 at the end of IS and move to OP1 in DS, together with the broadcast
// element of the own or the lower pipe. In EX1 each operand is an AND-OR of one-hot selects, with
// one copy of the selects per 32-bit slice, so no select at all gives zero. The R1 stages of this pipe
// and of the pair's other pipe enter at the last level, which keeps FWD_DEPTH out of the forwarding loop.
module viu_operand
  import viu_pkg::*;
#(
  localparam int SLICES = 4
) (
  input  logic clk,
  input  logic scan_en,
  input  logic enable_issue,
  input  logic enable_decode,

  // Register file operands in IS
  input  logic [127:0] opa,
  input  logic [127:0] opb,
  input  logic [127:0] opc,

  // Broadcast element in DS, one copy for each half of the lane
  output logic [63:0] bcast_out,
  input  logic [127:0] bcast_own,
  input  logic [127:0] bcast_pair,
  input  logic bcast_from_pair,

  // Selects in EX1, one copy per slice
  input  logic [SLICES-1:0] select_a_file,
  input  logic [SLICES-1:0][FWD_DEPTH-1:0] select_a_own,
  input  logic [SLICES-1:0][FWD_DEPTH-1:0] select_a_pair,
  input  logic [SLICES-1:0] select_b_file,
  input  logic [SLICES-1:0] select_b_bcast_low,
  input  logic [SLICES-1:0] select_b_bcast_high,
  input  logic [SLICES-1:0][FWD_DEPTH-1:0] select_b_own,
  input  logic [SLICES-1:0][FWD_DEPTH-1:0] select_b_pair,
  input  logic [SLICES-1:0] select_c_file,
  input  logic [SLICES-1:0][FWD_DEPTH-1:0] select_c_own,
  input  logic [SLICES-1:0][FWD_DEPTH-1:0] select_c_pair,

  // Result stages R1 in [127:0], R2 in [255:128], ...
  input  logic [FWD_DEPTH*128-1:0] own_results,
  input  logic [FWD_DEPTH*128-1:0] pair_results,

  // Count flags of the result stages (any of bits 63:6 set)
  input  logic [FWD_DEPTH-1:0] own_high,
  input  logic [FWD_DEPTH-1:0] pair_high,

  // EX1 operands
  output logic [127:0] operand_a,
  output logic [127:0] operand_b,
  output logic [127:0] operand_c,
  output logic [6:0] shift_count_out
);

  // Shift count of a 64-bit value, 64 for any count of 64 or more
  function automatic logic [6:0] count_of(input logic [63:0] value);
    return (|value[63:6]) ? 7'd64 : {1'b0, value[5:0]};
  endfunction

  function automatic logic [6:0] count_of_flag(input logic high, input logic [5:0] low);
    return high ? 7'd64 : {1'b0, low};
  endfunction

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
  // B is reduced to its shift count a cycle early, so the count mux in EX1 starts from a register.
  // The own or the lower pipe's element is chosen here, beside the broadcast pins, so that only one
  // element spreads over each half of the lane in EX1. ctl_upper arrives at 740 ps, ahead of the
  // elements at 810 ps. The cluster brings the element to pins over both halves, because one copy
  // spread over the whole lane took about a tenth of the east-west wiring where the lane is fullest.
  logic decode_clk;
  logic [127:0] op1_a;
  logic [127:0] op1_b;
  logic [127:0] op1_c;
  logic [6:0] op1_count;
  logic [1:0][63:0] element;

  viu_clock_gate u_gate_decode (
    .clk(clk),
    .en(enable_decode),
    .test_en(scan_en),
    .gclk(decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    op1_a <= op0_a;
    op1_b <= op0_b;
    op1_c <= op0_c;
    op1_count <= count_of(op0_b[63:0]);
  end

  for (genvar half = 0; half < 2; half++) begin : g_element
    always_ff @(posedge decode_clk) begin
      element[half] <= bcast_from_pair ? bcast_pair[64*half +: 64] : bcast_own[64*half +: 64];
    end
  end

  // Operand muxes per slice
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int LOW = 32 * s;
    logic [31:0] later_a;
    logic [31:0] later_b;
    logic [31:0] later_c;
    logic [31:0] broadcast_word;

    // Sources behind R1
    always_comb begin
      later_a = '0;
      later_b = '0;
      later_c = '0;
      for (int k = 1; k < FWD_DEPTH; k++) begin
        later_a = later_a | ({32{select_a_own[s][k]}} & own_results[k*128+LOW +: 32]) | ({32{select_a_pair[s][k]}} & pair_results[k*128+LOW +: 32]);
        later_b = later_b | ({32{select_b_own[s][k]}} & own_results[k*128+LOW +: 32]) | ({32{select_b_pair[s][k]}} & pair_results[k*128+LOW +: 32]);
        later_c = later_c | ({32{select_c_own[s][k]}} & own_results[k*128+LOW +: 32]) | ({32{select_c_pair[s][k]}} & pair_results[k*128+LOW +: 32]);
      end
    end

    // A 32-bit element fills every word, a 64-bit one alternates its halves
    if (s % 2 == 0) begin : g_low_word
      assign broadcast_word = {32{select_b_bcast_low[s]}} & element[s/2][31:0];
    end else begin : g_high_word
      assign broadcast_word = ({32{select_b_bcast_low[s]}} & element[s/2][31:0]) | ({32{select_b_bcast_high[s]}} & element[s/2][63:32]);
    end

    // Kept as nets so that synthesis cannot move the R1 inputs away from the last level.
    (* keep *) logic [31:0] far_a;
    (* keep *) logic [31:0] far_b;
    (* keep *) logic [31:0] far_c;

    assign far_a = ({32{select_a_file[s]}} & op1_a[LOW +: 32]) | later_a;
    assign far_b = ({32{select_b_file[s]}} & op1_b[LOW +: 32]) | broadcast_word | later_b;
    assign far_c = ({32{select_c_file[s]}} & op1_c[LOW +: 32]) | later_c;

    // Last level: own and pair R1
    assign operand_a[LOW +: 32] = far_a | ({32{select_a_own[s][0]}} & own_results[LOW +: 32]) | ({32{select_a_pair[s][0]}} & pair_results[LOW +: 32]);
    assign operand_b[LOW +: 32] = far_b | ({32{select_b_own[s][0]}} & own_results[LOW +: 32]) | ({32{select_b_pair[s][0]}} & pair_results[LOW +: 32]);
    assign operand_c[LOW +: 32] = far_c | ({32{select_c_own[s][0]}} & own_results[LOW +: 32]) | ({32{select_c_pair[s][0]}} & pair_results[LOW +: 32]);
  end

  // Shift count
  // Every source of B is reduced to 7 bits on its own and the counts pass through a copy of the
  // B mux. The selects are one-hot, which makes this equal to reducing the muxed B. A result stage
  // brings its own flag for bits 63:6 from the merge, so only the flag and bits 5:0 of each stage
  // reach the mux. The copy of slice 1 is used because that slice lies next to the pin.
  localparam int COUNT_SLICE = 1;

  logic [6:0] later_count;

  always_comb begin
    later_count = '0;
    for (int k = 1; k < FWD_DEPTH; k++) begin
      later_count = later_count | ({7{select_b_own[COUNT_SLICE][k]}} & count_of_flag(own_high[k], own_results[k*128 +: 6])) | ({7{select_b_pair[COUNT_SLICE][k]}} & count_of_flag(pair_high[k], pair_results[k*128 +: 6]));
    end
  end

  // A 32-bit element stands in both halves of B[63:0].
  (* keep *) logic [6:0] far_count;

  assign far_count = ({7{select_b_file[COUNT_SLICE]}} & op1_count) | ({7{select_b_bcast_low[COUNT_SLICE]}} & count_of({2{element[COUNT_SLICE/2][31:0]}})) | ({7{select_b_bcast_high[COUNT_SLICE]}} & count_of(element[COUNT_SLICE/2])) | later_count;

  assign shift_count_out = far_count | ({7{select_b_own[COUNT_SLICE][0]}} & count_of_flag(own_high[0], own_results[5:0])) | ({7{select_b_pair[COUNT_SLICE][0]}} & count_of_flag(pair_high[0], pair_results[5:0]));

endmodule
