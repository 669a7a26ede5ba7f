// AXI4-Lite handshakes and responses for the register map
module viu_axi_slave (
  input  logic clk,
  input  logic axi_clk,
  input  logic scan_en,
  input  logic rst_n,
  input  logic axi_rst,

  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic axi_wvalid,
  output logic axi_wready,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,

  input  logic write_mapped,
  input  logic write_core,
  input  logic read_mapped,
  input  logic read_core,
  input  logic [31:0] read_data,
  output logic write_accept,
  output logic read_accept
);

  // Core reset copy
  // Kept apart from the main core_rst and its buffer tree, since the readies have 188 ps after a core edge.
  logic core_rst;

  (* keep *)
  always_ff @(posedge clk) begin
    core_rst <= ~rst_n;
  end

  // Accept
  // Core-domain registers wait while the core is in reset, and the rest of the map is still served.
  logic write_pending;
  logic read_pending;

  assign write_accept = axi_awvalid & axi_wvalid & ~write_pending & ~axi_rst & ~(core_rst & write_core);
  assign read_accept = axi_arvalid & ~read_pending & ~axi_rst & ~(core_rst & read_core);

  assign axi_awready = write_accept;
  assign axi_wready = write_accept;
  assign axi_arready = read_accept;

  // Write response
  logic write_error;

  viu_dff_r u_bvalid (
    .clk(axi_clk),
    .rst(axi_rst),
    .en(1'b1),
    .d(write_accept | (write_pending & ~axi_bready)),
    .q(write_pending)
  );

  // Responses are held low through the first cycle of a reset too.
  assign axi_bvalid = write_pending & ~axi_rst;

  viu_dff_r u_write_error (
    .clk(axi_clk),
    .rst(axi_rst),
    .en(write_accept),
    .d(~write_mapped),
    .q(write_error)
  );

  assign axi_bresp = {write_error, 1'b0};

  // Read response
  logic read_error;
  logic rdata_enable;
  logic rdata_clk;

  viu_dff_r u_rvalid (
    .clk(axi_clk),
    .rst(axi_rst),
    .en(1'b1),
    .d(read_accept | (read_pending & ~axi_rready)),
    .q(read_pending)
  );

  assign axi_rvalid = read_pending & ~axi_rst;

  viu_dff_r u_read_error (
    .clk(axi_clk),
    .rst(axi_rst),
    .en(read_accept),
    .d(~read_mapped),
    .q(read_error)
  );

  assign axi_rresp = {read_error, 1'b0};

  assign rdata_enable = axi_rst | read_accept;

  viu_clock_gate u_rdata_gate (
    .clk(axi_clk),
    .en(rdata_enable),
    .test_en(scan_en),
    .gclk(rdata_clk)
  );

  viu_dff_r #(.WIDTH(32)) u_rdata (
    .clk(rdata_clk),
    .rst(axi_rst),
    .en(1'b1),
    .d(read_data),
    .q(axi_rdata)
  );

endmodule
