// The seeder writes one entry per evaluated window, and the slot index of that
// entry is the tag that travels with its candidate. Lanes return results by tag
// in any order. The head waits for its own result, sends an accepted segment
// and then the end-of-window marker, and frees the slot with the marker.
module segment_queue #(
  parameter int FIT_LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    entry_valid,
  input  logic [11:0]             entry_window,
  input  logic                    entry_candidate,
  output logic [4:0]              entry_tag,
  output logic                    entry_ready,
  output logic                    entry_release,

  input  logic [FIT_LANES-1:0]    res_valid,
  input  logic [5*FIT_LANES-1:0]  res_tag,
  input  logic [FIT_LANES-1:0]    res_accept,
  input  logic [64*FIT_LANES-1:0] res_segment,

  output logic                    seg_valid,
  input  logic                    seg_ready,
  output logic                    seg_marker,
  output logic [63:0]             seg_data
);

  localparam int SLOTS = 32;

  // Slot storage
  // Bits 11:0 of a segment repeat the window index, so only bits 63:12 are
  // stored (as 51:0) and the index is taken from the slot. The stores are
  // zero-based so that every tool names their bits alike.
  logic [11:0] slot_window    [SLOTS];
  logic [51:0] slot_segment   [SLOTS];
  logic [SLOTS-1:0] slot_candidate;
  logic [SLOTS-1:0] slot_done;
  logic [SLOTS-1:0] slot_accept;

  logic [4:0] write_slot;
  logic [4:0] read_slot;
  logic [5:0] count;
  logic       push;
  logic       pop;

  assign entry_tag = write_slot;
  assign entry_ready = count != 6'(SLOTS);
  assign push = entry_valid & entry_ready;
  assign entry_release = pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 5'd0;
      read_slot <= 5'd0;
      count <= 6'd0;
    end
    else begin
      if (push) begin
        write_slot <= write_slot + 5'd1;
      end
      if (pop) begin
        read_slot <= read_slot + 5'd1;
      end
      count <= count + 6'(push) - 6'(pop);
    end
  end

  // Result capture
  logic [SLOTS-1:0] result_hit;
  logic [SLOTS-1:0] result_accept;
  logic [51:0]      result_segment [SLOTS];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      result_hit[i] = 1'b0;
      result_accept[i] = 1'b0;
      result_segment[i] = '0;
      for (int j = 0; j < FIT_LANES; j++) begin
        if (res_valid[j] && res_tag[5*j +: 5] == 5'(i)) begin
          result_hit[i] = 1'b1;
          result_accept[i] = res_accept[j];
          result_segment[i] = res_segment[64*j + 12 +: 52];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_candidate <= '0;
      slot_done <= '0;
      slot_accept <= '0;
    end
    else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (push && write_slot == 5'(i)) begin
          slot_candidate[i] <= entry_candidate;
          slot_done[i] <= 1'b0;
          slot_accept[i] <= 1'b0;
        end
        else if (result_hit[i]) begin
          slot_done[i] <= 1'b1;
          slot_accept[i] <= result_accept[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (push && write_slot == 5'(i)) begin
        slot_window[i] <= entry_window;
      end
      if (result_hit[i] && result_accept[i]) begin
        slot_segment[i] <= result_segment[i];
      end
    end
  end

  // Head and output register
  logic        segment_sent;
  logic        output_free;
  logic        head_present;
  logic        head_finished;
  logic        send_segment;
  logic        send_marker;
  logic [11:0] head_window;

  assign head_present = count != 6'd0;
  assign head_window = slot_window[read_slot];
  assign head_finished = ~slot_candidate[read_slot] | slot_done[read_slot];
  assign output_free = ~seg_valid | seg_ready;
  assign send_segment = head_present & head_finished & slot_accept[read_slot] & ~segment_sent & output_free;
  assign send_marker = head_present & head_finished & ~(slot_accept[read_slot] & ~segment_sent) & output_free;
  assign pop = send_marker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_valid <= 1'b0;
      seg_marker <= 1'b0;
      segment_sent <= 1'b0;
    end
    else begin
      if (output_free) begin
        seg_valid <= send_segment | send_marker;
        seg_marker <= send_marker;
      end
      if (send_segment) begin
        segment_sent <= 1'b1;
      end
      if (send_marker) begin
        segment_sent <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_segment) begin
      seg_data <= {slot_segment[read_slot], head_window};
    end
    else if (send_marker) begin
      seg_data <= {52'd0, head_window};
    end
  end

  // Protocol checks
  // Both hold in reset as well, because the seeder and the lanes are quiet
  // there. The case equality keeps them quiet before the first reset.
  assert property (@(posedge clk) disable iff (!rst_n) !(entry_valid === 1'b1 && entry_ready === 1'b0))
    else $error("segment queue written while full");

  for (genvar i = 0; i < SLOTS; i++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) result_hit[i] !== 1'b1 || (slot_candidate[i] && !slot_done[i]))
      else $error("result for slot %0d that awaits none", i);
  end

endmodule
