// Release controller: claim checks, presence bitmap, expected pointer and the release and loss loop.
module rsq_release #(
  parameter int WINDOW_SLOTS = 1024
) (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,             // also disables the assertions
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,

  // claims
  input  logic [3:0]  claim_req,
  input  logic [63:0] claim_seq,
  output logic [3:0]  claim_ack,
  output logic [7:0]  claim_result,

  // completion
  input  logic [3:0]  done_valid,
  input  logic [3:0]  done_ok,
  input  logic [3:0]  lane_reset,

  // egress
  input  logic        rel_ready,
  output logic        rel_valid,
  output logic [15:0] rel_seq,
  output logic [5:0]  rel_lost_before,
  input  logic [1:0]  hold_valid,
  input  logic [31:0] hold_seq,

  // configuration and status
  input  logic [5:0]  guard,
  output logic [15:0] pointer,
  output logic        pointer_valid,
  output logic        started,
  output logic [63:0] head,
  output logic [23:0] skew,
  output logic [3:0]  skew_valid,
  output logic [31:0] lost_count,
  output logic        lost_event,
  output logic        late_event,
  output logic        overrun_event,
  output logic        duplicate_event
);

  import rsq_pkg::seq_ahead;
  import rsq_pkg::seq_diff;

  localparam int SLOT_BITS = $clog2(WINDOW_SLOTS);
  localparam int SAMPLES = WINDOW_SLOTS * 36 / 1024;
  localparam logic [15:0] WINDOW = 16'(WINDOW_SLOTS);
  localparam logic [15:0] FAR_LIMIT = 16'(WINDOW_SLOTS * 15 / 16);
  localparam logic [15:0] HALF = 16'h8000;
  localparam logic [5:0] START_SAMPLES = 6'(SAMPLES);
  localparam int WORD_BITS = SLOT_BITS - 5;           // bitmap words of 32 slots
  localparam int TAG_BITS = WORD_BITS - 1;
  localparam int HALF_WORDS = WINDOW_SLOTS / 64;

  localparam logic [1:0] ACCEPTED = 2'd0;
  localparam logic [1:0] LATE = 2'd1;
  localparam logic [1:0] OVERRUN = 2'd2;
  localparam logic [1:0] DUPLICATE = 2'd3;

  // pointer and start
  logic [15:0] pointer_plus_one;       // register, always P + 1
  logic [15:0] pointer_plus_two;
  logic [15:0] pointer_plus_one_hold;
  logic [15:0] pointer_hold;
  logic [15:0] highest;
  logic [3:0]  stored_once;            // carriers with a fragment marked present
  logic [5:0]  start_samples;
  logic        sample_tick;
  logic        restart;                // return to unset at the next edge

  // start state after a failed fragment
  typedef struct packed {
    logic                 valid;
    logic                 stored;
    logic [SLOT_BITS-1:0] offset;      // seq - P
  } member_t;

  logic [3:0]  claim_failed;
  logic        undo_pending;
  logic        undo;
  logic        stored_any;
  logic [15:0] stored_low;
  logic [15:0] stored_high;
  logic        member_change;
  logic [2:0]  walk_index;
  logic        walk_valid;
  logic [15:0] walk_low_seq;
  logic [15:0] walk_high_seq;
  member_t     walk_member_low;
  member_t     walk_member_high;
  member_t     undo_low;
  member_t     undo_high;
  logic [15:0] undo_pointer;

  // claim pick and check
  logic [3:0]  pick_request;
  logic [1:0]  pick_last;
  logic        pick_valid;
  logic [1:0]  pick_lane;
  logic        stage_valid;
  logic [1:0]  stage_lane;
  logic [15:0] stage_seq;
  logic        stage_live;
  logic [SLOT_BITS-1:0] stage_slot;
  logic [SLOT_BITS-1:0] pick_slot;
  logic        pick_present;
  logic        slot_present;           // bitmap[stage_slot], read in the pick cycle
  logic        slot_claimed;
  logic        slot_held;
  logic        slot_busy;
  logic [15:0] base;
  logic [1:0]  hold_count;
  logic [1:0]  hold_count_last;
  logic [1:0]  hold_expected;
  logic        rel_valid_last;
  logic [1:0]  old_holds;              // holds released before the last return to unset
  logic [1:0]  old_holds_last;
  logic        behind_pointer;
  logic        beyond_window;
  logic        lower_allowed;
  logic        far_behind;
  logic        far_ahead;
  logic [1:0]  result;
  logic        accept;
  logic        pointer_first;
  logic        pointer_lower;

  // held claims
  logic [3:0]  claim_valid;
  logic [3:0]  claim_stale;
  logic [3:0]  claim_done;             // ok completion seen, presence not yet set
  logic [15:0] claim_held_seq [4];
  logic [3:0]  restart_mark;           // last claim refused more than W behind or ahead of the base
  logic        restart_count;
  logic [3:0]  done_far;
  logic [3:0]  done_accepted;
  logic [2:0]  far_total;
  logic        restart_trigger;

  // presence set
  logic [3:0]  set_eligible;
  logic [1:0]  set_pick;
  logic        set_valid;
  logic [1:0]  set_lane;
  logic [15:0] set_seq;
  logic        set_write;
  logic        set_blocked;

  // late accounting of stale claims
  logic [3:0]  late_owed;
  logic [3:0]  late_grant;
  logic        check_late;
  logic [3:0]  late_refused;           // late while the carrier's head is behind P

  // bitmap
  logic [WINDOW_SLOTS-1:0] bitmap;
  logic [SLOT_BITS-1:0]    write_slot;
  logic                    write_value;
  logic [WINDOW_SLOTS-1:0] write_select;
  logic                    clear_valid;        // release of the cycle before, cleared now
  logic [SLOT_BITS-1:0]    clear_slot;

  // presence window and fetch
  logic [31:0]          window_word [2];
  logic [TAG_BITS-1:0]  window_tag [2];
  logic [1:0]           window_valid;
  logic [1:0]           window_land;
  logic [WORD_BITS-1:0] pointer_word;
  logic [WORD_BITS-1:0] pointer_word_next;   // the word after the word of P
  logic                 word_held_now;
  logic                 word_held_next;
  logic                 fetch_now;
  logic                 fetch_next;
  logic                 fetch_issue;
  logic [WORD_BITS-1:0] fetch_word;
  logic                 fetch_read_valid;
  logic [31:0]          fetch_half [2];
  logic [WORD_BITS-1:0] fetch_land_word;
  logic                 fetch_land_valid;
  logic                 fetch_keep;
  logic                 present_now;

  // heads and loss flags
  logic [15:0] head_seq [4];
  logic [3:0]  head_ahead;
  logic [63:0] head_distance;
  logic [3:0]  overdue_valid;
  logic [63:0] overdue_lead;
  logic [3:0]  passed_now;
  logic [3:0]  passed_next;
  logic [3:0]  far_now;
  logic [3:0]  far_next;
  logic [3:0]  overdue_now;
  logic [3:0]  overdue_next;
  logic [3:0]  at_head;
  logic        held_now;               // a lane holds the slot at P
  logic        claimed_now;
  logic        claimed_next;
  logic        lost_now;
  logic        lost_next;

  // loop
  logic        lost_flag;
  logic        present;                // bitmap[P], registered
  logic        present_next;
  logic        present_hold;
  logic        write_enable;
  logic        window_ready;
  logic        release_allowed;
  logic        skip_allowed;
  logic        release_slot;
  logic        skip;
  logic        advance;
  logic [5:0]  lost_since;
  logic [5:0]  lost_since_total;

  // CLAIM PICK
  // A lane stays masked while its claim is in the check stage, during its ack, and while its
  // previous claim still waits for its presence set or its late count.
  assign pick_request = claim_req & ~lane_reset & ~claim_ack & ~claim_valid
                      & ~({3'b000, stage_valid} << stage_lane);

  always_comb begin
    pick_valid = 1'b0;
    pick_lane = '0;
    for (int offset = 1; offset <= 4; offset++) begin
      logic [1:0] lane;
      lane = pick_last + 2'(offset);
      if (!pick_valid && pick_request[lane]) begin
        pick_valid = 1'b1;
        pick_lane = lane;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_lane <= '0;
      pick_last <= 2'd3;
    end else begin
      stage_valid <= pick_valid;
      if (pick_valid) begin
        stage_lane <= pick_lane;
        pick_last <= pick_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      stage_seq <= claim_seq[16*pick_lane +: 16];
    end
  end

  // PICK-CYCLE PRESENCE READ
  // The slot's bit is read a cycle ahead of the check, with the bitmap write and the return to
  // unset of the pick cycle applied, so the register holds the bit as the check cycle sees it and
  // the 1024:1 read stays off the paths from stage_seq.
  assign pick_slot = claim_seq[16*pick_lane +: SLOT_BITS];

  always_comb begin
    if (write_enable && write_slot == pick_slot) begin
      pick_present = write_value;
    end else if (restart) begin
      pick_present = 1'b0;
    end else begin
      pick_present = bitmap[pick_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      slot_present <= pick_present;
    end
  end

  // CLAIM CHECK
  assign stage_live = stage_valid && !lane_reset[stage_lane];
  assign stage_slot = stage_seq[SLOT_BITS-1:0];

  always_comb begin
    slot_claimed = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (claim_valid[lane] && claim_held_seq[lane][SLOT_BITS-1:0] == stage_slot) begin
        slot_claimed = 1'b1;
      end
    end
  end

  // The slot released in this cycle keeps its presence bit until the end of the cycle and
  // shows in the egress holds from the next one, so rel_seq needs no compare of its own.
  assign slot_held = (hold_valid[0] && hold_seq[SLOT_BITS-1:0] == stage_slot)
                  || (hold_valid[1] && hold_seq[16 +: SLOT_BITS] == stage_slot);
  assign slot_busy = slot_present || slot_claimed || slot_held;

  // Holds of records released before a return to unset still block their slot indices but set
  // no base. Holds end in order, so a count of the old ones is enough.
  assign hold_count = 2'(hold_valid[0]) + 2'(hold_valid[1]);
  assign hold_expected = hold_count_last + 2'(rel_valid_last);
  assign old_holds = (old_holds_last > hold_expected - hold_count) ? old_holds_last - (hold_expected - hold_count) : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count_last <= '0;
      rel_valid_last <= 1'b0;
      old_holds_last <= '0;
    end else begin
      hold_count_last <= hold_count;
      rel_valid_last <= rel_valid;
      old_holds_last <= restart ? hold_count + 2'(rel_valid) : old_holds;
    end
  end

  // Until releases start the base is P.
  always_comb begin
    if (!started) begin
      base = pointer;
    end else if (hold_valid[0] && old_holds == 2'd0) begin
      base = hold_seq[15:0];
    end else if (hold_valid[1] && old_holds == 2'd1) begin
      base = hold_seq[31:16];
    end else if (rel_valid) begin
      base = rel_seq;
    end else begin
      base = pointer;
    end
  end

  assign behind_pointer = seq_ahead(pointer, stage_seq);
  assign beyond_window = seq_diff(stage_seq, base) >= WINDOW;
  assign lower_allowed = !started && seq_diff(highest, stage_seq) < WINDOW;
  assign far_behind = seq_diff(base, stage_seq) > WINDOW && seq_diff(base, stage_seq) < HALF;

  // An overrun counts towards a restart only while every head has fallen behind P, so that
  // nothing can move P. A window held by a stalled egress keeps its heads ahead of P however
  // long eg_ready stays low.
  assign far_ahead = started && !(|head_ahead)
                  && seq_diff(stage_seq, base) > WINDOW && seq_diff(stage_seq, base) < HALF;

  always_comb begin
    if (pointer_valid && behind_pointer && !lower_allowed) begin
      result = LATE;
    end else if (pointer_valid && !behind_pointer && beyond_window) begin
      result = OVERRUN;
    end else if (slot_busy) begin
      result = DUPLICATE;
    end else begin
      result = ACCEPTED;
    end
  end

  assign accept = stage_live && result == ACCEPTED;
  assign pointer_first = accept && !pointer_valid;
  assign pointer_lower = accept && pointer_valid && behind_pointer;
  assign check_late = stage_live && result == LATE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_ack <= '0;
      claim_result <= '0;
      overrun_event <= 1'b0;
      duplicate_event <= 1'b0;
      restart_mark <= '0;
    end else begin
      claim_ack <= {3'b000, stage_live} << stage_lane;
      claim_result <= {4{result}};
      overrun_event <= stage_live && result == OVERRUN;
      duplicate_event <= stage_live && result == DUPLICATE;
      if (stage_live) begin
        restart_mark[stage_lane] <= (result == LATE && far_behind) || (result == OVERRUN && far_ahead);
      end
    end
  end

  // HELD CLAIMS
  assign late_owed = claim_valid & claim_stale & claim_done;

  always_comb begin
    late_grant = '0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (late_owed[lane] && !check_late) begin
        late_grant = 4'b0001 << lane;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_valid <= '0;
      claim_stale <= '0;
      claim_done <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_reset[lane]) begin
          claim_valid[lane] <= 1'b0;
          claim_stale[lane] <= 1'b0;
          claim_done[lane] <= 1'b0;
        end else if (accept && stage_lane == 2'(lane)) begin
          claim_valid[lane] <= 1'b1;
          claim_stale[lane] <= restart;
          claim_done[lane] <= 1'b0;
        end else begin
          if (done_valid[lane] && done_ok[lane] && claim_valid[lane]) begin
            claim_done[lane] <= 1'b1;
          end
          if (done_valid[lane] && !done_ok[lane]) begin
            claim_valid[lane] <= 1'b0;
          end
          if ((set_write && set_lane == 2'(lane)) || late_grant[lane]) begin
            claim_valid[lane] <= 1'b0;
          end
          if (restart) begin
            claim_stale[lane] <= 1'b1;
          end
        end
      end
    end
  end

  // The sequence number loads whatever the result, which keeps the check off its enable; it
  // counts only while the claim is valid.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (stage_valid && stage_lane == 2'(lane) && !claim_valid[lane]) begin
        claim_held_seq[lane] <= stage_seq;
      end
    end
  end

  // RETURN TO UNSET
  // Two ok completions far behind or ahead of the base, with no accepted one between, mean the
  // stream restarted.
  assign done_accepted = done_valid & done_ok & claim_valid & ~claim_stale;
  assign done_far = done_valid & done_ok & ~claim_valid & restart_mark;
  assign far_total = 3'(restart_count) + 3'(done_far[0]) + 3'(done_far[1]) + 3'(done_far[2]) + 3'(done_far[3]);
  assign restart_trigger = !restart && !(|done_accepted) && far_total >= 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_count <= 1'b0;
      restart <= 1'b0;
    end else begin
      restart <= restart_trigger;
      if (restart || restart_trigger || |done_accepted) begin
        restart_count <= 1'b0;
      end else if (|done_far) begin
        restart_count <= 1'b1;
      end
    end
  end

  // PRESENCE SET
  // One set per cycle; a claim that waits keeps its slot, so P cannot pass it.
  assign set_eligible = claim_valid & ~claim_stale & ~lane_reset
                      & (claim_done | (done_valid & done_ok))
                      & ~({3'b000, set_valid} << set_lane);

  always_comb begin
    set_pick = '0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (set_eligible[lane]) begin
        set_pick = 2'(lane);
      end
    end
  end

  assign set_blocked = set_valid && clear_valid && !lane_reset[set_lane] && !restart;
  assign set_write = set_valid && !clear_valid && !lane_reset[set_lane] && !restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
      set_lane <= '0;
    end else if (!set_blocked) begin
      set_valid <= |set_eligible && !restart;
      if (|set_eligible) begin
        set_lane <= set_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!set_blocked && |set_eligible) begin
      set_seq <= claim_held_seq[set_pick];
    end
  end

  // BITMAP
  // One write port. A release clears its bit one cycle after rel_valid, from the clear register,
  // so the decode starts from registers that the loop does not drive. A set due in the clear's
  // cycle waits one cycle; clear_valid is never high twice in a row.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= rel_valid;
    end
  end

  always_ff @(posedge clk) begin
    clear_slot <= rel_seq[SLOT_BITS-1:0];
  end

  assign write_enable = clear_valid || set_write;
  assign write_value = !clear_valid;
  assign write_slot = clear_valid ? clear_slot : set_seq[SLOT_BITS-1:0];

  rsq_release_decoder #(
    .WINDOW_SLOTS (WINDOW_SLOTS)
  ) u_write_decoder (
    .slot    (write_slot),
    .enable  (write_enable),
    .one_hot (write_select)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bitmap <= '0;
    end else begin
      for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
        if (write_select[slot]) begin
          bitmap[slot] <= write_value;
        end else if (restart) begin
          bitmap[slot] <= 1'b0;
        end
      end
    end
  end

  // HEADS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ahead <= '0;
      for (int carrier = 0; carrier < 4; carrier++) begin
        head_seq[carrier] <= '0;
      end
    end else begin
      for (int carrier = 0; carrier < 4; carrier++) begin
        if (restart) begin
          head_ahead[carrier] <= 1'b0;
          head_seq[carrier] <= '0;
        end else if (lane_reset[carrier]) begin
          head_ahead[carrier] <= 1'b0;
        end else if (set_write && set_lane == 2'(carrier)) begin
          head_ahead[carrier] <= 1'b1;
          head_seq[carrier] <= set_seq;
        end else if (advance && at_head[carrier]) begin
          head_ahead[carrier] <= 1'b0;
        end
      end
    end
  end

  for (genvar carrier = 0; carrier < 4; carrier++) begin : g_carrier
    logic [15:0] distance;
    logic [15:0] overdue_distance;

    assign head[16*carrier +: 16] = head_seq[carrier];
    assign distance = seq_diff(head_seq[carrier], pointer);
    assign overdue_distance = seq_diff(overdue_lead[16*carrier +: 16], pointer);
    assign head_distance[16*carrier +: 16] = distance;
    assign at_head[carrier] = distance == 16'd0;

    // Flags for P + 1 come from the same differences, ahead of x + 1 meaning 2 to 32768 ahead of x.
    assign passed_now[carrier] = head_ahead[carrier] && distance != 16'd0 && distance < HALF;
    assign passed_next[carrier] = head_ahead[carrier] && distance > 16'd1 && distance <= HALF;
    assign far_now[carrier] = head_ahead[carrier] && distance >= FAR_LIMIT && distance < HALF;
    assign far_next[carrier] = head_ahead[carrier] && distance > FAR_LIMIT && distance <= HALF;
    assign overdue_now[carrier] = overdue_valid[carrier] && overdue_distance != 16'd0 && overdue_distance < HALF;
    assign overdue_next[carrier] = overdue_valid[carrier] && overdue_distance > 16'd1 && overdue_distance <= HALF;
  end

  // HISTORY AND SKEW
  rsq_release_history #(
    .WINDOW_SLOTS (WINDOW_SLOTS)
  ) u_history (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (restart),
    .head          (head),
    .head_distance (head_distance),
    .ahead         (head_ahead),
    .measure       ({3'b000, set_write} << set_lane),
    .measure_seq   (set_seq),
    .lane_reset    (lane_reset),
    .late          (late_refused),
    .guard         (guard),
    .sample_tick   (sample_tick),
    .overdue_valid (overdue_valid),
    .overdue_lead  (overdue_lead),
    .skew          (skew),
    .skew_valid    (skew_valid)
  );

  // LOSS FLAGS
  // A slot counts as claimed by held and stale claims and by every request. A lane holds its
  // request until the ack, so this covers the claim in the check stage, and P waits at a slot
  // whose claim is decided in this cycle.
  always_comb begin
    held_now = 1'b0;
    claimed_now = 1'b0;
    claimed_next = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (claim_valid[lane] && claim_held_seq[lane][SLOT_BITS-1:0] == pointer[SLOT_BITS-1:0]) begin
        held_now = 1'b1;
      end
      if (claim_valid[lane] && claim_held_seq[lane][SLOT_BITS-1:0] == pointer_plus_one[SLOT_BITS-1:0]) begin
        claimed_next = 1'b1;
      end
      if (claim_req[lane] && claim_seq[16*lane +: SLOT_BITS] == pointer[SLOT_BITS-1:0]) begin
        claimed_now = 1'b1;
      end
      if (claim_req[lane] && claim_seq[16*lane +: SLOT_BITS] == pointer_plus_one[SLOT_BITS-1:0]) begin
        claimed_next = 1'b1;
      end
    end
    claimed_now = claimed_now || held_now;
  end

  assign lost_now = !claimed_now && ((|passed_now && &(passed_now | overdue_now)) || |far_now);
  assign lost_next = !claimed_next && ((|passed_next && &(passed_next | overdue_next)) || |far_next);

  // PRESENCE WINDOW
  // Word k of the bitmap is copied into register k mod 2. Every copy, in the window or on its
  // way there, takes the bitmap write of its cycle, and a word that is not held reads 0.
  function automatic logic window_held(input logic [WORD_BITS-1:0] word);
    window_held = window_valid[word[0]] && window_tag[word[0]] == word[WORD_BITS-1:1];
  endfunction

  function automatic logic fetch_carries(input logic [WORD_BITS-1:0] word);
    fetch_carries = (fetch_read_valid && fetch_word == word) || (fetch_land_valid && fetch_land_word == word);
  endfunction

  function automatic logic [31:0] with_write(input logic [31:0] word, input logic [WORD_BITS-1:0] index);
    with_write = word;
    if (write_enable && write_slot[SLOT_BITS-1:5] == index) begin
      with_write[write_slot[4:0]] = write_value;
    end
  endfunction

  function automatic logic window_bit(input logic [SLOT_BITS-1:0] slot);
    logic [31:0] word;
    word = with_write(window_word[slot[5]], slot[SLOT_BITS-1:5]);
    window_bit = window_held(slot[SLOT_BITS-1:5]) && word[slot[4:0]];
  endfunction

  assign pointer_word = pointer[SLOT_BITS-1:5];
  assign pointer_word_next = pointer_word + 1'b1;

  always_comb begin
    word_held_now = window_held(pointer_word);
    word_held_next = window_held(pointer_word_next);
    window_ready = word_held_now && window_held(pointer_plus_one[SLOT_BITS-1:5]);
    fetch_now = !word_held_now && !fetch_carries(pointer_word);
    fetch_next = !word_held_next && !fetch_carries(pointer_word_next);
    present_now = window_bit(pointer[SLOT_BITS-1:0]);
    present_next = window_bit(pointer_plus_one[SLOT_BITS-1:0]);
  end

  // fetch issue, from P and the tags alone
  assign fetch_issue = pointer_valid && !restart && (fetch_now || fetch_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_read_valid <= 1'b0;
      fetch_land_valid <= 1'b0;
    end else begin
      fetch_read_valid <= fetch_issue;
      fetch_land_valid <= fetch_read_valid && !restart;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      fetch_word <= fetch_now ? pointer_word : pointer_word_next;
    end
  end

  // fetch read, one word from each half of the bitmap
  always_ff @(posedge clk) begin
    if (fetch_read_valid) begin
      fetch_land_word <= fetch_word;
      for (int half = 0; half < 2; half++) begin
        fetch_half[half] <= with_write(bitmap[32 * (half * HALF_WORDS + int'(fetch_word[WORD_BITS-2:0])) +: 32],
                                       {1'(half), fetch_word[WORD_BITS-2:0]});
      end
    end
  end

  // The land is dropped unless its word is still the word of P or the one after, since a word
  // issued before a jump of P could otherwise replace a word of the new P.
  assign fetch_keep = fetch_land_word == pointer_word || fetch_land_word == pointer_word_next;
  assign window_land[0] = fetch_land_valid && fetch_keep && !fetch_land_word[0];
  assign window_land[1] = fetch_land_valid && fetch_keep && fetch_land_word[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= '0;
    end else if (restart) begin
      window_valid <= '0;
    end else begin
      window_valid <= window_valid | window_land;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (window_land[index]) begin
        window_word[index] <= with_write(fetch_half[fetch_land_word[WORD_BITS-1]], fetch_land_word);
        window_tag[index] <= fetch_land_word[WORD_BITS-1:1];
      end else begin
        window_word[index] <= with_write(window_word[index], {window_tag[index], 1'(index)});
      end
    end
  end

  // PRESENCE AT P
  // The bit for P and for P + 1 comes from the window alone, and a claim that moves P loads 0,
  // since its slot's bit is clear. So no bitmap read reaches the loop's registers.
  // Before the start, a word that the window does not yet hold keeps the register, with the
  // bitmap write applied, so that P taken again from a stored fragment reads present.
  always_comb begin
    if (restart || pointer_first || pointer_lower) begin
      present_hold = 1'b0;
    end else if (undo) begin
      present_hold = undo_low.valid && undo_low.stored;
    end else if (word_held_now) begin
      present_hold = present_now;
    end else if (write_enable && write_slot == pointer[SLOT_BITS-1:0]) begin
      present_hold = write_value;
    end else begin
      present_hold = present;
    end
  end

  // RELEASE LOOP
  // The egress sees a release one cycle late, so no release follows another in the next cycle.
  assign release_allowed = started && !restart && rel_ready && !rel_valid;
  assign skip_allowed = started && !restart && lost_flag;

  assign release_slot = present && release_allowed;
  assign skip = !present && skip_allowed;
  assign advance = release_slot || skip;

  always_comb begin
    if (restart || (undo && !undo_low.valid)) begin
      pointer_hold = '0;
    end else if (pointer_first || pointer_lower) begin
      pointer_hold = stage_seq;
    end else if (undo && undo_low.valid) begin
      pointer_hold = undo_pointer;
    end else begin
      pointer_hold = pointer;
    end
  end

  // P + 1 is kept in its own register, so no incrementer stands before the compares for P + 1.
  assign pointer_plus_two = pointer_plus_one + 16'd1;

  always_comb begin
    if (restart || (undo && !undo_low.valid)) begin
      pointer_plus_one_hold = 16'd1;
    end else if (pointer_first || pointer_lower) begin
      pointer_plus_one_hold = stage_seq + 16'd1;
    end else if (undo && undo_low.valid) begin
      pointer_plus_one_hold = undo_pointer + 16'd1;
    end else begin
      pointer_plus_one_hold = pointer_plus_one;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
      pointer_plus_one <= 16'd1;
      lost_flag <= 1'b0;
      present <= 1'b0;
    end else begin
      pointer <= advance ? pointer_plus_one : pointer_hold;
      pointer_plus_one <= advance ? pointer_plus_two : pointer_plus_one_hold;
      lost_flag <= advance ? lost_next : lost_now;
      present <= advance ? present_next : present_hold;
    end
  end

  // RELEASE AND SKIP OUTPUTS
  // rel_seq and rel_lost_before load every cycle and count only with rel_valid, and the skip
  // counts come from the registered lost_event; this keeps advance's fanout small.
  assign lost_since_total = (lost_since == 6'd63) ? lost_since : lost_since + 6'(lost_event);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      rel_seq <= '0;
      rel_lost_before <= '0;
      lost_since <= '0;
      lost_event <= 1'b0;
      lost_count <= '0;
    end else begin
      rel_valid <= release_slot;
      rel_seq <= pointer;
      rel_lost_before <= lost_since_total;
      lost_event <= skip;
      lost_since <= rel_valid ? 6'd0 : lost_since_total;
      if (lost_event) begin
        lost_count <= lost_count + 32'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_event <= 1'b0;
      late_refused <= '0;
    end else begin
      late_event <= check_late || |late_grant;
      late_refused <= {3'b000, check_late && !head_ahead[stage_lane]} << stage_lane;
    end
  end

  // POINTER STATE AND START
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_valid <= 1'b0;
      started <= 1'b0;
      stored_once <= '0;
      start_samples <= '0;
    end else if (restart) begin
      pointer_valid <= 1'b0;
      started <= 1'b0;
      stored_once <= '0;
      start_samples <= '0;
    end else begin
      if (pointer_first) begin
        pointer_valid <= 1'b1;
      end
      if (set_write) begin
        stored_once[set_lane] <= 1'b1;
      end
      // A start waits for a cycle without a pointer move, so the loss flag matches P, for both
      // words in the window, and until every fragment that could still move P has passed its
      // CRC or failed.
      if (pointer_valid && !pointer_lower && !undo_pending && !(|claim_failed) && !held_now
          && word_held_now && word_held_next && (&stored_once || start_samples == START_SAMPLES)) begin
        started <= 1'b1;
      end
      if (pointer_valid && !started && sample_tick && start_samples != START_SAMPLES) begin
        start_samples <= start_samples + 6'd1;
      end
      if (undo && !undo_low.valid) begin
        pointer_valid <= 1'b0;
        start_samples <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pointer_first || (accept && seq_ahead(stage_seq, highest))) begin
      highest <= stage_seq;
    end else if (undo && undo_high.valid) begin
      highest <= pointer + 16'(undo_high.offset);
    end
  end

  // START STATE AFTER A FAILED FRAGMENT
  // Headers move P and the highest number before their CRC is known. A failed completion, or a
  // soft reset that drops the claim, before the start has both taken again from what is left: the stored fragments and the claims still
  // held. All of them lie from P to less than W ahead of it, so their offsets from P order them
  // and carry them. One member a cycle is compared, the stored range first and then the four
  // claims, and a claim check, a presence set or a failure restarts the walk, so the members
  // cannot change under it.
  assign claim_failed = ((done_valid & ~done_ok) | lane_reset) & claim_valid & ~claim_stale;
  assign member_change = stage_valid || set_valid || |claim_failed;
  assign undo = undo_pending && walk_index == 3'd5 && !member_change && !restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      undo_pending <= 1'b0;
    end else if (restart) begin
      undo_pending <= 1'b0;
    end else if (|claim_failed && !started) begin
      undo_pending <= 1'b1;
    end else if (undo) begin
      undo_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_any <= 1'b0;
    end else if (restart) begin
      stored_any <= 1'b0;
    end else if (set_write) begin
      stored_any <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (set_write && (!stored_any || seq_ahead(stored_low, set_seq))) begin
      stored_low <= set_seq;
    end
    if (set_write && (!stored_any || seq_ahead(set_seq, stored_high))) begin
      stored_high <= set_seq;
    end
  end

  function automatic member_t lower_of(input member_t first, input member_t second);
    if (first.valid && (!second.valid || first.offset <= second.offset)) begin
      lower_of = first;
    end else begin
      lower_of = second;
    end
  endfunction

  function automatic member_t higher_of(input member_t first, input member_t second);
    if (first.valid && (!second.valid || first.offset >= second.offset)) begin
      higher_of = first;
    end else begin
      higher_of = second;
    end
  endfunction

  always_comb begin
    if (walk_index == 3'd0) begin
      walk_valid = stored_any;
      walk_low_seq = stored_low;
      walk_high_seq = stored_high;
    end else begin
      walk_valid = claim_valid[walk_index[1:0] - 2'd1] && !claim_stale[walk_index[1:0] - 2'd1];
      walk_low_seq = claim_held_seq[walk_index[1:0] - 2'd1];
      walk_high_seq = walk_low_seq;
    end
    walk_member_low.valid = walk_valid;
    walk_member_low.stored = walk_index == 3'd0;
    walk_member_low.offset = SLOT_BITS'(walk_low_seq - pointer);
    walk_member_high.valid = walk_valid;
    walk_member_high.stored = 1'b0;
    walk_member_high.offset = SLOT_BITS'(walk_high_seq - pointer);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_index <= '0;
      undo_low.valid <= 1'b0;
      undo_high.valid <= 1'b0;
    end else if (!undo_pending || member_change) begin
      walk_index <= '0;
      undo_low.valid <= 1'b0;
      undo_high.valid <= 1'b0;
    end else if (walk_index != 3'd5) begin
      walk_index <= walk_index + 3'd1;
      undo_low.valid <= lower_of(walk_member_low, undo_low).valid;
      undo_high.valid <= higher_of(walk_member_high, undo_high).valid;
    end
  end

  always_ff @(posedge clk) begin
    if (undo_pending && !member_change && walk_index != 3'd5) begin
      undo_low.stored <= lower_of(walk_member_low, undo_low).stored;
      undo_low.offset <= lower_of(walk_member_low, undo_low).offset;
      undo_high.offset <= higher_of(walk_member_high, undo_high).offset;
    end
  end

  assign undo_pointer = pointer + 16'(undo_low.offset);

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) !(set_write && seq_ahead(pointer, set_seq)));
  assert property (@(posedge clk) disable iff (!rst_n) present == bitmap[pointer[SLOT_BITS-1:0]]);
  assert property (@(posedge clk) disable iff (!rst_n) pointer_plus_one == pointer + 16'd1);
  assert property (@(posedge clk) disable iff (!rst_n) !(accept && stage_valid && claim_valid[stage_lane]));
  assert property (@(posedge clk) disable iff (!rst_n) stage_valid |-> slot_present == bitmap[stage_slot]);

  // presence window and fetch
  for (genvar index = 0; index < 2; index++) begin : g_window_check
    assert property (@(posedge clk) disable iff (!rst_n)
      window_valid[index] |-> window_word[index] == bitmap[32 * {window_tag[index], 1'(index)} +: 32]);
    assert property (@(posedge clk) disable iff (!rst_n)
      fetch_land_valid |-> fetch_half[index] == bitmap[32 * (index * HALF_WORDS + int'(fetch_land_word[WORD_BITS-2:0])) +: 32]);
  end

  assert property (@(posedge clk) disable iff (!rst_n) started |-> window_ready);
  assert property (@(posedge clk) disable iff (!rst_n)
    fetch_read_valid |-> !window_held(fetch_word) && !(fetch_land_valid && fetch_land_word == fetch_word));
  assert property (@(posedge clk) disable iff (!rst_n)
    |window_land |-> fetch_land_word == pointer[SLOT_BITS-1:5] || fetch_land_word == WORD_BITS'(pointer[SLOT_BITS-1:5] + 1'b1));

  // late clear
  assert property (@(posedge clk) disable iff (!rst_n) clear_valid == $past(rel_valid));
  assert property (@(posedge clk) disable iff (!rst_n) clear_valid |-> clear_slot == $past(rel_seq[SLOT_BITS-1:0]));
  assert property (@(posedge clk) disable iff (!rst_n) clear_valid |-> bitmap[clear_slot] || $past(restart));
  assert property (@(posedge clk) disable iff (!rst_n)
    clear_valid && pointer_valid |-> clear_slot != pointer[SLOT_BITS-1:0] && clear_slot != pointer_plus_one[SLOT_BITS-1:0]);
  for (genvar lane = 0; lane < 4; lane++) begin : g_clear_check
    assert property (@(posedge clk) disable iff (!rst_n)
      clear_valid && claim_valid[lane] |-> claim_held_seq[lane][SLOT_BITS-1:0] != clear_slot);
  end
  assert property (@(posedge clk) disable iff (!rst_n) clear_valid && set_valid |-> set_seq[SLOT_BITS-1:0] != clear_slot);
  assert property (@(posedge clk) disable iff (!rst_n)
    stage_live && bitmap[stage_slot] && ((rel_valid && stage_slot == rel_seq[SLOT_BITS-1:0]) || (clear_valid && stage_slot == clear_slot))
    |-> result == LATE || result == OVERRUN);
  assert property (@(posedge clk) disable iff (!rst_n) set_blocked |=> set_write || restart || lane_reset[set_lane]);

  // Each set bit belongs to a slot from P to less than W ahead of the base, apart from the last
  // release until its clear. The sequence number of each set is kept here for the check alone.
  logic [15:0] bit_seq [WINDOW_SLOTS];
  logic        bit_misplaced;

  always_ff @(posedge clk) begin
    if (set_write) begin
      bit_seq[set_seq[SLOT_BITS-1:0]] <= set_seq;
    end
  end

  always_comb begin
    bit_misplaced = 1'b0;
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      if (bitmap[slot] && !(rel_valid && rel_seq[SLOT_BITS-1:0] == SLOT_BITS'(slot))
          && !(clear_valid && clear_slot == SLOT_BITS'(slot))) begin
        if (!pointer_valid || seq_ahead(pointer, bit_seq[slot]) || seq_diff(bit_seq[slot], base) >= WINDOW) begin
          bit_misplaced = 1'b1;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !bit_misplaced);

endmodule
