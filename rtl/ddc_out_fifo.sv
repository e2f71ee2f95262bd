module ddc_out_fifo (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        acq_clk,
  input  logic        acq_rst,
  input  logic        scan_en,

  input  logic        push,
  input  logic [63:0] push_data,
  output logic        overflow,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  // a pointer is cleared only while the other side holds, and the signal that
  // lets the other side go on follows the clear by a few cycles, so it cannot
  // pass the cleared pointer in the synchronizers at any phase of the clocks
  localparam logic [2:0] WRITE_SETTLE = 3'd4;
  localparam logic [2:0] READ_SETTLE = 3'd2;

  logic [7:0] write_ptr;
  logic [7:0] write_gray;
  logic       write_req;
  logic       write_ack;
  logic [7:0] read_ptr;
  logic [7:0] read_gray;
  logic       read_req;
  logic       read_ack;

  // write side synchronizers
  logic [7:0] read_gray_sync;
  logic       read_req_sync;
  logic       read_ack_sync;

  ddc_sync #(
    .WIDTH (10)
  ) u_read_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   ({read_req, read_ack, read_gray}),
    .q   ({read_req_sync, read_ack_sync, read_gray_sync})
  );

  // write side clear handshake
  logic       write_busy;
  logic       write_clear_ok;
  logic       write_cleared;
  logic [2:0] write_settle;
  logic       write_clear;
  logic       write_done;

  assign write_busy = write_req || write_ack || read_req_sync || read_ack_sync;
  assign write_clear_ok = read_req_sync || read_ack_sync;
  assign write_clear = write_clear_ok && !write_cleared;
  assign write_done = write_cleared && (write_settle == '0);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_req <= 1'b1;
      write_ack <= 1'b0;
      write_cleared <= 1'b0;
      write_settle <= WRITE_SETTLE;
    end else begin
      if (write_req && read_ack_sync && write_done) begin
        write_req <= 1'b0;
      end
      write_ack <= read_req_sync && write_done;
      if (!write_busy) begin
        write_cleared <= 1'b0;
      end else if (write_clear) begin
        write_cleared <= 1'b1;
        write_settle <= WRITE_SETTLE;
      end else if (write_cleared && (write_settle != '0)) begin
        write_settle <= write_settle - 3'd1;
      end
    end
  end

  // push, or drop when full or clearing
  logic [7:0] read_ptr_seen;
  logic       full;
  logic       write_en;
  logic       drop;
  logic       drop_delayed;

  always_ff @(posedge core_clk) begin
    read_ptr_seen <= gray_to_binary(read_gray_sync);
  end

  assign full = (write_ptr[7] != read_ptr_seen[7]) && (write_ptr[6:0] == read_ptr_seen[6:0]);
  assign write_en = push && !write_busy && !full;
  assign drop = push && !write_en;

  always_ff @(posedge core_clk) begin
    if (write_clear) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (write_en) begin
      write_ptr <= write_ptr + 8'd1;
      write_gray <= binary_to_gray(write_ptr + 8'd1);
    end
  end

  // the flag is held for two core cycles so that a ctl edge sees it
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      drop_delayed <= 1'b0;
      overflow <= 1'b0;
    end else begin
      drop_delayed <= drop;
      overflow <= drop || drop_delayed;
    end
  end

  // word store
  logic        fetch;
  logic [63:0] read_data;

  ddc_regfile_128x64 u_out_fifo_ram (
    .write_clk  (core_clk),
    .write_en   (write_en),
    .write_addr (write_ptr[6:0]),
    .write_data (push_data),
    .read_clk   (acq_clk),
    .read_en    (fetch),
    .read_addr  (read_ptr[6:0]),
    .read_data  (read_data)
  );

  // read side synchronizers
  logic [7:0] write_gray_sync;
  logic       write_req_sync;
  logic       write_ack_sync;

  ddc_sync #(
    .WIDTH (10)
  ) u_write_sync (
    .clk (acq_clk),
    .rst (acq_rst),
    .d   ({write_req, write_ack, write_gray}),
    .q   ({write_req_sync, write_ack_sync, write_gray_sync})
  );

  // read side clear handshake
  logic       read_busy;
  logic       read_clear_ok;
  logic       read_cleared;
  logic [2:0] read_settle;
  logic       read_clear;
  logic       read_done;
  logic       fetching;

  assign read_busy = read_req || read_ack || write_req_sync || write_ack_sync;
  assign read_clear_ok = write_req_sync || write_ack_sync;
  assign read_clear = read_clear_ok && !read_cleared && !fetching;
  assign read_done = read_cleared && (read_settle == '0);

  always_ff @(posedge acq_clk) begin
    if (acq_rst) begin
      read_req <= 1'b1;
      read_ack <= 1'b0;
      read_cleared <= 1'b0;
      read_settle <= READ_SETTLE;
    end else begin
      if (read_req && write_ack_sync && read_done) begin
        read_req <= 1'b0;
      end
      read_ack <= write_req_sync && read_done;
      if (!read_busy) begin
        read_cleared <= 1'b0;
      end else if (read_clear) begin
        read_cleared <= 1'b1;
        read_settle <= READ_SETTLE;
      end else if (read_cleared && (read_settle != '0)) begin
        read_settle <= read_settle - 3'd1;
      end
    end
  end

  // pop into the stream register
  // a word is fetched only when the stream register will be free on the next
  // edge, and it leaves the store when it is loaded there, so the store and
  // the register hold 129 words
  logic [7:0] write_ptr_seen;
  logic       empty;
  logic       output_free;
  logic       load;
  logic       output_clock;

  always_ff @(posedge acq_clk) begin
    write_ptr_seen <= gray_to_binary(write_gray_sync);
  end

  assign empty = read_ptr == write_ptr_seen;
  assign output_free = !m_axis_tvalid || m_axis_tready;
  assign fetch = !read_busy && !empty && !fetching && output_free;
  assign load = fetching && !acq_rst;

  always_ff @(posedge acq_clk) begin
    if (acq_rst) begin
      fetching <= 1'b0;
    end else begin
      fetching <= fetch;
    end
  end

  always_ff @(posedge acq_clk) begin
    if (read_clear) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (load) begin
      read_ptr <= read_ptr + 8'd1;
      read_gray <= binary_to_gray(read_ptr + 8'd1);
    end
  end

  always_ff @(posedge acq_clk) begin
    if (acq_rst) begin
      m_axis_tvalid <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= 1'b1;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  ddc_clock_gate u_output_gate (
    .clk         (acq_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    m_axis_tdata <= read_data;
  end

  function automatic logic [7:0] binary_to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] gray_to_binary(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int i = 6; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

endmodule
