// Offset table: one 256x16 SRAM with SEC-DED, entries layer*32 + lw.
// Port A holds layers 0..3 and port B layers 4..7, so a lookup, a scrub and a
// register access of one entry are always ordered on one port. Every
// slot_interval cycles both ports are reserved for a pending register access,
// or else for the scrubber, which reads one entry per slot and writes a
// corrected word back in a later slot. After reset both ports first clear
// their half to offset 0, and lookups in that time read 0 without the SRAM.
module offset_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  slot_interval,
  input  logic        scrub_enable,
  input  logic        inject_arm,
  input  logic [15:0] inject_mask,
  output logic        inject_done,

  // lookups, per port; results two cycles after the request
  output logic        slot_busy,
  input  logic [1:0]  lookup_en,
  input  logic [15:0] lookup_addr,
  output logic [21:0] lookup_offset,
  output logic [1:0]  lookup_double,

  // register access
  input  logic        table_req_valid,
  output logic        table_req_ready,
  input  logic        table_req_write,
  input  logic [7:0]  table_req_addr,
  input  logic [10:0] table_req_wdata,
  output logic        table_rsp_valid,
  output logic        table_rsp_error,
  output logic [10:0] table_rsp_rdata,
  output logic [8:0]  table_bad,

  output logic [1:0]  ev_table_single,
  output logic [1:0]  ev_table_double
);

  typedef enum logic [2:0] {
    OP_NONE,
    OP_LOOKUP,
    OP_LOOKUP_ZERO,
    OP_SCRUB,
    OP_REGISTER
  } read_op_t;

  // reserved slot, restarted at once when the interval is made shorter
  logic [7:0] slot_count;
  logic [7:0] slot_count_next;

  always_comb begin
    if (slot_count == 8'd0) begin
      slot_count_next = slot_interval - 8'd1;
    end else if (slot_count >= slot_interval) begin
      slot_count_next = 8'd0;
    end else begin
      slot_count_next = slot_count - 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= 8'd3;
      slot_busy <= 1'b0;
    end else begin
      slot_count <= slot_count_next;
      slot_busy <= slot_count_next == 8'd0;
    end
  end

  // clear after reset
  logic       clearing;
  logic [6:0] clear_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 7'd1;
      if (clear_index == 7'd127) begin
        clearing <= 1'b0;
      end
    end
  end

  // register request
  logic        request_held;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [10:0] request_wdata;
  logic        request_busy;
  logic        request_accept;
  logic [1:0]  request_start;
  logic        write_done;
  logic        response_now;
  logic        busy_next;
  logic        inject_used;
  logic [15:0] request_word;
  logic [4:0]  request_check;

  assign request_accept = table_req_valid && table_req_ready;

  secded_encode #(
    .DATA_BITS    (11),
    .HAMMING_BITS (4)
  ) u_request_encode (
    .data  (request_wdata),
    .check (request_check)
  );

  assign request_word = {request_check, request_wdata} ^ (inject_arm && !inject_used ? inject_mask : 16'd0);

  // scrubber and SRAM ports
  logic [1:0]  port_en;
  logic [1:0]  port_write;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;
  logic [31:0] port_rdata;

  read_op_t [1:0] op_issue;
  read_op_t [1:0] op_wait;
  read_op_t [1:0] op_decode;
  logic [1:0][7:0]  addr_wait;
  logic [1:0][7:0]  addr_decode;
  logic [1:0][15:0] word_decode;

  logic [1:0][6:0]  scrub_next;
  logic [1:0]       pair_open;
  logic [1:0]       pair_cancel;
  logic [1:0][7:0]  pair_addr;
  logic [1:0]       writeback_pending;
  logic [1:0][15:0] writeback_word;

  logic [1:0][10:0] decoded;
  logic [1:0][4:0]  recheck;
  logic [1:0]  decoded_single;
  logic [1:0]  decoded_double;
  logic [1:0]  cancel_now;
  logic [1:0]  cancel_start;
  logic [1:0]  scrub_start;
  logic [1:0]  writeback_start;

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic request_here;

    assign request_here = request_held && request_addr[7] == p[0];
    assign cancel_now[p] = request_accept && table_req_write && table_req_addr == pair_addr[p];
    assign cancel_start[p] = request_accept && table_req_write && table_req_addr == {p[0], scrub_next[p]};

    // port schedule
    always_comb begin
      port_en[p] = 1'b0;
      port_write[p] = 1'b0;
      port_addr[8*p +: 8] = lookup_addr[8*p +: 8];
      port_wdata[16*p +: 16] = request_word;
      op_issue[p] = OP_NONE;
      request_start[p] = 1'b0;
      scrub_start[p] = 1'b0;
      writeback_start[p] = 1'b0;
      if (clearing) begin
        port_en[p] = 1'b1;
        port_write[p] = 1'b1;
        port_addr[8*p +: 8] = {p[0], clear_index};
        port_wdata[16*p +: 16] = 16'd0;
        if (lookup_en[p]) begin
          op_issue[p] = OP_LOOKUP_ZERO;
        end
      end else if (slot_busy) begin
        if (request_here) begin
          request_start[p] = 1'b1;
          port_en[p] = 1'b1;
          port_write[p] = request_write;
          port_addr[8*p +: 8] = request_addr;
          op_issue[p] = request_write ? OP_NONE : OP_REGISTER;
        end else if (writeback_pending[p]) begin
          writeback_start[p] = 1'b1;
          port_en[p] = 1'b1;
          port_write[p] = 1'b1;
          port_addr[8*p +: 8] = pair_addr[p];
          port_wdata[16*p +: 16] = writeback_word[p];
        end else if (scrub_enable && !pair_open[p]) begin
          scrub_start[p] = 1'b1;
          port_en[p] = 1'b1;
          port_addr[8*p +: 8] = {p[0], scrub_next[p][6:5], scrub_next[p][4:0]};
          op_issue[p] = OP_SCRUB;
        end
      end else if (lookup_en[p]) begin
        port_en[p] = 1'b1;
        port_addr[8*p +: 8] = lookup_addr[8*p +: 8];
        op_issue[p] = OP_LOOKUP;
      end
    end

    // read pipeline: the SRAM data are registered before decoding
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        op_wait[p] <= OP_NONE;
        op_decode[p] <= OP_NONE;
      end else begin
        op_wait[p] <= op_issue[p];
        op_decode[p] <= op_wait[p];
      end
    end

    always_ff @(posedge clk) begin
      addr_wait[p] <= port_addr[8*p +: 8];
      addr_decode[p] <= addr_wait[p];
      if (op_wait[p] != OP_NONE && op_wait[p] != OP_LOOKUP_ZERO) begin
        word_decode[p] <= port_rdata[16*p +: 16];
      end
    end

    secded_decode #(
      .DATA_BITS    (11),
      .HAMMING_BITS (4)
    ) u_decode (
      .data           (word_decode[p][10:0]),
      .check          (word_decode[p][15:11]),
      .data_corrected (decoded[p]),
      .single_error   (decoded_single[p]),
      .double_error   (decoded_double[p])
    );

    secded_encode #(
      .DATA_BITS    (11),
      .HAMMING_BITS (4)
    ) u_recheck (
      .data  (decoded[p]),
      .check (recheck[p])
    );

    assign lookup_offset[11*p +: 11] = op_decode[p] == OP_LOOKUP ? decoded[p] : 11'd0;
    assign lookup_double[p] = op_decode[p] == OP_LOOKUP && decoded_double[p];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ev_table_single[p] <= 1'b0;
        ev_table_double[p] <= 1'b0;
      end else begin
        ev_table_single[p] <= (op_decode[p] == OP_LOOKUP || op_decode[p] == OP_SCRUB || op_decode[p] == OP_REGISTER)
                              && decoded_single[p];
        ev_table_double[p] <= (op_decode[p] == OP_LOOKUP || op_decode[p] == OP_SCRUB || op_decode[p] == OP_REGISTER)
                              && decoded_double[p];
      end
    end

    // scrubber: walk lw 0..27 of the port's four layers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        scrub_next[p] <= '0;
        pair_open[p] <= 1'b0;
        pair_cancel[p] <= 1'b0;
        pair_addr[p] <= '0;
        writeback_pending[p] <= 1'b0;
        writeback_word[p] <= '0;
      end else begin
        // A register write accepted between the read and the write-back
        // cancels the write-back, which would otherwise undo it.
        if (scrub_start[p]) begin
          pair_open[p] <= 1'b1;
          pair_cancel[p] <= cancel_start[p];
          pair_addr[p] <= {p[0], scrub_next[p]};
          if (scrub_next[p][4:0] == 5'd27) begin
            scrub_next[p] <= {scrub_next[p][6:5] + 2'd1, 5'd0};
          end else begin
            scrub_next[p] <= scrub_next[p] + 7'd1;
          end
        end else if (pair_open[p] && cancel_now[p]) begin
          pair_cancel[p] <= 1'b1;
          if (writeback_pending[p]) begin
            writeback_pending[p] <= 1'b0;
            pair_open[p] <= 1'b0;
          end
        end

        if (op_decode[p] == OP_SCRUB) begin
          if (decoded_single[p] && !pair_cancel[p] && !cancel_now[p]) begin
            writeback_pending[p] <= 1'b1;
            writeback_word[p] <= {recheck[p], decoded[p]};
          end else begin
            pair_open[p] <= 1'b0;
          end
        end

        if (writeback_start[p]) begin
          writeback_pending[p] <= 1'b0;
          pair_open[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_bad <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (op_decode[p] == OP_SCRUB && decoded_double[p]) begin
          table_bad <= {1'b1, addr_decode[p]};
        end
      end
    end
  end

  // register request and response
  assign write_done = |request_start && request_write;
  assign inject_done = write_done && inject_arm && !inject_used;

  assign response_now = write_done || op_decode[0] == OP_REGISTER || op_decode[1] == OP_REGISTER;
  assign busy_next = request_accept || (request_busy && !response_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_held <= 1'b0;
      request_busy <= 1'b0;
      table_req_ready <= 1'b0;
      inject_used <= 1'b0;
      table_rsp_valid <= 1'b0;
      table_rsp_error <= 1'b0;
      table_rsp_rdata <= '0;
    end else begin
      request_busy <= busy_next;
      table_req_ready <= !busy_next && !clearing;

      if (request_accept) begin
        request_held <= 1'b1;
      end else if (|request_start) begin
        request_held <= 1'b0;
      end

      table_rsp_valid <= response_now;
      table_rsp_error <= 1'b0;
      table_rsp_rdata <= '0;
      for (int p = 0; p < 2; p++) begin
        if (op_decode[p] == OP_REGISTER) begin
          table_rsp_error <= decoded_double[p];
          table_rsp_rdata <= decoded_double[p] ? word_decode[p][10:0] : decoded[p];
        end
      end

      if (inject_done) begin
        inject_used <= 1'b1;
      end else if (!inject_arm) begin
        inject_used <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_accept) begin
      request_write <= table_req_write;
      request_addr <= table_req_addr;
      request_wdata <= table_req_wdata;
    end
  end

  // SRAM
  sram_2p_256x16 u_sram (
    .clk     (clk),
    .a_en    (port_en[0]),
    .a_write (port_write[0]),
    .a_addr  (port_addr[7:0]),
    .a_wdata (port_wdata[15:0]),
    .a_rdata (port_rdata[15:0]),
    .b_en    (port_en[1]),
    .b_write (port_write[1]),
    .b_addr  (port_addr[15:8]),
    .b_wdata (port_wdata[31:16]),
    .b_rdata (port_rdata[31:16])
  );

endmodule
