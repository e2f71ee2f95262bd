module ddc_axil_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [15:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  output logic [3:0]  cmd_wstrb,
  input  logic        cmd_done,
  input  logic        cmd_error,
  input  logic [31:0] cmd_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // arbitration
  logic write_seen;
  logic read_ahead;
  logic idle;
  logic choose_read;
  logic choose_write;
  logic write_accept;
  logic read_accept;

  assign write_seen = s_axil_awvalid && s_axil_wvalid;
  assign idle = !s_axil_awready && !s_axil_arready && !cmd_valid && !s_axil_bvalid && !s_axil_rvalid;

  // a read that was waiting before the write became complete goes first,
  // while a write and a read first seen together serve the write first
  assign choose_read = idle && s_axil_arvalid && (read_ahead || !write_seen);
  assign choose_write = idle && write_seen && !choose_read;

  assign write_accept = s_axil_awready && s_axil_awvalid && s_axil_wvalid;
  assign read_accept = s_axil_arready && s_axil_arvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ahead <= 1'b0;
    end else if (write_accept) begin
      read_ahead <= s_axil_arvalid;
    end else if (read_accept) begin
      read_ahead <= 1'b0;
    end else begin
      read_ahead <= s_axil_arvalid && (read_ahead || !write_seen);
    end
  end

  // address and data channels
  always_ff @(posedge clk) begin
    if (rst) begin
      s_axil_awready <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_awready <= choose_write;
      s_axil_arready <= choose_read;
    end
  end

  assign s_axil_wready = s_axil_awready;

  // command to the register file
  logic command_clock;

  ddc_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (write_accept || read_accept || rst),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    if (rst) begin
      cmd_addr <= '0;
      cmd_wdata <= '0;
      cmd_wstrb <= '0;
    end else begin
      cmd_addr <= write_accept ? s_axil_awaddr : s_axil_araddr;
      cmd_wdata <= s_axil_wdata;
      cmd_wstrb <= s_axil_wstrb;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
      cmd_write <= 1'b0;
    end else if (write_accept || read_accept) begin
      cmd_valid <= 1'b1;
      cmd_write <= write_accept;
    end else if (cmd_done) begin
      cmd_valid <= 1'b0;
    end
  end

  // responses
  logic read_done;
  logic response_clock;

  assign read_done = cmd_valid && cmd_done && !cmd_write;

  logic write_error;
  logic read_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axil_bvalid <= 1'b0;
      write_error <= 1'b0;
    end else if (cmd_valid && cmd_done && cmd_write) begin
      s_axil_bvalid <= 1'b1;
      write_error <= cmd_error;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axil_rvalid <= 1'b0;
      read_error <= 1'b0;
    end else if (read_done) begin
      s_axil_rvalid <= 1'b1;
      read_error <= cmd_error;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  assign s_axil_bresp = write_error ? RESP_SLVERR : RESP_OKAY;
  assign s_axil_rresp = read_error ? RESP_SLVERR : RESP_OKAY;

  ddc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (read_done || rst),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (rst) begin
      s_axil_rdata <= '0;
    end else begin
      s_axil_rdata <= cmd_rdata;
    end
  end

endmodule
