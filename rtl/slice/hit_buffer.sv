// Hit buffer of one superlayer: a 256-entry FIFO in a two-port SRAM.
// Port A writes records from ingest and port B reads ahead for the seeder.
// Read data are registered, decoded in the next cycle and queued in a small
// output FIFO. An entry counts as used until the seeder has taken its record
// or its double error has discarded it, so a prefetched entry is never
// overwritten.
module hit_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_en,
  input  logic [29:0] write_word,
  output logic        full,

  output logic        record_valid,
  input  logic        record_ready,
  output logic [23:0] record,

  output logic        ev_single,
  output logic        ev_double
);

  localparam int OUT_DEPTH = 4;

  logic [8:0] used;
  logic [8:0] unread;
  logic [7:0] write_ptr;
  logic [7:0] read_ptr;

  assign full = used[8];

  // read pipeline
  logic        read_issue;
  logic        read_wait;
  logic        read_decode;
  logic [31:0] read_data;
  logic [29:0] word_decode;
  logic [23:0] corrected;
  logic        single_error;
  logic        double_error;
  logic [2:0]  out_count;
  logic [1:0]  in_flight;

  assign in_flight = {1'b0, read_wait} + {1'b0, read_decode};
  assign read_issue = unread != 9'd0 && ({1'b0, in_flight} + out_count) < 3'(OUT_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
      read_decode <= 1'b0;
    end else begin
      read_wait <= read_issue;
      read_decode <= read_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (read_wait) begin
      word_decode <= read_data[29:0];
    end
  end

  // bits 31:30 are stored as zero and never read
  logic unused_spare;

  assign unused_spare = ^read_data[31:30];

  secded_decode #(
    .DATA_BITS    (24),
    .HAMMING_BITS (5)
  ) u_decode (
    .data           (word_decode[23:0]),
    .check          (word_decode[29:24]),
    .data_corrected (corrected),
    .single_error   (single_error),
    .double_error   (double_error)
  );

  // output queue
  logic [23:0] out_record [OUT_DEPTH];
  logic [1:0]  out_head;
  logic [1:0]  out_tail;
  logic        out_push;
  logic        out_pop;
  logic        discard;

  assign out_push = read_decode && !double_error;
  assign discard = read_decode && double_error;
  assign out_pop = record_valid && record_ready;
  assign record_valid = out_count != 3'd0;
  assign record = out_record[out_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_head <= '0;
      out_tail <= '0;
      out_count <= '0;
    end else begin
      if (out_push) begin
        out_tail <= out_tail + 2'd1;
      end
      if (out_pop) begin
        out_head <= out_head + 2'd1;
      end
      out_count <= out_count + {2'd0, out_push} - {2'd0, out_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (out_push) begin
      out_record[out_tail] <= corrected;
    end
  end

  // occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
      unread <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (write_en) begin
        write_ptr <= write_ptr + 8'd1;
      end
      if (read_issue) begin
        read_ptr <= read_ptr + 8'd1;
      end
      used <= used + {8'd0, write_en} - {8'd0, out_pop} - {8'd0, discard};
      unread <= unread + {8'd0, write_en} - {8'd0, read_issue};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_single <= 1'b0;
      ev_double <= 1'b0;
    end else begin
      ev_single <= read_decode && single_error;
      ev_double <= discard;
    end
  end

  // SRAM
  logic [31:0] unused_rdata;

  sram_2p_256x32 u_sram (
    .clk     (clk),
    .a_en    (write_en),
    .a_write (1'b1),
    .a_addr  (write_ptr),
    .a_wdata ({2'b00, write_word}),
    .a_rdata (unused_rdata),
    .b_en    (read_issue),
    .b_write (1'b0),
    .b_addr  (read_ptr),
    .b_wdata (32'd0),
    .b_rdata (read_data)
  );

  write_when_full : assert property (@(posedge clk) disable iff (!rst_n) !(write_en && full))
    else $error("hit_buffer: write to a full buffer");

endmodule
