// Which hit pins may take a hit in the next cycle
// A waiting hit may go while no restart waits in the log or in the two
// slots seen, as long as no change is logged behind it, since it only
// passes plain changes that came before it. One with changes behind it (a
// cut) goes once the crossing number passed to the slices stands at its
// place, which the log reports (sent_front, sent_empty), so that no more
// than two places cut the log. A new hit may go while no restart waits
// in the log or in the two slots that the log and the pins have seen. In the
// slot after those two, a change can come unseen unless one came in either
// of them, because the crossing number changes at most once in three
// cycles. A new hit in such a cycle needs that slot to follow the pins at
// once, with the log empty, no hit waiting and no restart held back, so that
// a restart there passes ahead of it. The waiting flags of the slots since
// the log's report come from the pins.
module hit_gate (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] hit_valid,
  input  logic [1:0] hit_ready,
  input  logic [1:0] hit_waiting,
  input  logic [7:0] slice_room,
  input  logic       sent_clear,
  input  logic       sent_restart_old,
  input  logic       sent_restart_new,
  input  logic [1:0] sent_front,
  input  logic [1:0] sent_cut,
  input  logic       sent_empty,
  input  logic       sent_change_old,
  input  logic       sent_change_new,
  input  logic       sent_gate,
  output logic [1:0] take_allow
);

  logic [1:0] waiting_now;
  logic [1:0] waiting_one;
  logic [1:0] waiting_two;
  logic [1:0] waiting_three;
  logic       change_next;
  logic       kept_old;
  logic       kept_new;
  logic [1:0] head_ok;
  logic [1:0] uncut;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_two <= 2'b00;
      waiting_three <= 2'b00;
    end else begin
      waiting_two <= hit_waiting;
      waiting_three <= waiting_two;
    end
  end

  assign waiting_one = hit_waiting;
  assign change_next = !sent_change_old && !sent_change_new;
  assign kept_old = !(sent_change_old && (waiting_two != 2'b00 || sent_gate));
  assign kept_new = !(sent_change_new && (waiting_one != 2'b00 || sent_gate));

  // A change in the slot just before the hit is taken is logged without a
  // cut (crossing_input), so only the slots before that one count here.
  for (genvar q = 0; q < 2; q++) begin : g_uncut
    assign uncut[q] = !sent_cut[q] && !(waiting_two[q] && sent_change_old) && !(waiting_one[q] && sent_change_new);
  end

  // by the cycle in which the waiting hit was presented
  for (genvar q = 0; q < 2; q++) begin : g_head
    assign head_ok[q] = (sent_clear && !sent_restart_old && !sent_restart_new && uncut[q]) ||
                        (waiting_three[q] && waiting_two[q] && waiting_one[q] ? sent_front[q] :
                         waiting_two[q] && waiting_one[q] ? sent_empty :
                         waiting_one[q] ? sent_empty && kept_old :
                         sent_empty && kept_old && kept_new);
  end

  // The hit pins arrive late in the cycle, so the answer is worked out for
  // each of their four states and they only choose it.
  logic [1:0] allow_for [4];

  for (genvar w = 0; w < 4; w++) begin : g_state
    logic follows;
    logic fresh;
    assign follows = sent_empty && kept_old && kept_new && w == 0 && !sent_gate && &slice_room;
    assign fresh = sent_clear && !sent_restart_old && !sent_restart_new && (!change_next || follows);
    assign allow_for[w][0] = w[0] ? head_ok[0] : fresh;
    assign allow_for[w][1] = w[1] ? head_ok[1] : fresh;
  end

  assign waiting_now = hit_valid & ~hit_ready;
  assign take_allow = allow_for[waiting_now];

endmodule
