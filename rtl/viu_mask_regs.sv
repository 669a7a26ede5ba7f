// Mask registers k1 to k7, their writes from mask-form compares, and the masks sent to the tiles.
// A compare writes in the cycle in which it stands in R1, from the tiles' cmp_mask bits packed by
// element size, and the highest-numbered writer of a register wins. An op in DS reads its write mask
// with a bypass from those same writers, slices it per tile and registers the slices (DS mask register).
module viu_mask_regs
  import viu_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic core_rst,
  input  logic freeze,
  input  logic gate_en,

  input  logic [PIPES-1:0] ds_valid,
  input  logic [PIPES-1:0][5:0] ds_opcode,
  input  logic [PIPES-1:0][1:0] ds_esize,
  input  logic [PIPES-1:0] ds_wide,
  input  logic [PIPES-1:0] ds_upper,
  input  logic [PIPES-1:0][2:0] ds_kreg,
  input  logic [PIPES-1:0] ds_zero,
  input  logic [PIPES-1:0][2:0] ds_kdst,

  input  logic [PIPES-1:0][LANES-1:0][15:0] cmp_mask,
  output logic [PIPES-1:0][LANES-1:0][15:0] mask_bits,
  output logic [PIPES-1:0] mask_zero,

  output logic [2:0] write_count,
  output logic [2:0] error_count
);

  function automatic logic [63:0] assemble(input logic [3:0][15:0] parts, input logic [1:0] esize);
    case (esize)
      ESIZE_8: return {parts[3], parts[2], parts[1], parts[0]};
      ESIZE_16: return {32'b0, parts[3][7:0], parts[2][7:0], parts[1][7:0], parts[0][7:0]};
      ESIZE_32: return {48'b0, parts[3][3:0], parts[2][3:0], parts[1][3:0], parts[0][3:0]};
      default: return {56'b0, parts[3][1:0], parts[2][1:0], parts[1][1:0], parts[0][1:0]};
    endcase
  endfunction

  // Selects are one-hot over constant offsets, which maps to a flat AND-OR rather than a shifter
  function automatic logic [15:0] slice(input logic [63:0] value, input logic [1:0] esize, input logic [1:0] segment);
    logic [15:0] result;
    result = '0;
    for (int e = 0; e < 4; e++) begin
      for (int s = 0; s < 4; s++) begin
        result = result | (value[s * (16 >> e) +: 16] & {16{(esize == 2'(e)) & (segment == 2'(s))}});
      end
    end
    return result;
  endfunction

  function automatic logic [2:0] count_ones(input logic [7:0] bits);
    logic [2:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + {2'b0, bits[i]};
    end
    return total;
  endfunction

  logic [PIPES-1:0][7:1] hit;
  logic [PIPES-1:0][63:0] write_value;
  logic [7:1] write_enable;
  logic [7:1][PIPES-1:0] win;
  logic [7:1][63:0] stored;

  for (genvar p = 0; p < PIPES; p++) begin : g_writer

    // Compare writer in DS
    // The lower pipe of a 512-bit pair writes nothing, since the upper pipe assembles all four tiles.
    // A lower pipe whose partner is missing writes as a 256-bit op.
    logic ds_writer;
    logic ds_compare;

    assign ds_compare = ds_valid[p] & ((ds_opcode[p] == OP_CMPK) | (ds_opcode[p] == OP_CMPUK)) & (ds_kdst[p] != 3'd0);

    if (p % 2 == 0) begin : g_lower
      assign ds_writer = ds_compare & ~(ds_wide[p] & ds_valid[p + 1] & ds_wide[p + 1]);
    end else begin : g_upper
      assign ds_writer = ds_compare;
    end

    // EX1 stage
    logic ex1_writer;
    logic ex1_enable;
    logic ex1_clk;
    logic [2:0] ex1_kdst;
    logic [1:0] ex1_esize;

    assign ex1_enable = core_rst | (~freeze & (~gate_en | ds_writer | ex1_writer));

    viu_clock_gate u_ex1_gate (
      .clk(clk),
      .en(ex1_enable),
      .test_en(scan_en),
      .gclk(ex1_clk)
    );

    viu_dff_r u_ex1_writer (
      .clk(ex1_clk),
      .rst(core_rst),
      .en(1'b1),
      .d(ds_writer),
      .q(ex1_writer)
    );

    always_ff @(posedge ex1_clk) begin
      ex1_kdst <= ds_kdst[p];
      ex1_esize <= ds_esize[p];
    end

    // EX2 stage, compare result in R1
    logic ex2_enable;
    logic ex2_clk;
    logic [7:1] ex1_hit;
    logic [7:1] ex2_hit;
    logic [1:0] ex2_esize;

    always_comb begin
      for (int r = 1; r < 8; r++) begin
        ex1_hit[r] = ex1_writer & (ex1_kdst == 3'(r));
      end
    end

    assign ex2_enable = core_rst | (~freeze & (~gate_en | ex1_writer | (|ex2_hit)));

    viu_clock_gate u_ex2_gate (
      .clk(clk),
      .en(ex2_enable),
      .test_en(scan_en),
      .gclk(ex2_clk)
    );

    viu_dff_r #(.WIDTH(7)) u_ex2_hit (
      .clk(ex2_clk),
      .rst(core_rst),
      .en(1'b1),
      .d(ex1_hit),
      .q(ex2_hit)
    );

    always_ff @(posedge ex2_clk) begin
      ex2_esize <= ex1_esize;
    end

    assign hit[p] = ex2_hit;

    // Write value assembly
    if (p % 2 == 0) begin : g_two
      assign write_value[p] = assemble({32'b0, cmp_mask[p]}, ex2_esize);
    end else begin : g_four
      logic ex1_four;
      logic ex2_four;
      logic [3:0][15:0] parts;

      always_ff @(posedge ex1_clk) begin
        ex1_four <= ds_upper[p];
      end

      always_ff @(posedge ex2_clk) begin
        ex2_four <= ex1_four;
      end

      assign parts = ex2_four ? {cmp_mask[p], cmp_mask[p - 1]} : {32'b0, cmp_mask[p]};
      assign write_value[p] = assemble(parts, ex2_esize);
    end
  end

  // k1 to k7
  for (genvar r = 1; r < 8; r++) begin : g_kreg
    logic [PIPES-1:0] column;
    logic k_enable;
    logic k_clk;
    logic [63:0] next_value;

    // Highest writer wins
    for (genvar p = 0; p < PIPES; p++) begin : g_column
      assign column[p] = hit[p][r];
    end

    for (genvar p = 0; p < PIPES - 1; p++) begin : g_win
      assign win[r][p] = column[p] & ~(|column[PIPES-1:p+1]);
    end

    assign win[r][PIPES-1] = column[PIPES-1];
    assign write_enable[r] = |column;

    always_comb begin
      next_value = '0;
      for (int p = 0; p < PIPES; p++) begin
        next_value = next_value | (write_value[p] & {64{win[r][p]}});
      end
    end

    assign k_enable = core_rst | (~freeze & write_enable[r]);

    viu_clock_gate u_k_gate (
      .clk(clk),
      .en(k_enable),
      .test_en(scan_en),
      .gclk(k_clk)
    );

    viu_dff_r #(.WIDTH(64)) u_k (
      .clk(k_clk),
      .rst(core_rst),
      .en(1'b1),
      .d(next_value),
      .q(stored[r])
    );
  end

  // Mask read with bypass, slicing, DS mask register
  // The bypass takes the writer's assembled value directly, not the k register's input multiplexer,
  // to keep the cmp_mask path short. Every select here comes from registers. k0 reads as all ones.
  for (genvar p = 0; p < PIPES; p++) begin : g_reader
    logic [PIPES-1:0] bypass_select;
    logic bypass;
    logic [63:0] held_value;
    logic [63:0] read_value;
    logic [1:0] mask_esize;
    logic [LANES-1:0][15:0] slices;
    logic mask_enable;
    logic mask_clk;
    logic [LANES-1:0][15:0] bits_q;
    logic zero_q;

    always_comb begin
      bypass_select = '0;
      bypass = 1'b0;
      held_value = {64{ds_kreg[p] == 3'd0}};
      for (int r = 1; r < 8; r++) begin
        bypass_select = bypass_select | (win[r] & {PIPES{ds_kreg[p] == 3'(r)}});
        bypass = bypass | (write_enable[r] & (ds_kreg[p] == 3'(r)));
        held_value = held_value | (stored[r] & {64{ds_kreg[p] == 3'(r)}});
      end
    end

    always_comb begin
      read_value = held_value & {64{~bypass}};
      for (int w = 0; w < PIPES; w++) begin
        read_value = read_value | (write_value[w] & {64{bypass_select[w]}});
      end
    end

    // Byte shuffle is masked per byte whatever its element size
    assign mask_esize = (ds_opcode[p] == OP_SHUFB) ? ESIZE_8 : ds_esize[p];

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign slices[l] = slice(read_value, mask_esize, {ds_upper[p], 1'(l)});
    end

    assign mask_enable = core_rst | (~freeze & (~gate_en | ds_valid[p]));

    viu_clock_gate u_mask_gate (
      .clk(clk),
      .en(mask_enable),
      .test_en(scan_en),
      .gclk(mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      bits_q <= slices;
      zero_q <= ds_zero[p];
    end

    assign mask_bits[p] = bits_q;
    assign mask_zero[p] = zero_q;
  end

  // Mask events, counted in unfrozen cycles only
  logic [PIPES-1:0] writers;
  logic [2:0] writer_count;
  logic [2:0] stand_count;

  for (genvar p = 0; p < PIPES; p++) begin : g_writers
    assign writers[p] = |hit[p];
  end

  assign writer_count = count_ones({{(8 - PIPES){1'b0}}, writers});
  assign stand_count = count_ones({write_enable, 1'b0});
  assign write_count = freeze ? 3'd0 : stand_count;
  assign error_count = freeze ? 3'd0 : writer_count - stand_count;

endmodule
