// Register map behind the AXI4-Lite slave: mode bits, counter control and the eight event counters.
// MODE, the high-half shadows and the pending COUNTER_CTRL write live on axi_clk, the control register
// and the counters on core_clk. A COUNTER_CTRL write is applied in the core cycle after its handshake,
// the one with aclk_en low, so the next read at an axi_clk edge sees it. Each counter takes its events
// from a small register one cycle late, and a read adds that register back in, so it still returns the
// count up to the cycle before the read.
module viu_csr
  import viu_pkg::*;
(
  input  logic clk,
  input  logic axi_clk,
  input  logic aclk_en,
  input  logic scan_en,
  input  logic core_rst,
  input  logic axi_rst,

  input  logic [11:2] write_address,
  input  logic [15:0] write_data,
  input  logic [1:0] write_strobe,
  input  logic write_accept,
  input  logic [11:2] read_address,
  input  logic read_accept,
  output logic write_mapped,
  output logic write_core,
  output logic read_mapped,
  output logic read_core,
  output logic [31:0] read_data,

  output logic gate_en,

  input  logic freeze,
  input  logic [2:0] issue_count,
  input  logic [2:0] result_count,
  input  logic [2:0] mask_write_count,
  input  logic [2:0] mask_error_count,
  input  logic [2:0] alu_count,
  input  logic [2:0] shift_count
);

  // Write decode
  logic write_mode;
  logic write_ctrl;
  logic write_status;
  logic write_counter;

  assign write_mode = write_address == ADDR_MODE[11:2];
  assign write_ctrl = write_address == ADDR_COUNTER_CTRL[11:2];
  assign write_status = write_address == ADDR_STATUS[11:2];
  assign write_counter = write_address[11:6] == ADDR_COUNTER_BASE[11:6];
  assign write_mapped = write_mode | write_ctrl | write_status | write_counter;
  assign write_core = write_ctrl | (write_counter & ~write_address[2]);

  // Read decode
  logic read_mode;
  logic read_ctrl;
  logic read_status;
  logic read_counter;
  logic read_low;
  logic [2:0] read_index;

  assign read_mode = read_address == ADDR_MODE[11:2];
  assign read_ctrl = read_address == ADDR_COUNTER_CTRL[11:2];
  assign read_status = read_address == ADDR_STATUS[11:2];
  assign read_counter = read_address[11:6] == ADDR_COUNTER_BASE[11:6];
  assign read_low = read_counter & ~read_address[2];
  assign read_index = read_address[5:3];
  assign read_mapped = read_mode | read_ctrl | read_status | read_counter;
  assign read_core = read_ctrl | read_low;

  // MODE
  logic [1:0] mode;
  logic count_on;

  viu_dff_r #(.WIDTH(2), .RESET(2'b11)) u_mode (
    .clk(axi_clk),
    .rst(axi_rst),
    .en(write_accept & write_mode & write_strobe[0]),
    .d(write_data[1:0]),
    .q(mode)
  );

  assign gate_en = mode[0];
  assign count_on = mode[1];

  // Pending COUNTER_CTRL write
  logic ctrl_pending;
  logic pending_load;
  logic [EVENTS-1:0] pending_enables;
  logic [EVENTS-1:0] pending_clear;

  viu_dff_r u_ctrl_pending (
    .clk(axi_clk),
    .rst(axi_rst),
    .en(1'b1),
    .d(write_accept & write_ctrl),
    .q(ctrl_pending)
  );

  always_ff @(posedge axi_clk) begin
    if (write_accept & write_ctrl) begin
      pending_load <= write_strobe[0];
      pending_enables <= write_data[7:0];
      pending_clear <= write_data[15:8] & {EVENTS{write_strobe[1]}};
    end
  end

  // COUNTER_CTRL, core side
  // The pending write stays up for a whole axi_clk cycle, and only its first core cycle has aclk_en low.
  logic apply;
  logic [EVENTS-1:0] enables;
  logic [EVENTS-1:0] clear;

  assign apply = ctrl_pending & ~aclk_en;
  assign clear = pending_clear & {EVENTS{apply}};

  viu_dff_r #(.WIDTH(EVENTS), .RESET('1)) u_enables (
    .clk(clk),
    .rst(core_rst),
    .en(apply & pending_load),
    .d(pending_enables),
    .q(enables)
  );

  // Event counters
  logic [EVENTS-1:0][2:0] events;
  logic [EVENTS-1:0][2:0] increment_q;
  logic [EVENTS-1:0][COUNTER_WIDTH-1:0] counter;
  logic [EVENTS-1:0][15:0] shadow;
  logic [COUNTER_WIDTH-1:0] read_sum;

  assign events[EVENT_ISSUE] = issue_count;
  assign events[EVENT_RESULT] = result_count;
  assign events[EVENT_FREEZE] = {2'b0, freeze};
  assign events[EVENT_MASK_WRITE] = mask_write_count;
  assign events[EVENT_MASK_ERROR] = mask_error_count;
  assign events[EVENT_ALU] = alu_count;
  assign events[EVENT_SHIFT] = shift_count;
  assign events[EVENT_CYCLE] = 3'd1;

  for (genvar i = 0; i < EVENTS; i++) begin : g_counter
    logic counter_rst;
    logic [2:0] increment;
    logic counter_enable;
    logic counter_clk;
    logic shadow_enable;
    logic shadow_clk;

    // A clear wins over an event in the same cycle, so it also drops the registered increment.
    assign counter_rst = core_rst | clear[i];
    assign increment = events[i] & {3{count_on & enables[i]}};

    // Increment register
    // The issue-port counts arrive too late to pass through the 48-bit adder in their own cycle.
    viu_dff_r #(.WIDTH(3)) u_increment (
      .clk(clk),
      .rst(counter_rst),
      .en(1'b1),
      .d(increment),
      .q(increment_q[i])
    );

    // Counter
    assign counter_enable = counter_rst | (|increment_q[i]);

    viu_clock_gate u_counter_gate (
      .clk(clk),
      .en(counter_enable),
      .test_en(scan_en),
      .gclk(counter_clk)
    );

    viu_dff_r #(.WIDTH(COUNTER_WIDTH)) u_counter (
      .clk(counter_clk),
      .rst(counter_rst),
      .en(1'b1),
      .d(counter[i] + {{(COUNTER_WIDTH - 3){1'b0}}, increment_q[i]}),
      .q(counter[i])
    );

    // High-half shadow, latched by a low read
    assign shadow_enable = axi_rst | (read_accept & read_low & (read_index == i));

    viu_clock_gate u_shadow_gate (
      .clk(axi_clk),
      .en(shadow_enable),
      .test_en(scan_en),
      .gclk(shadow_clk)
    );

    viu_dff_r #(.WIDTH(16)) u_shadow (
      .clk(shadow_clk),
      .rst(axi_rst),
      .en(1'b1),
      .d(read_sum[47:32]),
      .q(shadow[i])
    );
  end

  // Counter read
  // The high shadow loads from this same sum, so the two words of a read belong to one count.
  assign read_sum = counter[read_index] + {{(COUNTER_WIDTH - 3){1'b0}}, increment_q[read_index]};

  // Read data
  logic [31:0] read_counter_value;
  logic [15:0] read_shadow_value;

  assign read_counter_value = read_sum[31:0];
  assign read_shadow_value = shadow[read_index];

  always_comb begin
    read_data = '0;
    if (read_mode) begin
      read_data[1:0] = mode;
    end else if (read_ctrl) begin
      read_data[7:0] = enables;
    end else if (read_status) begin
      read_data[0] = core_rst;
    end else if (read_low) begin
      read_data = read_counter_value;
    end else if (read_counter) begin
      read_data[15:0] = read_shadow_value;
    end
  end

endmodule
