// Configuration bus decode, registers and event counters of one slice.
// A request is accepted when ready is high, and ready then stays low until its
// response has been given. Register accesses answer in the next cycle. Offset
// table accesses are passed to the front end and answer when it returns.
module slice_regs #(
  parameter int FIT_LANES = 2,
  parameter int HITS_PER_LAYER = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           slice_index,

  input  logic                 cfg_req_valid,
  output logic                 cfg_req_ready,
  input  logic                 cfg_req_write,
  input  logic [8:0]           cfg_req_addr,
  input  logic [31:0]          cfg_req_wdata,
  output logic                 cfg_rsp_valid,
  output logic                 cfg_rsp_error,
  output logic [31:0]          cfg_rsp_rdata,
  output logic                 alert,

  output logic [4:0]           window_length,
  output logic [3:0]           min_layers,
  output logic                 meantimer_enable,
  output logic [15:0]          chi2_max,
  output logic [7:0]           slot_interval,
  output logic                 scrub_enable,
  output logic [2:0]           inject_arm,
  output logic [29:0]          inject_mask,
  input  logic [2:0]           inject_done,

  output logic                 table_req_valid,
  input  logic                 table_req_ready,
  output logic                 table_req_write,
  output logic [7:0]           table_req_addr,
  output logic [10:0]          table_req_wdata,
  input  logic                 table_rsp_valid,
  input  logic                 table_rsp_error,
  input  logic [10:0]          table_rsp_rdata,
  input  logic [8:0]           table_bad,

  input  logic [1:0]           ev_hit_direct,
  input  logic [1:0]           ev_hit_overlap,
  input  logic [1:0]           ev_late,
  input  logic [1:0]           ev_dropped_full,
  input  logic [3:0]           ev_dropped_other,
  input  logic [1:0]           ev_overlap_overflow,
  input  logic [1:0]           ev_buffer_single,
  input  logic [1:0]           ev_buffer_double,
  input  logic [1:0]           ev_table_single,
  input  logic [1:0]           ev_table_double,
  input  logic [1:0]           ev_seeder_overflow,
  input  logic                 ev_window,
  input  logic [FIT_LANES-1:0] ev_pass,
  input  logic [FIT_LANES-1:0] ev_refit,
  input  logic [FIT_LANES-1:0] ev_done,
  input  logic [FIT_LANES-1:0] ev_segment,
  input  logic [FIT_LANES-1:0] ev_rejected
);

  localparam logic [4:0] WORD_SLICE_INFO = 5'h00;
  localparam logic [4:0] WORD_WINDOW = 5'h01;
  localparam logic [4:0] WORD_CHI2_MAX = 5'h02;
  localparam logic [4:0] WORD_SLOT = 5'h03;
  localparam logic [4:0] WORD_ERR_STATUS = 5'h04;
  localparam logic [4:0] WORD_ERR_ENABLE = 5'h05;
  localparam logic [4:0] WORD_INJECT_ARM = 5'h06;
  localparam logic [4:0] WORD_INJECT_MASK = 5'h07;
  localparam logic [4:0] WORD_TABLE_BAD = 5'h08;

  localparam int COUNTERS = 16;
  localparam int COUNTER_HITS_DIRECT = 0;
  localparam int COUNTER_HITS_OVERLAP = 1;
  localparam int COUNTER_LATE_HITS = 2;
  localparam int COUNTER_DROPPED_FULL = 3;
  localparam int COUNTER_DROPPED_OTHER = 4;
  localparam int COUNTER_CANDIDATES = 5;
  localparam int COUNTER_PASSES = 6;
  localparam int COUNTER_REFITS = 7;
  localparam int COUNTER_SEGMENTS = 8;
  localparam int COUNTER_REJECTED = 9;
  localparam int COUNTER_BUF_SINGLE = 10;
  localparam int COUNTER_BUF_DOUBLE = 11;
  localparam int COUNTER_TABLE_SINGLE = 12;
  localparam int COUNTER_TABLE_DOUBLE = 13;
  localparam int COUNTER_SEEDER_OVERFLOW = 14;
  localparam int COUNTER_WINDOWS = 15;

  function automatic logic [2:0] bit_count(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // Request handshake
  logic       accept;
  logic       pending;
  logic       table_access;
  logic       table_reject;
  logic       register_access;
  logic       register_write;
  logic [4:0] word;
  logic       table_wait;

  assign accept = cfg_req_valid & cfg_req_ready;
  assign table_access = cfg_req_addr[8];
  assign table_reject = table_access & (cfg_req_addr[4:0] >= 5'd28);
  assign register_access = accept & ~table_access;
  assign register_write = register_access & cfg_req_write;
  assign word = cfg_req_addr[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      cfg_req_ready <= 1'b0;
    end
    else begin
      pending <= accept | (pending & ~cfg_rsp_valid);
      cfg_req_ready <= ~(accept | (pending & ~cfg_rsp_valid));
    end
  end

  logic unused_wdata;
  assign unused_wdata = ^cfg_req_wdata[31:30];

  // Offset table requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_req_valid <= 1'b0;
      table_wait <= 1'b0;
    end
    else begin
      if (accept && table_access && !table_reject) begin
        table_req_valid <= 1'b1;
      end
      else if (table_req_ready) begin
        table_req_valid <= 1'b0;
      end
      if (table_req_valid && table_req_ready) begin
        table_wait <= 1'b1;
      end
      else if (table_rsp_valid) begin
        table_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && table_access) begin
      table_req_write <= cfg_req_write;
      table_req_addr <= cfg_req_addr[7:0];
      table_req_wdata <= cfg_req_wdata[10:0];
    end
  end

  // Configuration registers
  logic [5:0] err_status;
  logic [5:0] err_enable;
  logic [5:0] err_event;

  assign err_event[0] = |ev_buffer_double;
  assign err_event[1] = |ev_table_double;
  assign err_event[2] = |ev_late;
  assign err_event[3] = |ev_dropped_full;
  assign err_event[4] = |ev_overlap_overflow;
  assign err_event[5] = |ev_seeder_overflow;

  // Out-of-range values are clamped on the write, so a read returns the
  // value in use.
  logic [4:0] length_written;
  logic [3:0] layers_written;
  logic [7:0] interval_written;

  always_comb begin
    length_written = cfg_req_wdata[4:0];
    if (cfg_req_wdata[4:0] > 5'd24) begin
      length_written = 5'd24;
    end
    else if (cfg_req_wdata[4:0] < 5'd4) begin
      length_written = 5'd4;
    end
    layers_written = cfg_req_wdata[11:8];
    if (cfg_req_wdata[11:8] > 4'd8) begin
      layers_written = 4'd8;
    end
    else if (cfg_req_wdata[11:8] < 4'd3) begin
      layers_written = 4'd3;
    end
    interval_written = cfg_req_wdata[7:0];
    if (cfg_req_wdata[7:0] < 8'd4) begin
      interval_written = 8'd4;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_length <= 5'd17;
      min_layers <= 4'd6;
      meantimer_enable <= 1'b1;
      chi2_max <= 16'd100;
      slot_interval <= 8'd16;
      scrub_enable <= 1'b1;
      err_status <= 6'd0;
      err_enable <= 6'h03;
      inject_arm <= 3'd0;
      inject_mask <= 30'd0;
      alert <= 1'b0;
    end
    else begin
      if (register_write && word == WORD_WINDOW) begin
        window_length <= length_written;
        min_layers <= layers_written;
        meantimer_enable <= cfg_req_wdata[12];
      end
      if (register_write && word == WORD_CHI2_MAX) begin
        chi2_max <= cfg_req_wdata[15:0];
      end
      if (register_write && word == WORD_SLOT) begin
        slot_interval <= interval_written;
        scrub_enable <= cfg_req_wdata[8];
      end
      if (register_write && word == WORD_ERR_STATUS) begin
        err_status <= (err_status & ~cfg_req_wdata[5:0]) | err_event;
      end
      else begin
        err_status <= err_status | err_event;
      end
      if (register_write && word == WORD_ERR_ENABLE) begin
        err_enable <= cfg_req_wdata[5:0];
      end
      if (register_write && word == WORD_INJECT_ARM) begin
        inject_arm <= cfg_req_wdata[2:0];
      end
      else begin
        inject_arm <= inject_arm & ~inject_done;
      end
      if (register_write && word == WORD_INJECT_MASK) begin
        inject_mask <= cfg_req_wdata[29:0];
      end
      alert <= |(err_status & err_enable);
    end
  end

  // Event counters
  logic [31:0] counter   [COUNTERS];
  logic [2:0]  increment [COUNTERS];
  logic [3:0]  lane_pass;
  logic [3:0]  lane_refit;
  logic [3:0]  lane_done;
  logic [3:0]  lane_segment;
  logic [3:0]  lane_rejected;

  assign lane_pass = 4'(ev_pass);
  assign lane_refit = 4'(ev_refit);
  assign lane_done = 4'(ev_done);
  assign lane_segment = 4'(ev_segment);
  assign lane_rejected = 4'(ev_rejected);

  // The front end already counts overlap FIFO overflows in its other-drop
  // event, so ev_overlap_overflow only sets its error bit.
  always_comb begin
    increment[COUNTER_HITS_DIRECT] = bit_count({2'b00, ev_hit_direct});
    increment[COUNTER_HITS_OVERLAP] = bit_count({2'b00, ev_hit_overlap});
    increment[COUNTER_LATE_HITS] = bit_count({2'b00, ev_late});
    increment[COUNTER_DROPPED_FULL] = bit_count({2'b00, ev_dropped_full});
    increment[COUNTER_DROPPED_OTHER] = {1'b0, ev_dropped_other[1:0]} + {1'b0, ev_dropped_other[3:2]};
    increment[COUNTER_CANDIDATES] = bit_count(lane_done);
    increment[COUNTER_PASSES] = bit_count(lane_pass);
    increment[COUNTER_REFITS] = bit_count(lane_refit);
    increment[COUNTER_SEGMENTS] = bit_count(lane_segment);
    increment[COUNTER_REJECTED] = bit_count(lane_rejected);
    increment[COUNTER_BUF_SINGLE] = bit_count({2'b00, ev_buffer_single});
    increment[COUNTER_BUF_DOUBLE] = bit_count({2'b00, ev_buffer_double});
    increment[COUNTER_TABLE_SINGLE] = bit_count({2'b00, ev_table_single});
    increment[COUNTER_TABLE_DOUBLE] = bit_count({2'b00, ev_table_double});
    increment[COUNTER_SEEDER_OVERFLOW] = bit_count({2'b00, ev_seeder_overflow});
    increment[COUNTER_WINDOWS] = bit_count({3'b000, ev_window});
  end

  // A write clears a counter, and the events of the same cycle then start
  // the new count, so none is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= 32'd0;
      end
    end
    else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (register_write && word == 5'(16 + i)) begin
          counter[i] <= 32'(increment[i]);
        end
        else begin
          counter[i] <= counter[i] + 32'(increment[i]);
        end
      end
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (word)
      WORD_SLICE_INFO: read_value = {16'd0, 8'(HITS_PER_LAYER), 4'(FIT_LANES), 2'b00, slice_index};
      WORD_WINDOW: read_value = {19'd0, meantimer_enable, min_layers, 3'd0, window_length};
      WORD_CHI2_MAX: read_value = {16'd0, chi2_max};
      WORD_SLOT: read_value = {23'd0, scrub_enable, slot_interval};
      WORD_ERR_STATUS: read_value = {26'd0, err_status};
      WORD_ERR_ENABLE: read_value = {26'd0, err_enable};
      WORD_INJECT_ARM: read_value = {29'd0, inject_arm};
      WORD_INJECT_MASK: read_value = {2'd0, inject_mask};
      WORD_TABLE_BAD: read_value = {23'd0, table_bad};
      default: read_value = word[4] ? counter[word[3:0]] : 32'd0;
    endcase
  end

  // Response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_error <= 1'b0;
      cfg_rsp_rdata <= 32'd0;
    end
    else begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_error <= 1'b0;
      cfg_rsp_rdata <= 32'd0;
      if (register_access) begin
        cfg_rsp_valid <= 1'b1;
        cfg_rsp_rdata <= cfg_req_write ? 32'd0 : read_value;
      end
      else if (accept && table_reject) begin
        cfg_rsp_valid <= 1'b1;
        cfg_rsp_error <= 1'b1;
      end
      else if (table_wait && table_rsp_valid) begin
        cfg_rsp_valid <= 1'b1;
        cfg_rsp_error <= table_rsp_error;
        cfg_rsp_rdata <= table_req_write ? 32'd0 : {21'd0, table_rsp_rdata};
      end
    end
  end

endmodule
