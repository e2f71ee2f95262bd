module ddc_lo_table (
  input  logic         clk,
  input  logic         rst,

  input  logic         w_run,
  input  logic         w_first,
  input  logic         w_set,
  input  logic [5:0]   w_index,
  input  logic [3:0]   w_rotate,

  input  logic         lo_req,
  input  logic         lo_we,
  input  logic [5:0]   lo_addr,
  input  logic [255:0] lo_wdata,
  input  logic [2:0]   lo_lane,
  input  logic         lo_set,
  output logic         lo_ack,
  output logic [31:0]  lo_rdata,

  output logic [255:0] lo_operand
);

  // table request, registered from the ctl domain
  logic       request;
  logic       request_we;
  logic       request_set;
  logic [5:0] request_addr;
  logic [2:0] request_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else begin
      request <= lo_req;
    end
  end

  always_ff @(posedge clk) begin
    request_we <= lo_we;
    request_set <= lo_set;
    request_addr <= lo_addr;
    request_lane <= lo_lane;
  end

  // table access arbitration
  logic armed;
  logic read_wait;
  logic read_macro;
  logic table_pending;
  logic data_path_busy;
  logic data_path_same_word;
  logic table_access;
  logic table_snoop;

  assign table_pending = armed && request && !lo_ack && !read_wait;
  assign data_path_busy = w_run && (w_set == request_set);
  assign data_path_same_word = data_path_busy && (w_index == request_addr);

  // a read of the table that the data path is reading waits until the data
  // path fetches that word itself, which it does within 64 cycles
  assign table_access = table_pending && !data_path_busy;
  assign table_snoop = table_pending && !request_we && data_path_same_word;

  logic         macro_ce [2];
  logic         macro_we [2];
  logic [5:0]   macro_addr [2];
  logic [255:0] macro_rdata [2];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      macro_ce[t] = w_run && (w_set == t[0]);
      macro_we[t] = 1'b0;
      macro_addr[t] = w_index;
      if (table_access && (request_set == t[0])) begin
        macro_ce[t] = 1'b1;
        macro_we[t] = request_we;
        macro_addr[t] = request_addr;
      end
    end
  end

  ddc_sram_64x256 u_lo_table_0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (lo_wdata),
    .rdata (macro_rdata[0])
  );

  ddc_sram_64x256 u_lo_table_1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (lo_wdata),
    .rdata (macro_rdata[1])
  );

  // table access handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      read_wait <= 1'b0;
      lo_ack <= 1'b0;
    end else begin
      if (!request) begin
        armed <= 1'b1;
      end
      if (!request) begin
        lo_ack <= 1'b0;
      end else if (table_access && request_we) begin
        lo_ack <= 1'b1;
      end else if (read_wait) begin
        lo_ack <= 1'b1;
      end
      read_wait <= (table_access && !request_we) || table_snoop;
    end
  end

  always_ff @(posedge clk) begin
    if (table_access || table_snoop) begin
      read_macro <= request_set;
    end
  end

  always_ff @(posedge clk) begin
    if (read_wait) begin
      lo_rdata <= macro_rdata[read_macro][32*request_lane +: 32];
    end
  end

  // stage 2 tags, aligned with the macro output
  logic       lo_set_2;
  logic       lo_first_2;
  logic [3:0] lo_rotate_2;

  always_ff @(posedge clk) begin
    lo_set_2 <= w_set;
    lo_first_2 <= w_first;
    lo_rotate_2 <= w_rotate;
  end

  // lane rotate across the current and previous word
  logic [255:0] lo_current;
  logic [255:0] lo_previous;
  logic [255:0] lo_operand_next;
  logic [1:0]   rotate [2];
  logic [31:0]  funnel [2][8];

  assign lo_current = macro_rdata[lo_set_2];

  always_ff @(posedge clk) begin
    lo_previous <= lo_current;
  end

  // the previous word of a run's first word reads as zero
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      rotate[c] = lo_rotate_2[2*c +: 2];
      for (int l = 0; l < 4; l++) begin
        funnel[c][l] = lo_first_2 ? '0 : lo_previous[32*(4*c + l) +: 32];
        funnel[c][l + 4] = lo_current[32*(4*c + l) +: 32];
      end
      for (int l = 0; l < 4; l++) begin
        lo_operand_next[32*(4*c + l) +: 32] = funnel[c][4 + l - int'(rotate[c])];
      end
    end
  end

  // stage 3, LO operand
  always_ff @(posedge clk) begin
    lo_operand <= lo_operand_next;
  end

endmodule
