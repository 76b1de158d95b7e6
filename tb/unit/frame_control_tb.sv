// Unit testbench of frame_control
`timescale 1ns / 1ps

module frame_control_tb;

  localparam realtime CORE_HALF = 4.158;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CORE_HALF) clk = !clk;

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Random sources
  // The streams, the writers' timing, the dispatcher and the collector each
  // draw from their own state, so that the order in which the simulator
  // runs processes within a cycle cannot change a round. A random round
  // seeds all four from its stream state and can be run alone again with
  // +round and +seed.
  localparam int STREAM = 0;
  localparam int TIMING = 1;
  localparam int DISPATCH = 2;
  localparam int COLLECT = 3;

  int unsigned random_state [4] = '{32'h9e37_79b9, 32'h85eb_ca6b, 32'hc2b2_ae35, 32'h27d4_eb2f};

  function automatic int unsigned random_next(input int source);
    random_state[source] ^= random_state[source] << 13;
    random_state[source] ^= random_state[source] >> 17;
    random_state[source] ^= random_state[source] << 5;
    return random_state[source];
  endfunction

  function automatic int random_range(input int source, input int low, input int high);
    return low + int'(random_next(source) % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int source, input int percent);
    return (random_next(source) % 100) < 32'(percent);
  endfunction

  // Device
  logic        front_open_pulse = 1'b0;
  logic        front_open_slot = 1'b0;
  logic        front_marker_pulse = 1'b0;
  logic [15:0] front_marker_number = '0;
  logic        front_marker_slot = 1'b0;
  logic [1:0]  front_slot_free;
  logic        back_open_pulse = 1'b0;
  logic        back_open_slot = 1'b0;
  logic        back_marker_pulse = 1'b0;
  logic [15:0] back_marker_number = '0;
  logic        back_marker_slot = 1'b0;
  logic [1:0]  back_slot_free;
  logic        match_valid;
  logic        match_front_slot;
  logic        match_back_slot;
  logic [1:0]  match_tag;
  logic        match_ready;
  logic        frame_loaded = 1'b0;
  logic        trailer_valid;
  logic [1:0]  trailer_tag;
  logic [15:0] trailer_number;
  logic        trailer_unmatched;
  logic        trailer_ready;
  logic        front_unexpected;
  logic        back_unexpected;
  logic        front_freed;
  logic [1:0]  back_freed;
  logic [15:0] front_passed;
  logic [15:0] back_passed;

  frame_control u_frame_control (.*);

  // Model of the pairing rules, from the design specification (Frames on
  // each side, Pairing frames). It is stepped in the device's cycles. A
  // marker takes effect in the cycle of its pulse, and frames are decided
  // only in cycles without one: the oldest front frame when the device hands
  // over its trailer, which the model checks against its own decision, and
  // the oldest back frame in any such cycle. A restart that meets a decision
  // still due is therefore judged on the state the device sees.
  typedef struct packed {
    logic [15:0] number;
    logic        released;
  } model_frame_t;

  typedef struct packed {
    logic [15:0] number;
    logic        unmatched;
  } model_trailer_t;

  // Numberings of the markers, counted from 0 at the start of a stream and
  // up by one at each restart. Corrupted markers, and those of a scenario
  // that numbers none, carry CORRUPTED, and a run of discarded frames
  // carries EXTRA.
  localparam int CORRUPTED = -1;
  localparam int EXTRA = -2;

  logic [15:0]    front_markers[$];
  logic [15:0]    back_markers[$];
  int             front_numberings[$];
  int             back_numberings[$];
  int             front_marker_numbering = CORRUPTED;
  int             back_marker_numbering = CORRUPTED;
  model_frame_t   model_front[$];
  logic [15:0]    model_back[$];
  logic [15:0]    model_matches[$];
  bit             model_front_started;
  bit             model_back_started;
  logic [15:0]    model_front_expected;
  logic [15:0]    model_back_expected;
  bit             model_front_passed_valid;
  bit             model_back_passed_valid;
  logic [15:0]    model_front_passed;
  logic [15:0]    model_back_passed;
  int             model_front_accepted;
  int             model_back_accepted;
  int             model_front_owed;
  int             model_back_owed;
  int             model_front_run;
  int             model_back_run;
  bit             model_front_after_unexpected;
  bit             model_back_after_unexpected;
  logic [15:0]    model_front_latest;
  logic [15:0]    model_back_latest;
  bit             model_front_kept_valid;
  bit             model_back_kept_valid;
  logic [15:0]    model_front_kept;
  logic [15:0]    model_back_kept;
  bit             model_front_far;
  bit             model_back_far;
  logic [15:0]    model_front_skip;
  logic [15:0]    model_back_skip;
  logic [15:0]    model_front_tally;
  logic [15:0]    model_back_tally;
  logic [15:0]    model_front_count;
  logic [15:0]    model_back_count;
  bit             model_front_lower_valid;
  bit             model_back_lower_valid;
  logic [15:0]    model_front_lower;
  logic [15:0]    model_back_lower;
  int             model_front_passed_numbering;
  int             model_back_passed_numbering;
  int             model_front_kept_numbering;
  int             model_back_kept_numbering;
  bit             model_return_crossed;
  bit             model_front_unanswered;
  bit             model_back_unanswered;
  int             model_front_entered[$];
  int             model_back_entered[$];
  int             model_count [4];

  // Causes of rounds that the rules leave unrecoverable, the first that
  // applies. The model finds the first five as the markers come. The others
  // show in the numberings that each side's restarts entered and in the
  // numberings of the frames matched. A restart frees only the other side's
  // frames after its own number, so a held frame at that number of an
  // older numbering can meet the restart's frame.
  localparam int CAUSES = 10;
  localparam int NOT_WITHDRAWN = 0;
  localparam int EXTRA_COUNTED = 1;
  localparam int KEPT_ENDED = 2;
  localparam int CORRUPTED_BASE = 3;
  localparam int CROSS_ANSWER = 4;
  localparam int PAIR_BELOW = 5;
  localparam int TAKEN_FOR_RETURN = 6;
  localparam int MIDDLE_NUMBERING = 7;
  localparam int OWN_NUMBER_KEPT = 8;
  localparam int ONE_SIDED = 9;

  string          cause_name [CAUSES] = '{
    "restarts not withdrawn since the other side restarted first",
    "returns or withdrawals missed for extra markers in a tally",
    "kept numbers ended by a corrupted passed of the other side",
    "corrupted pairs below a corrupted passed",
    "restarts answered by a restart of another numbering",
    "other corrupted pairs below passed kept as restarts",
    "restarts taken for returns",
    "frames of a middle numbering matched",
    "frames at a restart's own number matched across numberings",
    "restarts hidden wholly on one side"
  };

  // A restart that may still be withdrawn, with what it changed
  typedef struct packed {
    bit          pending;
    bit          blocked;
    logic [15:0] passed;
    logic [15:0] tally;
    int          own_owed;
    int          other_owed;
    logic [15:0] own_latest;
    int          own_latest_numbering;
    bit          own_unanswered;
    bit          other_unanswered;
    int          extras;
    bit          corrupted;
  } model_withdrawal_t;

  model_withdrawal_t model_front_withdrawal;
  model_withdrawal_t model_back_withdrawal;

  // Streams that defeat the tallies or the answering of restarts, found
  // from the numberings of the random rounds. Extra markers raise a tally,
  // a corrupted passed is a wrong base for one, and a corrupted passed of
  // the other side ends a kept number early.
  int                model_front_extras;
  int                model_back_extras;
  int                model_front_kept_extras;
  int                model_back_kept_extras;
  bit                model_front_kept_early;
  bit                model_back_kept_early;
  int                model_front_latest_numbering;
  int                model_back_latest_numbering;
  bit                model_cause_seen [CAUSES];

  localparam int FRONT_QUEUE = 8;
  localparam int OWED_LIMIT = 7;
  localparam logic [15:0] NEAR = 16'd256;
  localparam int ROUNDS = 400;

  localparam int FRONT_UNEXPECTED = 0;
  localparam int BACK_UNEXPECTED = 1;
  localparam int FRONT_FREED = 2;
  localparam int BACK_FREED = 3;

  // Situations reached, counted by the model
  localparam int SITUATIONS = 30;
  localparam int BEHIND_HELD = 0;
  localparam int LONG_RUN = 1;
  localparam int QUEUE_RELEASE = 2;
  localparam int RESTARTS = 3;
  localparam int DOUBLE_RESTART = 4;
  localparam int OWED_SET = 5;
  localparam int OWED_MORE = 6;
  localparam int OWED_AT_LIMIT = 7;
  localparam int PAID = 8;
  localparam int PAID_STILL_OWING = 9;
  localparam int OWED_TO_COME = 10;
  localparam int OWED_FRONT = 11;
  localparam int OWED_BACK = 12;
  localparam int SECOND_MARKER = 13;
  localparam int RESTART_MEETS_MARKER = 14;
  localparam int BOTH_RESTART = 15;
  localparam int BOTH_RESTART_OWED = 16;
  localparam int OWED_NOT_PASSED = 17;
  localparam int ANSWERED = 18;
  localparam int ANSWERED_NO_COUNT = 19;
  localparam int HIDDEN = 20;
  localparam int SKIPS = 21;
  localparam int RETURNS = 22;
  localparam int KEEPING = 23;
  localparam int MOVED = 24;
  localparam int ANSWERED_NEAR = 25;
  localparam int BELOW_TALLY = 26;
  localparam int AHEAD = 27;
  localparam int WITHDRAWN = 28;
  localparam int WITHDRAWAL_BLOCKED = 29;

  string situation_name [SITUATIONS] = '{
    "discarded front frames behind a held frame",
    "runs of 4 or more of them",
    "queue releases",
    "restarts",
    "second restarts of a side before the other side's restart",
    "counts set by a restart",
    "counts raised by a restart",
    "restarts past a count of seven",
    "owed restarts made",
    "restart frames freed while still owing",
    "counts raised with old frames still to come",
    "front frames freed at their markers while owing",
    "back frames freed at their markers while owing",
    "restarts at a second accepted marker ahead of the other side, no count",
    "restarts meeting an accepted marker of the other side",
    "restarts of both sides in one cycle",
    "restarts of both sides in one cycle with a count owed",
    "counts set by a restart to a number that the other side has not passed",
    "restarts answering the other side's latest restart",
    "answering restarts with neither side owing, no count",
    "hidden restarts",
    "skips",
    "returns",
    "restarts that keep the other side's held frames",
    "restarts with a number moved by lost markers",
    "restarts answering one apart",
    "restarts below the tally after a near skip",
    "corrupted numbers ahead of a kept number",
    "restarts withdrawn",
    "restarts not withdrawn since the other side restarted first"
  };

  int situation [SITUATIONS];
  int situation_total [SITUATIONS];
  int run_length = 0;

  function automatic bit at_or_after(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return !difference[15];
  endfunction

  function automatic bit after(input logic [15:0] a, input logic [15:0] b);
    return at_or_after(a, b) && (a != b);
  endfunction

  // Across the sides a difference of exactly 32768 makes the back number the later one
  function automatic bit back_at_or_after(input logic [15:0] back, input logic [15:0] front);
    logic [15:0] difference;
    difference = back - front;
    return !difference[15] || (difference == 16'h8000);
  endfunction

  function automatic bit back_after(input logic [15:0] back, input logic [15:0] front);
    return back_at_or_after(back, front) && (back != front);
  endfunction

  function automatic bit front_after(input logic [15:0] front, input logic [15:0] back);
    return !back_at_or_after(back, front);
  endfunction

  // A marker that goes back while a number is kept returns when it is after
  // the kept number and no more than NEAR after the tally, and after a near
  // skip also at or after the tally
  function automatic bit returns_to(input logic [15:0] number, input logic [15:0] kept, input logic [15:0] tally, input bit far);
    return after(number, kept) && !after(number, tally + NEAR) && (far || at_or_after(number, tally));
  endfunction

  // The next accepted marker after a restart withdraws it when it is after
  // the passed from before the restart and from the tally to NEAR after it
  function automatic bit old_numbering_at(input logic [15:0] number, input logic [15:0] passed, input logic [15:0] tally);
    return after(number, passed) && at_or_after(number, tally) && !after(number, tally + NEAR);
  endfunction

  // Restart numbers that answer each other
  function automatic bit near(input logic [15:0] a, input logic [15:0] b);
    return (a == b) || (a == b + 16'd1) || (b == a + 16'd1);
  endfunction

  function automatic int model_partner(input logic [15:0] number);
    int partner;
    partner = -1;
    foreach (model_back[b]) begin
      if ((partner < 0) && (model_back[b] == number)) begin
        partner = b;
      end
    end
    return partner;
  endfunction

  function automatic int model_held_front(input int from);
    int held;
    held = 0;
    foreach (model_front[f]) begin
      if ((f >= from) && !model_front[f].released) begin
        held++;
      end
    end
    return held;
  endfunction

  function automatic bit model_front_carries(input logic [15:0] number);
    bit carried;
    carried = 1'b0;
    foreach (model_front[f]) begin
      if (!model_front[f].released && (model_front[f].number == number)) begin
        carried = 1'b1;
      end
    end
    return carried;
  endfunction

  task automatic model_reset();
    model_front.delete();
    model_back.delete();
    model_matches.delete();
    model_front_started = 1'b0;
    model_back_started = 1'b0;
    model_front_passed_valid = 1'b0;
    model_back_passed_valid = 1'b0;
    model_front_passed = '0;
    model_back_passed = '0;
    model_front_accepted = 0;
    model_back_accepted = 0;
    model_front_owed = 0;
    model_back_owed = 0;
    model_front_run = 0;
    model_back_run = 0;
    model_front_after_unexpected = 1'b0;
    model_back_after_unexpected = 1'b0;
    model_front_latest = '0;
    model_back_latest = '0;
    model_front_unanswered = 1'b0;
    model_back_unanswered = 1'b0;
    model_front_kept_valid = 1'b0;
    model_back_kept_valid = 1'b0;
    model_front_kept = '0;
    model_back_kept = '0;
    model_front_far = 1'b0;
    model_back_far = 1'b0;
    model_front_skip = '0;
    model_back_skip = '0;
    model_front_tally = '0;
    model_back_tally = '0;
    model_front_count = '0;
    model_back_count = '0;
    model_front_withdrawal = '0;
    model_back_withdrawal = '0;
    model_front_extras = 0;
    model_back_extras = 0;
    model_front_kept_extras = 0;
    model_back_kept_extras = 0;
    model_front_kept_early = 1'b0;
    model_back_kept_early = 1'b0;
    model_front_latest_numbering = CORRUPTED;
    model_back_latest_numbering = CORRUPTED;
    for (int i = 0; i < CAUSES; i++) begin
      model_cause_seen[i] = 1'b0;
    end
    model_front_lower_valid = 1'b0;
    model_back_lower_valid = 1'b0;
    model_front_lower = '0;
    model_back_lower = '0;
    model_front_passed_numbering = -1;
    model_back_passed_numbering = -1;
    model_front_kept_numbering = -1;
    model_back_kept_numbering = -1;
    model_return_crossed = 1'b0;
    model_front_entered.delete();
    model_back_entered.delete();
    for (int i = 0; i < 4; i++) begin
      model_count[i] = 0;
    end
    for (int i = 0; i < SITUATIONS; i++) begin
      situation[i] = 0;
    end
    run_length = 0;
  endtask

  // The oldest front frame leaves with the trailer that the device hands
  // over. Gives the index of its back partner, or -1.
  task automatic model_trailer(input logic [15:0] number, input logic unmatched, output int partner);
    model_frame_t head;
    bit free;
    partner = -1;
    if (model_front.size() == 0) begin
      fail($sformatf("trailer %0d unmatched %0d, the model holds no front frame", number, unmatched));
    end else begin
      head = model_front.pop_front();
      partner = head.released ? -1 : model_partner(head.number);
      free = head.released || ((partner < 0) && model_back_passed_valid && back_at_or_after(model_back_passed, head.number));
      if (head.number != number) begin
        fail($sformatf("trailer %0d unmatched %0d, the model's oldest front frame is %0d", number, unmatched, head.number));
      end else if ((partner < 0) && !free) begin
        fail($sformatf("trailer %0d unmatched %0d while the model holds the frame", number, unmatched));
      end else if (unmatched != (partner < 0)) begin
        fail($sformatf("trailer %0d unmatched %0d, the model gives unmatched %0d", number, unmatched, partner < 0));
      end
      if (partner >= 0) begin
        model_matches.push_back(head.number);
        model_back.delete(partner);
      end else begin
        model_count[FRONT_FREED]++;
      end
    end
  endtask

  // Owed restarts of a side that steps alone in its cycle, by a restart or
  // a hidden restart. A count is due once the other side has passed a
  // number, its marker of the same cycle included, and at the stepping
  // side's second accepted marker only if that number is at or after the
  // side's first marker.
  task automatic model_owe(inout int own, inout int other, input bit answers, input bit count_due, input bit second_marker, input bit not_passed, input bit other_to_come);
    if (own != 0) begin
      own--;
      situation[PAID]++;
      situation[PAID_STILL_OWING] += int'(own != 0);
    end else if (other != 0) begin
      situation[OWED_MORE]++;
      situation[OWED_AT_LIMIT] += int'(other == OWED_LIMIT);
      situation[OWED_TO_COME] += int'(other_to_come);
      if (other < OWED_LIMIT) begin
        other++;
      end
    end else if (answers) begin
      situation[ANSWERED_NO_COUNT]++;
    end else if (count_due) begin
      other = 1;
      situation[OWED_SET]++;
      situation[OWED_TO_COME] += int'(other_to_come);
      situation[OWED_NOT_PASSED] += int'(not_passed);
    end else if (second_marker) begin
      situation[SECOND_MARKER]++;
    end
  endtask

  task automatic model_markers();
    bit          front_accept;
    bit          back_accept;
    bit          front_goes_back;
    bit          back_goes_back;
    bit          front_return;
    bit          back_return;
    bit          front_skip;
    bit          back_skip;
    bit          front_restart;
    bit          back_restart;
    bit          front_hidden;
    bit          back_hidden;
    bit          front_step;
    bit          back_step;
    bit          front_old_numbering;
    bit          back_old_numbering;
    bit          front_withdraw;
    bit          back_withdraw;
    bit          front_ahead;
    bit          back_ahead;
    logic [15:0] front_reach;
    logic [15:0] back_reach;
    int          front_reach_numbering;
    int          back_reach_numbering;
    bit          front_extra;
    bit          back_extra;
    model_withdrawal_t front_saved;
    model_withdrawal_t back_saved;
    bit          front_answers;
    bit          back_answers;
    bit          same_number;
    bit          front_frees;
    bit          back_frees;
    bit          front_keeps;
    bit          back_keeps;
    bit          front_count_due;
    bit          back_count_due;
    bit          front_stale;
    bit          back_stale;
    bit          front_passed_valid;
    bit          back_passed_valid;
    logic [15:0] front_passed_next;
    logic [15:0] back_passed_next;
    logic [15:0] front_number;
    logic [15:0] back_number;
    logic [15:0] front_restart_number;
    logic [15:0] back_restart_number;
    int          front_owed;
    int          back_owed;

    front_number = front_marker_number;
    back_number = back_marker_number;
    front_extra = front_marker_pulse && (front_marker_numbering == EXTRA);
    back_extra = back_marker_pulse && (back_marker_numbering == EXTRA);

    // A number kept from before a skip ends once the other side has reached
    // the skip's marker or the latest marker ahead. A side that keeps a
    // number after a far skip counts as at its kept number.
    front_reach = (model_front_kept_valid && model_front_far) ? model_front_kept : model_front_passed;
    back_reach = (model_back_kept_valid && model_back_far) ? model_back_kept : model_back_passed;
    front_reach_numbering = (model_front_kept_valid && model_front_far) ? model_front_kept_numbering : model_front_passed_numbering;
    back_reach_numbering = (model_back_kept_valid && model_back_far) ? model_back_kept_numbering : model_back_passed_numbering;
    if (model_front_kept_valid && model_back_passed_valid && back_at_or_after(back_reach, model_front_skip)) begin
      model_front_kept_valid = 1'b0;
      model_front_kept_early = back_reach_numbering < 0;
    end
    if (model_back_kept_valid && model_front_passed_valid && !back_after(model_back_skip, front_reach)) begin
      model_back_kept_valid = 1'b0;
      model_back_kept_early = front_reach_numbering < 0;
    end

    // Skips, numbers ahead, returns, withdrawals and restarts. The tallies
    // count this cycle's marker.
    front_accept = front_marker_pulse && (!model_front_started || (front_number == model_front_expected));
    back_accept = back_marker_pulse && (!model_back_started || (back_number == model_back_expected));
    front_goes_back = front_accept && model_front_passed_valid && !after(front_number, model_front_passed);
    back_goes_back = back_accept && model_back_passed_valid && !after(back_number, model_back_passed);
    front_skip = front_accept && model_front_passed_valid && after(front_number, model_front_passed + 16'd1);
    back_skip = back_accept && model_back_passed_valid && after(back_number, model_back_passed + 16'd1);
    front_ahead = (front_skip || front_goes_back) && model_front_kept_valid && after(front_number, model_front_tally + 16'd1 + NEAR);
    back_ahead = (back_skip || back_goes_back) && model_back_kept_valid && after(back_number, model_back_tally + 16'd1 + NEAR);
    front_return = front_goes_back && model_front_kept_valid && !front_ahead && returns_to(front_number, model_front_kept, model_front_tally + 16'd1, model_front_far);
    back_return = back_goes_back && model_back_kept_valid && !back_ahead && returns_to(back_number, model_back_kept, model_back_tally + 16'd1, model_back_far);
    front_old_numbering = front_accept && model_front_withdrawal.pending && old_numbering_at(front_number, model_front_withdrawal.passed, model_front_withdrawal.tally + 16'd1);
    back_old_numbering = back_accept && model_back_withdrawal.pending && old_numbering_at(back_number, model_back_withdrawal.passed, model_back_withdrawal.tally + 16'd1);

    // A restart or hidden restart of the other side in the same cycle rules
    // out a withdrawal, judged on the counts from before it
    front_restart = front_goes_back && !front_return && !front_ahead;
    back_restart = back_goes_back && !back_return && !back_ahead;
    front_hidden = front_accept && model_front_after_unexpected && (model_front_owed != 0) && !front_goes_back && !front_ahead && !front_old_numbering && back_at_or_after(model_back_latest, front_number);
    back_hidden = back_accept && model_back_after_unexpected && (model_back_owed != 0) && !back_goes_back && !back_ahead && !back_old_numbering && !back_after(back_number, model_front_latest);
    front_withdraw = front_old_numbering && !model_front_withdrawal.blocked && !back_restart && !back_hidden;
    back_withdraw = back_old_numbering && !model_back_withdrawal.blocked && !front_restart && !front_hidden;
    front_restart &= !front_withdraw;
    back_restart &= !back_withdraw;
    front_restart_number = model_front_lower_valid ? model_front_lower : front_number;
    back_restart_number = model_back_lower_valid ? model_back_lower : back_number;
    front_passed_valid = model_front_passed_valid || front_accept;
    back_passed_valid = model_back_passed_valid || back_accept;
    front_passed_next = front_accept ? front_number : model_front_passed;
    back_passed_next = back_accept ? back_number : model_back_passed;

    // Returns and withdrawals that extra markers, a corrupted base or a kept
    // number ended early hid
    if ((front_restart && model_front_kept_valid && returns_to(front_number, model_front_kept, model_front_tally + 16'd1 - 16'(model_front_kept_extras), model_front_far)) || (back_restart && model_back_kept_valid && returns_to(back_number, model_back_kept, model_back_tally + 16'd1 - 16'(model_back_kept_extras), model_back_far))) begin
      model_cause_seen[EXTRA_COUNTED] = 1'b1;
    end
    if (front_accept && model_front_withdrawal.pending && !front_old_numbering && old_numbering_at(front_number, model_front_withdrawal.passed, model_front_withdrawal.tally + 16'd1 - 16'(model_front_withdrawal.extras))) begin
      model_cause_seen[EXTRA_COUNTED] = 1'b1;
    end
    if (back_accept && model_back_withdrawal.pending && !back_old_numbering && old_numbering_at(back_number, model_back_withdrawal.passed, model_back_withdrawal.tally + 16'd1 - 16'(model_back_withdrawal.extras))) begin
      model_cause_seen[EXTRA_COUNTED] = 1'b1;
    end
    if ((front_restart && model_front_kept_early && returns_to(front_number, model_front_kept, model_front_tally + 16'd1 - 16'(model_front_kept_extras), model_front_far)) || (back_restart && model_back_kept_early && returns_to(back_number, model_back_kept, model_back_tally + 16'd1 - 16'(model_back_kept_extras), model_back_far))) begin
      model_cause_seen[KEPT_ENDED] = 1'b1;
    end
    if ((front_accept && model_front_withdrawal.pending && !front_old_numbering && model_front_withdrawal.corrupted) || (back_accept && model_back_withdrawal.pending && !back_old_numbering && model_back_withdrawal.corrupted)) begin
      model_cause_seen[CORRUPTED_BASE] = 1'b1;
    end

    // A withdrawn restart gives back the counts and latest restarts from
    // before it, and the rest of the cycle is judged on them
    if (front_withdraw) begin
      model_front_owed = model_front_withdrawal.own_owed;
      model_back_owed = model_front_withdrawal.other_owed;
      model_front_latest = model_front_withdrawal.own_latest;
      model_front_latest_numbering = model_front_withdrawal.own_latest_numbering;
      model_front_unanswered = model_front_withdrawal.own_unanswered;
      model_back_unanswered = model_front_withdrawal.other_unanswered;
      void'(model_front_entered.pop_back());
    end
    if (back_withdraw) begin
      model_back_owed = model_back_withdrawal.own_owed;
      model_front_owed = model_back_withdrawal.other_owed;
      model_back_latest = model_back_withdrawal.own_latest;
      model_back_latest_numbering = model_back_withdrawal.own_latest_numbering;
      model_back_unanswered = model_back_withdrawal.own_unanswered;
      model_front_unanswered = model_back_withdrawal.other_unanswered;
      void'(model_back_entered.pop_back());
    end
    situation[WITHDRAWN] += int'(front_withdraw) + int'(back_withdraw);
    situation[WITHDRAWAL_BLOCKED] += int'(front_old_numbering && !front_withdraw) + int'(back_old_numbering && !back_withdraw);
    if ((front_old_numbering && !front_withdraw) || (back_old_numbering && !back_withdraw)) begin
      model_cause_seen[NOT_WITHDRAWN] = 1'b1;
    end

    // Hidden restarts, tested on the marker's own number. A number ahead is
    // none. A side that owes more than one restart answers nothing.
    front_hidden = front_accept && model_front_after_unexpected && (model_front_owed != 0) && !front_goes_back && !front_ahead && !front_old_numbering && back_at_or_after(model_back_latest, front_number);
    back_hidden = back_accept && model_back_after_unexpected && (model_back_owed != 0) && !back_goes_back && !back_ahead && !back_old_numbering && !back_after(back_number, model_front_latest);
    front_step = front_restart || front_hidden;
    back_step = back_restart || back_hidden;
    front_answers = model_back_unanswered && near(model_back_latest, front_restart_number) && (model_front_owed <= 1);
    back_answers = model_front_unanswered && near(model_front_latest, back_restart_number) && (model_back_owed <= 1);

    // What a restart changes, for its withdrawal. A corrupted pair below a
    // corrupted passed has no tally to go back to.
    front_saved = '{pending: 1'b1, blocked: back_step, passed: model_front_passed, tally: model_front_count + 16'd1, own_owed: model_front_owed, other_owed: model_back_owed, own_latest: model_front_latest, own_latest_numbering: model_front_latest_numbering, own_unanswered: model_front_unanswered, other_unanswered: model_back_unanswered, extras: model_front_extras, corrupted: (front_marker_numbering < 0) && (model_front_passed_numbering < 0)};
    back_saved = '{pending: 1'b1, blocked: front_step, passed: model_back_passed, tally: model_back_count + 16'd1, own_owed: model_back_owed, other_owed: model_front_owed, own_latest: model_back_latest, own_latest_numbering: model_back_latest_numbering, own_unanswered: model_back_unanswered, other_unanswered: model_front_unanswered, extras: model_back_extras, corrupted: (back_marker_numbering < 0) && (model_back_passed_numbering < 0)};

    // Answers between restarts of two numberings
    if ((front_step && front_answers && (front_marker_numbering >= 0) && (model_back_latest_numbering >= 0) && (front_marker_numbering != model_back_latest_numbering)) || (back_step && back_answers && (back_marker_numbering >= 0) && (model_front_latest_numbering >= 0) && (back_marker_numbering != model_front_latest_numbering))) begin
      model_cause_seen[CROSS_ANSWER] = 1'b1;
    end
    front_count_due = front_passed_valid && ((model_back_accepted >= 2) || !back_after(model_back_passed, front_passed_next));
    back_count_due = back_passed_valid && ((model_front_accepted >= 2) || back_at_or_after(back_passed_next, model_front_passed));

    // A restart keeps the other side's held frames when both sides then
    // share one numbering: it answers the other side's latest restart, or
    // its restart of the same cycle, or it pays the last restart owed
    same_number = front_restart && back_restart && near(front_restart_number, back_restart_number) && (model_front_owed <= 1) && (model_back_owed <= 1);
    if (same_number && (front_marker_numbering >= 0) && (back_marker_numbering >= 0) && (front_marker_numbering != back_marker_numbering)) begin
      model_cause_seen[CROSS_ANSWER] = 1'b1;
    end
    front_frees = front_restart && !front_answers && !same_number && (model_front_owed != 1);
    back_frees = back_restart && !back_answers && !same_number && (model_back_owed != 1);
    front_keeps = 1'b0;
    back_keeps = 1'b0;
    if (front_restart && !front_frees) begin
      front_keeps = back_accept && back_after(back_number, front_number);
      foreach (model_back[b]) begin
        front_keeps |= back_after(model_back[b], front_number);
      end
    end
    if (back_restart && !back_frees) begin
      back_keeps = front_accept && after(front_number, back_number);
      foreach (model_front[f]) begin
        back_keeps |= !model_front[f].released && after(model_front[f].number, back_number);
      end
    end

    // Owed restarts
    front_owed = model_front_owed;
    back_owed = model_back_owed;
    if (front_step && back_step) begin
      situation[BOTH_RESTART]++;
      situation[BOTH_RESTART_OWED] += int'((front_owed != 0) || (back_owed != 0));
    end else if (front_step) begin
      model_owe(front_owed, back_owed, front_answers, back_count_due, back_passed_valid && (model_front_accepted == 1), !back_after(back_passed_next, front_number), back_markers.size() != 0);
    end else if (back_step) begin
      model_owe(back_owed, front_owed, back_answers, front_count_due, front_passed_valid && (model_back_accepted == 1), back_at_or_after(back_number, front_passed_next), front_markers.size() != 0);
    end
    front_stale = front_accept && (front_step ? (front_owed != 0) : (model_front_owed != 0));
    back_stale = back_accept && (back_step ? (back_owed != 0) : (model_back_owed != 0));
    situation[HIDDEN] += int'(front_hidden) + int'(back_hidden);
    situation[ANSWERED] += int'(front_step && front_answers) + int'(back_step && back_answers);
    situation[SKIPS] += int'(front_skip) + int'(back_skip);
    situation[RETURNS] += int'(front_return) + int'(back_return);
    situation[KEEPING] += int'(front_keeps) + int'(back_keeps);
    situation[MOVED] += int'(front_restart && (front_restart_number != front_number)) + int'(back_restart && (back_restart_number != back_number));
    situation[ANSWERED_NEAR] += int'(front_step && front_answers && (model_back_latest != front_restart_number)) + int'(back_step && back_answers && (model_front_latest != back_restart_number));
    situation[ANSWERED_NEAR] += int'(same_number && (front_restart_number != back_restart_number));
    situation[BELOW_TALLY] += int'(front_restart && model_front_kept_valid) + int'(back_restart && model_back_kept_valid);
    situation[AHEAD] += int'(front_ahead) + int'(back_ahead);
    if (front_step) begin
      model_front_entered.push_back(front_marker_numbering);
    end
    if (back_step) begin
      model_back_entered.push_back(back_marker_numbering);
    end

    // A return in another numbering than the kept number's was a restart
    if (front_return && (front_marker_numbering >= 0) && (model_front_kept_numbering >= 0) && (front_marker_numbering != model_front_kept_numbering)) begin
      model_return_crossed = 1'b1;
    end
    if (back_return && (back_marker_numbering >= 0) && (model_back_kept_numbering >= 0) && (back_marker_numbering != model_back_kept_numbering)) begin
      model_return_crossed = 1'b1;
    end

    // Numbers kept from before a skip, and their tallies. A number ahead
    // keeps the kept number and makes the skip far. A tally counts on after
    // a kept number ended early, for the diagnosis alone.
    if (front_goes_back && !front_ahead) begin
      model_front_kept_valid = 1'b0;
      model_front_kept_early = 1'b0;
    end else if (front_ahead) begin
      model_front_far = 1'b1;
      model_front_skip = front_number;
      model_front_tally += 16'd1;
      model_front_kept_extras += int'(front_extra);
    end else if (front_skip && !model_front_kept_valid) begin
      model_front_kept_valid = 1'b1;
      model_front_kept_early = 1'b0;
      model_front_kept = model_front_passed;
      model_front_far = after(front_number, model_front_count + 16'd1 + NEAR);
      model_front_skip = front_number;
      model_front_tally = model_front_count + 16'd1;
      model_front_kept_extras = model_front_extras;
      model_front_kept_numbering = model_front_passed_numbering;
    end else if (front_marker_pulse) begin
      model_front_tally += 16'd1;
      model_front_kept_extras += int'(front_extra);
    end
    if (back_goes_back && !back_ahead) begin
      model_back_kept_valid = 1'b0;
      model_back_kept_early = 1'b0;
    end else if (back_ahead) begin
      model_back_far = 1'b1;
      model_back_skip = back_number;
      model_back_tally += 16'd1;
      model_back_kept_extras += int'(back_extra);
    end else if (back_skip && !model_back_kept_valid) begin
      model_back_kept_valid = 1'b1;
      model_back_kept_early = 1'b0;
      model_back_kept = model_back_passed;
      model_back_far = after(back_number, model_back_count + 16'd1 + NEAR);
      model_back_skip = back_number;
      model_back_tally = model_back_count + 16'd1;
      model_back_kept_extras = model_back_extras;
      model_back_kept_numbering = model_back_passed_numbering;
    end else if (back_marker_pulse) begin
      model_back_tally += 16'd1;
      model_back_kept_extras += int'(back_extra);
    end

    // Restarts that may still be withdrawn. A restart or hidden restart of
    // the other side rules it out, from the restart's own cycle to that of
    // the side's next accepted marker.
    if (front_restart) begin
      model_front_withdrawal = front_saved;
    end else if (front_accept) begin
      model_front_withdrawal.pending = 1'b0;
    end else if (front_marker_pulse) begin
      model_front_withdrawal.tally += 16'd1;
      model_front_withdrawal.extras += int'(front_extra);
    end
    if (back_step && !front_restart) begin
      model_front_withdrawal.blocked = 1'b1;
    end
    if (back_restart) begin
      model_back_withdrawal = back_saved;
    end else if (back_accept) begin
      model_back_withdrawal.pending = 1'b0;
    end else if (back_marker_pulse) begin
      model_back_withdrawal.tally += 16'd1;
      model_back_withdrawal.extras += int'(back_extra);
    end
    if (front_step && !back_restart) begin
      model_back_withdrawal.blocked = 1'b1;
    end

    // Passed plus the markers since it
    if (front_marker_pulse) begin
      model_front_count = front_accept ? front_number : model_front_count + 16'd1;
      model_front_extras = front_accept ? 0 : model_front_extras + int'(front_extra);
    end
    if (back_marker_pulse) begin
      model_back_count = back_accept ? back_number : model_back_count + 16'd1;
      model_back_extras = back_accept ? 0 : model_back_extras + int'(back_extra);
    end
    if (front_accept) begin
      model_front_passed_numbering = front_marker_numbering;
    end
    if (back_accept) begin
      model_back_passed_numbering = back_marker_numbering;
    end

    // Restart numbers, from the last unexpected marker below the expected
    // number since the previous accepted marker
    if (front_marker_pulse) begin
      if (front_accept) begin
        model_front_lower_valid = 1'b0;
      end else if (after(model_front_expected, front_number)) begin
        model_front_lower_valid = 1'b1;
        model_front_lower = front_number + 16'd1;
      end
    end
    if (back_marker_pulse) begin
      if (back_accept) begin
        model_back_lower_valid = 1'b0;
      end else if (after(model_back_expected, back_number)) begin
        model_back_lower_valid = 1'b1;
        model_back_lower = back_number + 16'd1;
      end
    end

    // Latest restarts, each unanswered until a step of the other side with
    // the same number or one apart
    if (front_restart) begin
      model_front_latest = front_restart_number;
      model_front_latest_numbering = front_marker_numbering;
      model_front_unanswered = back_restart ? !same_number : !front_answers;
    end else if (back_step && back_answers) begin
      model_front_unanswered = 1'b0;
    end
    if (back_restart) begin
      model_back_latest = back_restart_number;
      model_back_latest_numbering = back_marker_numbering;
      model_back_unanswered = front_restart ? !same_number : !back_answers;
    end else if (front_step && front_answers) begin
      model_back_unanswered = 1'b0;
    end
    if (front_marker_pulse) begin
      model_front_after_unexpected = !front_accept;
    end
    if (back_marker_pulse) begin
      model_back_after_unexpected = !back_accept;
    end

    // Restarts of one side since the other side's last one
    if (front_restart) begin
      situation[DOUBLE_RESTART] += int'(model_front_run != 0);
      model_front_run++;
    end
    if (back_restart) begin
      situation[DOUBLE_RESTART] += int'(model_back_run != 0);
      model_back_run++;
    end
    if (front_restart) begin
      model_back_run = 0;
    end
    if (back_restart) begin
      model_front_run = 0;
    end

    // Front frames held so far
    if (front_marker_pulse) begin
      if (!front_accept && (model_held_front(0) != 0)) begin
        situation[BEHIND_HELD]++;
        run_length++;
        if (run_length == 4) begin
          situation[LONG_RUN]++;
        end
      end else begin
        run_length = 0;
      end
    end
    foreach (model_front[f]) begin
      if (!model_front[f].released) begin
        if (front_accept && !after(front_number, model_front[f].number)) begin
          model_front[f].released = 1'b1;
        end
        if (back_frees && after(model_front[f].number, back_number)) begin
          model_front[f].released = 1'b1;
        end
      end
    end

    // Back frames held so far
    for (int b = model_back.size() - 1; b >= 0; b--) begin
      if ((back_accept && !after(back_number, model_back[b])) || (front_frees && back_after(model_back[b], front_number))) begin
        model_back.delete(b);
        model_count[BACK_FREED]++;
      end
    end

    // The frames that the markers close. An accepted frame of a side that
    // owes a restart is freed at its marker, judged after this cycle's
    // counting when the side steps and before it otherwise. So is the frame
    // of a corrupted number ahead.
    if (front_marker_pulse) begin
      bit released;
      released = !front_accept || (back_frees && after(front_number, back_number)) || front_stale || front_ahead;
      if (!front_accept) begin
        model_count[FRONT_UNEXPECTED]++;
      end else if (front_stale) begin
        situation[OWED_FRONT]++;
      end
      model_front.push_back('{number: front_number, released: released});
      model_front_started = 1'b1;
      model_front_expected = front_number + 16'd1;
    end

    if (back_marker_pulse) begin
      if (!back_accept) begin
        model_count[BACK_UNEXPECTED]++;
        model_count[BACK_FREED]++;
      end else if ((front_frees && back_after(back_number, front_number)) || back_stale || back_ahead) begin
        model_count[BACK_FREED]++;
        situation[OWED_BACK] += int'(back_stale);
      end else begin
        model_back.push_back(back_number);
      end
      model_back_started = 1'b1;
      model_back_expected = back_number + 16'd1;
    end

    situation[RESTARTS] += int'(front_restart) + int'(back_restart);
    situation[RESTART_MEETS_MARKER] += int'((front_restart && back_accept && !back_restart) || (back_restart && front_accept && !front_restart));
    model_front_owed = front_owed;
    model_back_owed = back_owed;
    model_front_accepted += int'(front_accept && (model_front_accepted < 2));
    model_back_accepted += int'(back_accept && (model_back_accepted < 2));
    model_front_passed_valid = front_passed_valid;
    model_back_passed_valid = back_passed_valid;
    model_front_passed = front_passed_next;
    model_back_passed = back_passed_next;
  endtask

  // One device cycle. Everything that the device decides in it is judged on
  // the state at the start of the cycle.
  task automatic model_step();
    bit quiet;
    bit queue_release;
    bit back_release;
    int partner;

    quiet = !front_marker_pulse && !back_marker_pulse;

    // A full queue whose oldest frame waits alone frees that frame
    queue_release = (model_front.size() == FRONT_QUEUE) && !model_front[0].released && (model_partner(model_front[0].number) < 0) && (model_held_front(1) == 0);

    back_release = quiet && (model_back.size() != 0) && model_front_passed_valid && at_or_after(model_front_passed, model_back[0]) && !model_front_carries(model_back[0]);

    if (trailer_valid && trailer_ready) begin
      if (!quiet) begin
        fail($sformatf("trailer %0d handed over in a cycle with a marker", trailer_number));
      end
      model_trailer(trailer_number, trailer_unmatched, partner);
      if (partner == 0) begin
        back_release = 1'b0;
      end
      queue_release = 1'b0;
    end

    if (back_release) begin
      void'(model_back.pop_front());
      model_count[BACK_FREED]++;
    end

    if (queue_release) begin
      model_front[0].released = 1'b1;
      situation[QUEUE_RELEASE]++;
    end

    model_markers();
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      model_step();
    end
  end

  // Writers
  // Each follows the bank writer's slot handshake. Slot 0 opens after reset, a
  // marker closes the open slot, and the next frame opens in a free slot,
  // the other one first. Frames last a random number of cycles, and a side
  // can pause for longer so that the other one runs ahead. In step, a writer
  // that has waited for a slot longer than STEP_PATIENCE cycles lets the other
  // one go alone, so that the bench itself never ties the two writers.
  int          front_state = 0;
  int          back_state = 0;
  int          front_timer = 0;
  int          back_timer = 0;
  logic        front_slot = 1'b0;
  logic        back_slot = 1'b0;
  logic [1:0][15:0] front_slot_number;
  logic [1:0][15:0] back_slot_number;
  int          front_slot_numbering [2];
  int          back_slot_numbering [2];
  int          front_length = 20;
  int          back_length = 20;
  int          front_pause = 0;
  int          back_pause = 0;
  int          front_marker_total = 0;
  int          back_marker_total = 0;
  bit          in_step = 1'b0;
  bit          front_ready;
  bit          back_ready;
  int          front_wait = 0;
  int          back_wait = 0;

  localparam int STEP_PATIENCE = 64;

  // Frames whose markers are listed here, in stream order, last LONG_FRAME
  // cycles, about the time of 300 clusters at the port rate
  localparam int LONG_FRAME = 1800;

  logic [15:0] front_long[$];
  logic [15:0] back_long[$];

  function automatic int frame_time(input bit back);
    int length;
    if (!back && (front_long.size() != 0) && (front_markers.size() != 0) && (front_markers[0] == front_long[0])) begin
      void'(front_long.pop_front());
      return LONG_FRAME;
    end
    if (back && (back_long.size() != 0) && (back_markers.size() != 0) && (back_markers[0] == back_long[0])) begin
      void'(back_long.pop_front());
      return LONG_FRAME;
    end
    length = random_range(TIMING, 0, back ? back_length : front_length);
    if (chance(TIMING, back ? back_pause : front_pause)) begin
      length += random_range(TIMING, 40, 200);
    end
    return length;
  endfunction

  localparam int WRITER_START = 0;
  localparam int WRITER_RUN = 1;
  localparam int WRITER_WAIT = 2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_state <= WRITER_START;
      back_state <= WRITER_START;
      front_wait <= 0;
      back_wait <= 0;
      front_open_pulse <= 1'b0;
      back_open_pulse <= 1'b0;
      front_marker_pulse <= 1'b0;
      back_marker_pulse <= 1'b0;
    end else begin
      front_open_pulse <= 1'b0;
      front_marker_pulse <= 1'b0;
      back_open_pulse <= 1'b0;
      back_marker_pulse <= 1'b0;
      front_wait <= (front_state == WRITER_WAIT) ? front_wait + 1 : 0;
      back_wait <= (back_state == WRITER_WAIT) ? back_wait + 1 : 0;

      // In step, a writer sends its marker only together with the other one
      front_ready = (front_state == WRITER_RUN) && (front_timer == 0) && (front_markers.size() != 0);
      back_ready = (back_state == WRITER_RUN) && (back_timer == 0) && (back_markers.size() != 0);

      case (front_state)
        WRITER_START: begin
          front_open_pulse <= 1'b1;
          front_open_slot <= 1'b0;
          front_slot <= 1'b0;
          front_timer <= frame_time(1'b0);
          front_state <= WRITER_RUN;
        end
        WRITER_RUN: begin
          if (front_timer > 0) begin
            front_timer <= front_timer - 1;
          end else if (front_ready && (!in_step || back_ready || (back_markers.size() == 0) || (back_wait > STEP_PATIENCE))) begin
            logic [15:0] number;
            int          numbering;
            number = front_markers.pop_front();
            numbering = (front_numberings.size() != 0) ? front_numberings.pop_front() : CORRUPTED;
            front_marker_numbering <= numbering;
            front_marker_pulse <= 1'b1;
            front_marker_number <= number;
            front_marker_slot <= front_slot;
            front_slot_number[front_slot] <= number;
            front_slot_numbering[front_slot] <= numbering;
            front_marker_total++;
            front_state <= WRITER_WAIT;
          end
        end
        default: begin
          if (front_slot_free[!front_slot] || front_slot_free[front_slot]) begin
            front_open_pulse <= 1'b1;
            front_open_slot <= front_slot_free[!front_slot] ? !front_slot : front_slot;
            front_slot <= front_slot_free[!front_slot] ? !front_slot : front_slot;
            front_timer <= frame_time(1'b0);
            front_state <= WRITER_RUN;
          end
        end
      endcase

      case (back_state)
        WRITER_START: begin
          back_open_pulse <= 1'b1;
          back_open_slot <= 1'b0;
          back_slot <= 1'b0;
          back_timer <= frame_time(1'b1);
          back_state <= WRITER_RUN;
        end
        WRITER_RUN: begin
          if (back_timer > 0) begin
            back_timer <= back_timer - 1;
          end else if (back_ready && (!in_step || front_ready || (front_markers.size() == 0) || (front_wait > STEP_PATIENCE))) begin
            logic [15:0] number;
            int          numbering;
            number = back_markers.pop_front();
            numbering = (back_numberings.size() != 0) ? back_numberings.pop_front() : CORRUPTED;
            back_marker_numbering <= numbering;
            back_marker_pulse <= 1'b1;
            back_marker_number <= number;
            back_marker_slot <= back_slot;
            back_slot_number[back_slot] <= number;
            back_slot_numbering[back_slot] <= numbering;
            back_marker_total++;
            back_state <= WRITER_WAIT;
          end
        end
        default: begin
          if (back_slot_free[!back_slot] || back_slot_free[back_slot]) begin
            back_open_pulse <= 1'b1;
            back_open_slot <= back_slot_free[!back_slot] ? !back_slot : back_slot;
            back_slot <= back_slot_free[!back_slot] ? !back_slot : back_slot;
            back_timer <= frame_time(1'b1);
            back_state <= WRITER_RUN;
          end
        end
      endcase
    end
  end

  // Stalls
  // In the random rounds a writer must never wait for a slot longer than
  // STALL_LIMIT cycles. The round ends at the first such wait and judges it.
  localparam int STALL_LIMIT = 10000;

  bit          watch_stalls = 1'b0;
  string       stall = "";
  int          round_wait = 0;
  int          longest_wait = 0;

  always @(posedge clk) begin
    if (rst_n && watch_stalls) begin
      if ((stall == "") && ((front_wait == STALL_LIMIT) || (back_wait == STALL_LIMIT))) begin
        stall = $sformatf("the %s writer has waited %0d cycles for a slot, %s", side_name(back_wait == STALL_LIMIT), STALL_LIMIT, state_text());
      end
      if (front_wait > round_wait) begin
        round_wait = front_wait;
      end
      if (back_wait > round_wait) begin
        round_wait = back_wait;
      end
    end
  end

  // Dispatcher
  // Takes one matched frame at a time and reports it loaded after a random
  // time, ready again in the cycle of frame_loaded.
  bit          dispatcher_idle = 1'b1;
  bit          dispatcher_willing = 1'b1;
  int          dispatcher_timer = 0;
  int          dispatch_hold = 30;
  logic [1:0]  dispatch_tag;
  logic [1:0]  matched_tags[$];
  int          matches_seen = 0;

  // Frames of two numberings matched. Markers without a numbering, and
  // corrupted ones, are left out. Directed scenarios fail at once, and a
  // random round is judged by its class at its end.
  bit          judge_numberings_later = 1'b0;
  int          crossed_matches = 0;
  string       first_crossed = "";

  assign match_ready = dispatcher_idle && dispatcher_willing;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatcher_idle <= 1'b1;
      dispatcher_willing <= 1'b1;
      frame_loaded <= 1'b0;
    end else begin
      frame_loaded <= 1'b0;
      dispatcher_willing <= chance(DISPATCH, 70);

      if (!dispatcher_idle) begin
        if (dispatcher_timer <= 1) begin
          frame_loaded <= 1'b1;
          dispatcher_idle <= 1'b1;
        end
        dispatcher_timer <= dispatcher_timer - 1;
      end

      if (match_valid && match_ready) begin
        logic [15:0] number;
        number = front_slot_number[match_front_slot];
        if (back_slot_number[match_back_slot] != number) begin
          fail($sformatf("front frame %0d matched with back frame %0d", number, back_slot_number[match_back_slot]));
        end
        if (front_slot_free[match_front_slot] || back_slot_free[match_back_slot]) begin
          fail("a matched frame sits in a free slot");
        end
        if ((front_slot_numbering[match_front_slot] >= 0) && (back_slot_numbering[match_back_slot] >= 0) && (front_slot_numbering[match_front_slot] != back_slot_numbering[match_back_slot])) begin
          string crossed;
          crossed = $sformatf("front frame %0d of numbering %0d matched with back frame %0d of numbering %0d", number, front_slot_numbering[match_front_slot], back_slot_number[match_back_slot], back_slot_numbering[match_back_slot]);
          crossed_matches++;
          if (first_crossed == "") begin
            first_crossed = crossed;
          end
          if (!judge_numberings_later) begin
            fail(crossed);
          end
        end
        if (model_matches.size() == 0) begin
          fail($sformatf("frame %0d matched, the model matched none", number));
        end else begin
          logic [15:0] want;
          want = model_matches.pop_front();
          if (want != number) begin
            fail($sformatf("frame %0d matched, the model matched %0d", number, want));
          end
        end
        if (matched_tags.size() == 0) begin
          fail("match handed over before its trailer");
        end else if (matched_tags.pop_front() != match_tag) begin
          fail($sformatf("match tag %0d differs from its trailer's", match_tag));
        end
        matches_seen++;
        dispatch_tag <= match_tag;
        dispatcher_idle <= 1'b0;
        dispatcher_timer <= random_range(DISPATCH, 1, dispatch_hold);
      end
    end
  end

  // Collector
  // A queue of four trailer entries. A matched head leaves once its frame is
  // loaded, an unmatched one at once, both after a random wait. The ready
  // is registered, so the device and the model see the same value in a cycle.
  typedef struct packed {
    logic [1:0]  tag;
    logic [15:0] number;
    logic        unmatched;
  } entry_t;

  entry_t         queue[$];
  model_trailer_t trailer_log[$];
  logic [3:0]     frame_done = '0;
  logic [1:0]     next_tag = '0;
  int             trailers_seen = 0;
  int             unmatched_seen = 0;
  int             collector_rate = 50;
  int             seen_count [4];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue.delete();
      frame_done <= '0;
      next_tag <= '0;
      trailer_ready <= 1'b1;
    end else begin
      if (frame_loaded) begin
        frame_done[dispatch_tag] <= 1'b1;
      end

      if (trailer_valid && trailer_ready) begin
        if (trailer_tag != next_tag) begin
          fail($sformatf("trailer tag %0d, expected %0d", trailer_tag, next_tag));
        end
        foreach (queue[i]) begin
          if (queue[i].tag == trailer_tag) begin
            fail($sformatf("tag %0d twice in the collector queue", trailer_tag));
          end
        end
        if (!trailer_unmatched) begin
          matched_tags.push_back(trailer_tag);
        end else begin
          unmatched_seen++;
        end
        trailers_seen++;
        trailer_log.push_back('{number: trailer_number, unmatched: trailer_unmatched});
        next_tag <= next_tag + 2'd1;
        queue.push_back('{tag: trailer_tag, number: trailer_number, unmatched: trailer_unmatched});
      end

      if ((queue.size() != 0) && chance(COLLECT, collector_rate) && (queue[0].unmatched || frame_done[queue[0].tag])) begin
        frame_done[queue[0].tag] <= 1'b0;
        void'(queue.pop_front());
      end

      trailer_ready <= queue.size() < 4;
    end
  end

  // Status pulses
  always @(posedge clk) begin
    if (rst_n) begin
      seen_count[FRONT_UNEXPECTED] += int'(front_unexpected);
      seen_count[BACK_UNEXPECTED] += int'(back_unexpected);
      seen_count[FRONT_FREED] += int'(front_freed);
      seen_count[BACK_FREED] += int'(back_freed);
    end
  end

  // Scenarios
  model_trailer_t wanted[$];
  int             case_errors = 0;

  task automatic clear_records();
    model_reset();
    matched_tags.delete();
    trailer_log.delete();
    wanted.delete();
    trailers_seen = 0;
    unmatched_seen = 0;
    matches_seen = 0;
    crossed_matches = 0;
    first_crossed = "";
    front_marker_total = 0;
    back_marker_total = 0;
    for (int i = 0; i < 4; i++) begin
      seen_count[i] = 0;
    end
  endtask

  task automatic reset_device();
    case_errors = errors;
    rst_n = 1'b0;
    #50;
    clear_records();
    front_markers.delete();
    back_markers.delete();
    front_numberings.delete();
    back_numberings.delete();
    front_long.delete();
    back_long.delete();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  function automatic string state_text();
    string held;
    held = "";
    foreach (model_front[f]) begin
      held = {held, $sformatf(" F%0d%s", model_front[f].number, unmatched_mark(model_front[f].released))};
    end
    foreach (model_back[b]) begin
      held = {held, $sformatf(" B%0d", model_back[b])};
    end
    return $sformatf("passed %0d/%0d, expected %0d/%0d, owed %0d/%0d, held%s, next front %0d, next back %0d", model_front_passed, model_back_passed, model_front_expected, model_back_expected, model_front_owed, model_back_owed, held, (front_markers.size() != 0) ? int'(front_markers[0]) : -1, (back_markers.size() != 0) ? int'(back_markers[0]) : -1);
  endfunction

  task automatic show_state(input string name);
    $display("%s: %s", name, state_text());
  endtask

  task automatic run_markers(input string name, input int settle);
    int limit;
    limit = 0;
    while (((front_markers.size() != 0) || (back_markers.size() != 0)) && (limit < 200000) && (stall == "")) begin
      @(posedge clk);
      limit++;
    end
    repeat (settle) @(posedge clk);
    if ((stall == "") && ((front_markers.size() != 0) || (back_markers.size() != 0))) begin
      fail($sformatf("%s: writers stuck with %0d front and %0d back markers left", name, front_markers.size(), back_markers.size()));
      show_state(name);
    end
  endtask

  // Until every marker is sent, or nothing has moved for QUIET_CYCLES
  // cycles while a writer waits for the other side
  localparam int QUIET_CYCLES = 2000;

  task automatic run_until_quiet();
    int idle;
    idle = 0;
    while (((front_markers.size() != 0) || (back_markers.size() != 0)) && (idle < QUIET_CYCLES) && (stall == "")) begin
      @(posedge clk);
      idle = (front_marker_pulse || back_marker_pulse || trailer_valid || match_valid) ? 0 : idle + 1;
    end
    repeat (QUIET_CYCLES) @(posedge clk);
  endtask

  function automatic string side_name(input bit back);
    string name;
    name = "front";
    if (back) begin
      name = "back";
    end
    return name;
  endfunction

  // Waits until one writer has sent its first total markers, then lets the
  // device settle
  task automatic wait_sent(input string name, input bit back, input int total, input int settle);
    int limit;
    limit = 0;
    while (((back ? back_marker_total : front_marker_total) < total) && (limit < 20000)) begin
      @(posedge clk);
      limit++;
    end
    repeat (settle) @(posedge clk);
    if ((back ? back_marker_total : front_marker_total) < total) begin
      fail($sformatf("%s: the %s writer stopped after %0d of %0d markers", name, side_name(back), back ? back_marker_total : front_marker_total, total));
    end
  endtask

  task automatic expect_waiting(input string name, input bit back, input int left);
    if ((back ? back_markers.size() : front_markers.size()) != left) begin
      fail($sformatf("%s: %0d %s markers wait in the writer, expected %0d", name, back ? back_markers.size() : front_markers.size(), side_name(back), left));
    end
  endtask

  task automatic want(input int first, input int last, input bit unmatched);
    for (int n = first; n <= last; n++) begin
      wanted.push_back('{number: 16'(n), unmatched: unmatched});
    end
  endtask

  function automatic string unmatched_mark(input bit unmatched);
    string mark;
    mark = "";
    if (unmatched) begin
      mark = "u";
    end
    return mark;
  endfunction

  // The trailers so far, in order
  task automatic expect_trailers(input string name);
    bit    same;
    string seen;
    string expected;
    same = trailer_log.size() == wanted.size();
    foreach (trailer_log[i]) begin
      seen = {seen, $sformatf(" %0d%s", trailer_log[i].number, unmatched_mark(trailer_log[i].unmatched))};
      if ((i < wanted.size()) && (trailer_log[i] != wanted[i])) begin
        same = 1'b0;
      end
    end
    foreach (wanted[i]) begin
      expected = {expected, $sformatf(" %0d%s", wanted[i].number, unmatched_mark(wanted[i].unmatched))};
    end
    if (!same) begin
      fail($sformatf("%s: trailers%s, expected%s", name, seen, expected));
    end
  endtask

  function automatic string situation_text();
    string text;
    text = "";
    for (int i = 0; i < SITUATIONS; i++) begin
      if (situation[i] != 0) begin
        text = {text, $sformatf(", %s %0d", situation_name[i], situation[i])};
      end
    end
    return text;
  endfunction

  // Every frame has been decided and freed, and the device agrees with the model
  task automatic check_settled(input string name);
    if (trailers_seen != front_marker_total) begin
      fail($sformatf("%s: %0d trailers for %0d front markers", name, trailers_seen, front_marker_total));
    end
    if (model_matches.size() != 0) begin
      fail($sformatf("%s: %0d matches of the model never came", name, model_matches.size()));
    end
    if ((model_front.size() != 0) || (model_back.size() != 0)) begin
      fail($sformatf("%s: the model still holds %0d front and %0d back frames", name, model_front.size(), model_back.size()));
    end
    for (int i = 0; i < 4; i++) begin
      if (seen_count[i] != model_count[i]) begin
        fail($sformatf("%s: status %0d counted %0d, the model %0d", name, i, seen_count[i], model_count[i]));
      end
    end
    if ((front_passed != model_front_passed) || (back_passed != model_back_passed)) begin
      fail($sformatf("%s: passed %0d and %0d, the model %0d and %0d", name, front_passed, back_passed, model_front_passed, model_back_passed));
    end
    if (errors != case_errors) begin
      $display("%s: FAIL with %0d errors", name, errors - case_errors);
    end
    $display("%s: %0d trailers, %0d unmatched, %0d matched, unexpected %0d/%0d, freed %0d/%0d, owed at the end %0d/%0d%s", name, trailers_seen, unmatched_seen, matches_seen, seen_count[FRONT_UNEXPECTED], seen_count[BACK_UNEXPECTED], seen_count[FRONT_FREED], seen_count[BACK_FREED], model_front_owed, model_back_owed, situation_text());
  endtask

  // The device's status counts agree with the model while writers still wait
  task automatic check_status(input string name);
    for (int i = 0; i < 4; i++) begin
      if (seen_count[i] != model_count[i]) begin
        fail($sformatf("%s: status %0d counted %0d, the model %0d", name, i, seen_count[i], model_count[i]));
      end
    end
  endtask

  task automatic add_markers(input int first, input int last, input int skip, input int replace, input bit front);
    for (int n = first; n <= last; n++) begin
      if (n == skip) begin
        if (replace >= 0) begin
          if (front) begin
            front_markers.push_back(16'(replace));
          end else begin
            back_markers.push_back(16'(replace));
          end
        end
      end else if (front) begin
        front_markers.push_back(16'(n));
      end else begin
        back_markers.push_back(16'(n));
      end
    end
  endtask

  task automatic add_front(input int number);
    front_markers.push_back(16'(number));
  endtask

  task automatic add_back(input int number);
    back_markers.push_back(16'(number));
  endtask

  task automatic add_range(input bit back, input int first, input int last);
    add_markers(first, last, -1, -1, !back);
  endtask

  // An unexpected marker one below number, then number to number + 2. The
  // marker of number is accepted and goes back.
  task automatic add_restart(input bit back, input int number);
    add_range(back, number - 1, number + 2);
  endtask

  // Markers of one numbering, so that a match across numberings fails.
  // A scenario that uses them must number every marker of both sides.
  task automatic add_numbered(input bit back, input int first, input int last, input int numbering);
    add_range(back, first, last);
    for (int n = first; n <= last; n++) begin
      if (back) begin
        back_numberings.push_back(numbering);
      end else begin
        front_numberings.push_back(numbering);
      end
    end
  endtask

  task automatic expect_losses(input string name, input int front_lost, input int back_lost);
    if ((unmatched_seen != front_lost) || (seen_count[BACK_FREED] != back_lost)) begin
      fail($sformatf("%s: %0d front and %0d back frames lost, expected %0d and %0d", name, unmatched_seen, seen_count[BACK_FREED], front_lost, back_lost));
    end
  endtask

  task automatic expect_situation(input string name, input int index);
    if (situation[index] == 0) begin
      fail($sformatf("%s: no %s", name, situation_name[index]));
    end
  endtask

  // Front frame 1001 is held with the back side's passed at 3, and a run of
  // discarded frames follows it. The front writer must get through the run
  // and the accepted marker 41 after it without the back side.
  task automatic held_with_run(input int length);
    string name;
    name = $sformatf("held 1001 with %0d discarded", length);
    reset_device();
    add_markers(1, 3, -1, -1, 1'b0);
    add_front(1001);
    for (int i = 0; i < length - 1; i++) begin
      add_front(1500 + 100 * i);
    end
    add_front(40);
    add_front(41);
    wait_sent(name, 1'b0, length + 2, 300);
    want(1001, 1001, 1'b1);
    for (int i = 0; i < length - 1; i++) begin
      want(1500 + 100 * i, 1500 + 100 * i, 1'b1);
    end
    want(40, 40, 1'b1);
    expect_trailers({name, " before the back side"});

    add_markers(4, 45, -1, -1, 1'b0);
    add_markers(42, 45, -1, -1, 1'b1);
    run_markers(name, 300);
    check_settled(name);
    want(41, 45, 1'b0);
    expect_trailers(name);
    expect_losses(name, length + 1, 40);
  endtask

  // Frames 100 and 101 of one side are held and 102 and 103 wait in its
  // writer when the other side's numbering goes back to 51. The side then
  // owes one restart, so 102 and 103 are freed at their markers, and so is
  // every later frame until its own restart, however far the other side
  // counts on first.
  task automatic old_numbering(input bit back, input bit count_on);
    string name;
    string held_side;
    string other_side;
    string clearing;
    held_side = side_name(back);
    other_side = side_name(!back);
    clearing = count_on ? "other side counts on past 103" : "own restart";
    name = $sformatf("%s 102 and 103 after the %s restart, %s", held_side, other_side, clearing);
    reset_device();
    add_markers(95, 103, -1, -1, !back);
    add_markers(95, 99, -1, -1, back);
    wait_sent(name, back, 7, 300);
    wait_sent(name, !back, 5, 0);
    expect_waiting(name, back, 2);
    want(95, 99, 1'b0);
    expect_trailers({name, " before the restart"});

    add_markers(50, 51, -1, -1, back);
    wait_sent(name, back, 9, 300);
    wait_sent(name, !back, 7, 0);
    if (back) begin
      want(50, 51, 1'b1);
    end else begin
      want(100, 103, 1'b1);
    end
    expect_trailers({name, " after the restart"});
    if (seen_count[BACK_FREED] != (back ? 4 : 2)) begin
      fail($sformatf("%s: %0d back frames freed after the restart", name, seen_count[BACK_FREED]));
    end

    if (count_on) begin
      add_markers(52, 101, -1, -1, back);
      wait_sent(name, !back, 57, 300);
      add_markers(104, 110, -1, -1, !back);
      add_markers(102, 110, -1, -1, back);
      run_markers(name, 300);
      if (back) begin
        want(52, 103, 1'b1);
      end
      want(104, 110, 1'b1);
      expect_trailers({name, ", 104 to 110"});
      add_range(back, 109, 110);
      run_markers(name, 300);
      add_range(1'b0, 111, 115);
      add_range(1'b1, 111, 115);
      run_markers(name, 300);
      check_settled(name);
      if (!back) begin
        want(109, 110, 1'b1);
      end
      want(111, 115, 1'b0);
      expect_trailers(name);
      expect_losses(name, back ? 61 : 13, back ? 13 : 61);
    end else begin
      add_markers(50, 60, -1, -1, !back);
      wait_sent(name, back, 11, 300);
      add_markers(52, 60, -1, -1, back);
      run_markers(name, 300);
      check_settled(name);
      if (!back) begin
        want(50, 51, 1'b1);
      end
      want(52, 60, 1'b0);
      expect_trailers(name);
      expect_losses(name, back ? 2 : 6, back ? 6 : 2);
    end
  endtask

  // Both sides at 100, then one side's numbering goes back two or three
  // times before the other side's first restart (to 60, 20 and 10). The
  // other side owes every one of them: its frames 101 and 102 and those of
  // each numbering that it leaves again are freed at their markers, and
  // after its last restart frames pair again.
  task automatic owed_restarts(input bit back, input int restarts);
    string name;
    int    starts [3];
    int    last;
    starts = '{60, 20, 10};
    name = $sformatf("%s back %0d times before the %s side", side_name(back), restarts, side_name(!back));
    reset_device();
    add_range(1'b0, 97, 100);
    add_range(1'b1, 97, 100);
    run_markers(name, 300);
    want(97, 100, 1'b0);

    for (int i = 0; i < restarts; i++) begin
      add_restart(back, starts[i]);
    end
    run_markers(name, 300);
    if (!back) begin
      for (int i = 0; i < restarts; i++) begin
        want(starts[i] - 1, starts[i] + 2, 1'b1);
      end
    end
    expect_trailers({name, ", after its restarts"});

    add_range(!back, 101, 102);
    for (int i = 0; i < restarts; i++) begin
      add_restart(!back, starts[i]);
    end
    run_markers(name, 300);
    if (back) begin
      want(101, 102, 1'b1);
      for (int i = 0; i < restarts; i++) begin
        want(starts[i] - 1, starts[i] + 2, 1'b1);
      end
    end
    expect_trailers({name, ", after the other side's restarts"});

    last = starts[restarts - 1] + 2;
    add_range(1'b0, last + 1, last + 18);
    add_range(1'b1, last + 1, last + 18);
    run_markers(name, 300);
    check_settled(name);
    want(last + 1, last + 18, 1'b0);
    expect_trailers(name);
    expect_losses(name, 4 * restarts + (back ? 2 : 0), 4 * restarts + (back ? 0 : 2));
  endtask

  // Frames 100 and 101 of one side are held, and its writer reaches 102 and
  // 103 only after the other side has gone back to 98 and counted on to
  // 103. The held side owes that restart, so 102 and 103 are freed at their
  // markers however late they come, and frames pair again after its own
  // restart.
  task automatic few_back(input bit back);
    string name;
    name = $sformatf("%s 102 and 103 reached after the %s side went back to 98 and on to 103", side_name(back), side_name(!back));
    reset_device();
    add_range(1'b0, 97, 99);
    add_range(1'b1, 97, 99);
    run_markers(name, 300);
    add_range(back, 100, 101);
    run_markers(name, 300);
    want(97, 99, 1'b0);
    expect_trailers({name, ", 100 and 101 held"});

    add_range(!back, 97, 103);
    run_markers(name, 300);
    if (back) begin
      want(97, 101, 1'b1);
    end else begin
      want(100, 101, 1'b1);
    end
    expect_trailers({name, ", after the other side's restart"});

    add_range(back, 102, 103);
    run_markers(name, 300);
    want(102, 103, 1'b1);
    expect_trailers({name, ", after 102 and 103"});
    if (seen_count[BACK_FREED] != (back ? 4 : 7)) begin
      fail($sformatf("%s: %0d back frames freed after 102 and 103", name, seen_count[BACK_FREED]));
    end

    add_range(back, 97, 103);
    run_markers(name, 300);
    add_range(1'b0, 104, 110);
    add_range(1'b1, 104, 110);
    run_markers(name, 300);
    check_settled(name);
    if (!back) begin
      want(97, 103, 1'b1);
    end
    want(104, 110, 1'b0);
    expect_trailers(name);
    expect_losses(name, back ? 7 : 11, back ? 11 : 7);
  endtask

  // A corrupted first marker, 131 in place of 30, while the other side has
  // already passed 40. Markers 31 and 32 correct it at the side's second
  // accepted marker, which leaves no count on the other side since that side
  // has not reached 131, so frames from 41 on pair again.
  task automatic corrected_first_ahead(input bit back);
    string name;
    name = $sformatf("%s first 131 for 30, %s side at 40", side_name(back), side_name(!back));
    reset_device();
    add_range(back, 131, 131);
    add_range(!back, 30, 40);
    run_markers(name, 300);
    if (back) begin
      want(30, 40, 1'b1);
    end
    expect_trailers({name, ", before 31 and 32"});

    add_range(back, 31, 32);
    run_markers(name, 300);
    if (!back) begin
      want(131, 131, 1'b1);
      want(31, 32, 1'b1);
    end
    expect_trailers({name, ", after 31 and 32"});

    add_range(back, 33, 50);
    add_range(!back, 41, 50);
    run_markers(name, 300);
    check_settled(name);
    expect_situation(name, SECOND_MARKER);
    if (!back) begin
      want(33, 40, 1'b1);
    end
    want(41, 50, 1'b0);
    expect_trailers(name);
    expect_losses(name, 11, 11);
  endtask

  // One side's numbering goes back eight times (to 90, 80 and so on to 20)
  // before the other side's first restart. The count stops at seven, so
  // after its seventh restart (to 30) the other side holds its frames again
  // and pairs them by number with frames of the eighth numbering: frames 30
  // to 35 are matched. Its eighth restart (to 20) finds neither side owing
  // and answers the first side's restart to 20, so it sets no count and
  // frames from 36 on are matched. A ninth restart of the first side (to 20
  // again) leaves the other side owing one, and frames pair again once the
  // other side has made it.
  task automatic owed_at_limit(input bit back);
    string name;
    name = $sformatf("%s back 8 times before the %s side", side_name(back), side_name(!back));
    reset_device();
    add_range(1'b0, 97, 100);
    add_range(1'b1, 97, 100);
    run_markers(name, 300);
    want(97, 100, 1'b0);

    for (int start = 90; start >= 20; start -= 10) begin
      add_restart(back, start);
    end
    run_markers(name, 300);
    if (!back) begin
      for (int start = 90; start >= 20; start -= 10) begin
        want(start - 1, start + 2, 1'b1);
      end
    end
    expect_trailers({name, ", after its restarts"});
    if (situation[OWED_AT_LIMIT] != 1) begin
      fail($sformatf("%s: %0d restarts past a count of seven", name, situation[OWED_AT_LIMIT]));
    end

    // Frames 30 and 31 of the seventh restart are held and 32 waits
    add_range(!back, 101, 102);
    for (int start = 90; start >= 30; start -= 10) begin
      add_restart(!back, start);
    end
    wait_sent(name, !back, 29, 300);
    expect_waiting(name, !back, 1);
    if (back) begin
      want(101, 102, 1'b1);
      for (int start = 90; start >= 40; start -= 10) begin
        want(start - 1, start + 2, 1'b1);
      end
      want(29, 29, 1'b1);
    end
    expect_trailers({name, ", after seven restarts of the other side"});
    if (seen_count[BACK_FREED] != (back ? 32 : 27)) begin
      fail($sformatf("%s: %0d back frames freed after seven restarts of the other side", name, seen_count[BACK_FREED]));
    end

    add_range(back, 23, 35);
    add_range(!back, 33, 35);
    run_markers(name, 300);
    if (!back) begin
      want(23, 29, 1'b1);
    end
    want(30, 35, 1'b0);
    expect_trailers({name, ", 30 to 35"});

    // Eighth restart of the other side
    add_restart(!back, 20);
    run_markers(name, 300);
    if (back) begin
      want(19, 22, 1'b1);
    end
    add_range(back, 36, 40);
    add_range(!back, 23, 40);
    run_markers(name, 300);
    if (back) begin
      want(23, 35, 1'b1);
    end
    want(36, 40, 1'b0);
    expect_trailers({name, ", after the eighth restart of the other side"});
    expect_situation(name, ANSWERED_NO_COUNT);

    // Ninth restart of the first side
    add_range(back, 19, 40);
    run_markers(name, 300);
    add_range(1'b0, 41, 45);
    add_range(1'b1, 41, 45);
    run_markers(name, 300);
    if (!back) begin
      want(19, 40, 1'b1);
    end
    want(41, 45, 1'b1);
    expect_trailers({name, ", after the ninth restart of the first side"});

    add_range(!back, 19, 45);
    run_markers(name, 300);
    add_range(1'b0, 46, 50);
    add_range(1'b1, 46, 50);
    run_markers(name, 300);
    check_settled(name);
    if (back) begin
      want(19, 45, 1'b1);
    end
    want(46, 50, 1'b0);
    expect_trailers(name);
    expect_losses(name, back ? 76 : 66, back ? 66 : 76);
  endtask

  logic [15:0] front_stream[$];
  logic [15:0] back_stream[$];
  int          failed_before;
  int          recovered_rounds = 0;

  int          unrecoverable [CAUSES];
  int          recovered_anyway [CAUSES];
  int          stalled_unrecoverable [CAUSES];

  localparam int STREAM_LENGTH = 150;
  localparam int TAIL_INTACT = 10;
  localparam int RECOVERY_FRAMES = 8;

  // A corrupted pair below passed frees the other side's frames after its
  // number, which can be frames of the tail when a writer is late, so no
  // such pair comes this close to the tail
  localparam int BELOW_CLEAR = 8;

  function automatic string numberings_text(input int numberings[$]);
    string text;
    text = "";
    foreach (numberings[i]) begin
      text = {text, $sformatf(" %0d", numberings[i])};
    end
    if (numberings.size() == 0) begin
      text = " none";
    end
    return text;
  endfunction

  function automatic bit entered_corrupted(input int numberings[$]);
    bit found;
    found = 1'b0;
    foreach (numberings[i]) begin
      found |= numberings[i] < 0;
    end
    return found;
  endfunction

  function automatic string last_trailers(input int count);
    string text;
    text = "";
    for (int i = trailer_log.size() - count; i < trailer_log.size(); i++) begin
      if (i >= 0) begin
        text = {text, $sformatf(" %0d%s", trailer_log[i].number, unmatched_mark(trailer_log[i].unmatched))};
      end
    end
    return text;
  endfunction

  // The markers of a failed round, for a rerun outside the bench
  task automatic show_stream(input string name);
    string text;
    text = "";
    foreach (front_stream[i]) begin
      text = {text, $sformatf(" %0d", front_stream[i])};
    end
    $display("%s: front markers%s", name, text);
    text = "";
    foreach (back_stream[i]) begin
      text = {text, $sformatf(" %0d", back_stream[i])};
    end
    $display("%s: back markers%s", name, text);
    $display("%s: frame times %0d/%0d, pauses %0d/%0d percent, in step %0d, dispatch hold %0d, collector rate %0d percent", name, front_length, back_length, front_pause, back_pause, in_step, dispatch_hold, collector_rate);
  endtask

  task automatic show_round(input string name, input int shift [2], input int at [2][2], input int unsigned seed);
    $display("%s: shifts %0d and %0d at %0d and %0d (front) and %0d and %0d (back), +seed=%0h", name, shift[0], shift[1], at[0][0], at[0][1], at[1][0], at[1][1], seed);
    show_stream(name);
  endtask

  // Both writers in step, a marker on each side every other cycle, so that a
  // restart of one side meets a marker of the other in one cycle.
  task automatic step_timing();
    in_step = 1'b1;
    front_length = 0;
    back_length = 0;
    front_pause = 0;
    back_pause = 0;
    collector_rate = 100;
    dispatch_hold = 1;
  endtask

  task automatic reset_in_step();
    step_timing();
    reset_device();
  endtask

  // The writers go their own way again for the frames after the restart
  task automatic leave_step(input string name);
    run_markers(name, 300);
    in_step = 1'b0;
    if (situation[RESTART_MEETS_MARKER] == 0) begin
      fail($sformatf("%s: no restart met a marker of the other side", name));
    end
  endtask

  // Front frame 200 is held, and the front numbering goes back to 58 in the
  // cycle of back marker 59. Back frame 59 is freed at once. Marker 58 is
  // the front side's second accepted one and the back side has not reached
  // 200, so it sets no count, and back frames from 60 on pair again. With the sides swapped the same holds for
  // the front side.
  task automatic restart_meets_marker(input bit back);
    string name;
    name = $sformatf("%s restart meets marker 59", side_name(back));
    reset_in_step();
    if (back) begin
      add_back(200);
    end else begin
      add_front(200);
    end
    add_markers(57, 60, -1, -1, 1'b1);
    add_markers(57, 60, -1, -1, 1'b0);
    leave_step(name);
    add_markers(61, 70, -1, -1, 1'b1);
    add_markers(61, 70, -1, -1, 1'b0);
    run_markers(name, 300);
    check_settled(name);
    expect_situation(name, SECOND_MARKER);
    if (!back) begin
      want(200, 200, 1'b1);
    end
    want(57, 59, 1'b1);
    want(60, 70, 1'b0);
    expect_trailers(name);
    expect_losses(name, back ? 3 : 4, back ? 4 : 3);
  endtask

  // The front numbering goes back to 55, its second accepted marker, with
  // the back side's passed at 58, in the cycle of back marker 59. Back frame
  // 59 is freed, and no count is set since the back side has not reached the
  // first marker 200, so back frames from 60 on are held and paired. With the sides swapped the same holds for the front side. The
  // writers leave the step after the restart, since the held frames 60 and
  // 61 would otherwise stop both writers.
  task automatic restart_meets_marker_late(input bit back);
    string name;
    name = $sformatf("%s restart at 55 meets marker 59", side_name(back));
    reset_in_step();
    add_range(back, 200, 200);
    add_range(back, 300, 300);
    add_range(back, 54, 55);
    add_range(!back, 56, 59);
    leave_step(name);
    add_range(back, 57, 70);
    add_range(!back, 60, 70);
    run_markers(name, 300);
    check_settled(name);
    expect_situation(name, SECOND_MARKER);
    if (back) begin
      want(56, 59, 1'b1);
    end else begin
      want(200, 200, 1'b1);
      want(300, 300, 1'b1);
      want(54, 55, 1'b1);
      want(57, 59, 1'b1);
    end
    want(60, 70, 1'b0);
    expect_trailers(name);
    expect_losses(name, back ? 4 : 7, back ? 7 : 4);
  endtask

  // Both sides pass 57 and 58, then the front side goes back to 58 at its
  // third accepted marker, in the cycle of back marker 59. The back side's
  // passed is 58 before that cycle and 59 with its marker, so the back side
  // owes one restart: frames 60 to 65 are freed at their markers until back
  // markers 64 and 65 make it. With the sides swapped the same holds for the
  // front side.
  task automatic restart_meets_marker_owed(input bit back);
    string name;
    name = $sformatf("%s restart meets marker 59 and sets a count", side_name(back));
    reset_in_step();
    add_range(back, 57, 58);
    add_range(back, 57, 65);
    add_range(!back, 57, 58);
    add_range(!back, 58, 65);
    leave_step(name);
    add_range(!back, 64, 65);
    run_markers(name, 300);
    add_range(1'b0, 66, 70);
    add_range(1'b1, 66, 70);
    run_markers(name, 300);
    check_settled(name);
    expect_situation(name, OWED_SET);
    want(57, 58, 1'b0);
    if (back) begin
      want(58, 65, 1'b1);
      want(64, 65, 1'b1);
    end else begin
      want(57, 65, 1'b1);
    end
    want(66, 70, 1'b0);
    expect_trailers(name);
    expect_losses(name, back ? 10 : 9, back ? 9 : 10);
  endtask

  // Both sides at 100 go back in one cycle, one side to 60 and the other to
  // 50, and neither owes a restart. Both counts stay at zero. The frame 60
  // of that cycle is freed, since it is after 50, and from 61 on the frames
  // of the side at 60 wait for the other side and are paired.
  task automatic both_restart(input bit back);
    string name;
    name = $sformatf("%s to 60 and %s to 50 in one cycle", side_name(back), side_name(!back));
    reset_in_step();
    add_range(1'b0, 97, 100);
    add_range(1'b1, 97, 100);
    add_range(back, 59, 62);
    add_range(!back, 49, 52);
    run_markers(name, 300);
    in_step = 1'b0;
    expect_situation(name, BOTH_RESTART);
    add_range(!back, 53, 70);
    add_range(back, 63, 70);
    run_markers(name, 300);
    check_settled(name);
    want(97, 100, 1'b0);
    if (back) begin
      want(49, 60, 1'b1);
    end else begin
      want(59, 60, 1'b1);
    end
    want(61, 70, 1'b0);
    expect_trailers(name);
    expect_losses(name, back ? 12 : 2, back ? 2 : 12);
  endtask

  // One side owes a restart (the other side went back to 60) when both
  // sides go back in one cycle, to 50 and 30. The count stays at one, so the
  // owing side's frames 51 and 52 are freed at their markers, and its next
  // restart (to 30) makes it. Frames pair again from 33 on.
  task automatic both_restart_owed(input bit back);
    string name;
    name = $sformatf("%s owes one when both go back in one cycle", side_name(back));
    reset_in_step();
    add_range(1'b0, 97, 100);
    add_range(1'b1, 97, 100);
    run_markers(name, 300);
    add_restart(!back, 60);
    run_markers(name, 300);
    add_range(back, 49, 52);
    add_range(!back, 29, 32);
    run_markers(name, 300);
    expect_situation(name, BOTH_RESTART_OWED);
    add_range(back, 29, 32);
    run_markers(name, 300);
    add_range(1'b0, 33, 40);
    add_range(1'b1, 33, 40);
    run_markers(name, 300);
    in_step = 1'b0;
    check_settled(name);
    want(97, 100, 1'b0);
    if (back) begin
      want(59, 62, 1'b1);
    end else begin
      want(49, 52, 1'b1);
    end
    want(29, 32, 1'b1);
    want(33, 40, 1'b0);
    expect_trailers(name);
    expect_losses(name, 8, 8);
  endtask

  // Both sides at 99, then one side sends 100, 99 (unexpected), 100 and 101
  // and restarts at its second 100, which leaves the other side owing one
  // restart. The other side's frame 100 of the old numbering is freed at its
  // marker, and its own restart at 100 pays the count and answers the first
  // side's. Frame 100 of the new numbering is lost to the old 100, which
  // passes the held back frame, but the restart keeps the first side's held
  // frame 101, so frames from 101 on are matched.
  task automatic restart_in_turn(input bit first);
    string name;
    name = $sformatf("%s restart at 100, then the %s restart", side_name(first), side_name(!first));
    reset_device();
    add_range(1'b0, 97, 99);
    add_range(1'b1, 97, 99);
    run_markers(name, 300);
    add_range(first, 100, 100);
    add_range(first, 99, 101);
    run_markers(name, 9000);
    add_range(!first, 100, 100);
    add_range(!first, 99, 101);
    run_markers(name, 300);
    want(97, 99, 1'b0);
    want(100, 100, 1'b1);
    want(99, 100, 1'b1);
    want(101, 101, 1'b0);
    expect_trailers({name, ", after both restarts"});

    add_range(1'b0, 102, 121);
    add_range(1'b1, 102, 121);
    run_markers(name, 300);
    check_settled(name);
    expect_situation(name, OWED_SET);
    expect_situation(name, ANSWERED);
    expect_situation(name, KEEPING);
    want(102, 121, 1'b0);
    expect_trailers(name);
    expect_losses(name, 3, 3);
  endtask

  // Both sides share frame 100, their first after reset. One side restarts
  // at its second accepted marker (59 unexpected, then 60), and since the
  // other side has passed that side's first marker the other side owes one
  // restart. Its frames 101 and 102 of the old numbering are freed at their
  // markers, its restart at 60 pays the count, and frames from 63 on are
  // matched.
  task automatic second_marker_restart(input bit first);
    string name;
    name = $sformatf("%s restart at its second marker after sharing 100", side_name(first));
    reset_device();
    add_range(1'b0, 100, 100);
    add_range(1'b1, 100, 100);
    run_markers(name, 300);
    add_range(first, 59, 62);
    run_markers(name, 300);
    add_range(!first, 101, 102);
    add_range(!first, 59, 62);
    run_markers(name, 300);
    want(100, 100, 1'b0);
    if (first) begin
      want(101, 102, 1'b1);
    end
    want(59, 62, 1'b1);
    expect_trailers({name, ", after both restarts"});

    add_range(1'b0, 63, 110);
    add_range(1'b1, 63, 110);
    run_markers(name, 300);
    add_range(1'b0, 111, 130);
    add_range(1'b1, 111, 130);
    run_markers(name, 300);
    check_settled(name);
    expect_situation(name, OWED_SET);
    expect_situation(name, ANSWERED);
    want(63, 130, 1'b0);
    expect_trailers(name);
  endtask

  // Both sides at 99, then one side restarts at its second 100 and again at
  // 50, so the other side owes two restarts. Its frame 100 of the old
  // numbering and frames 100 to 102 of the middle one are freed at their
  // markers, and after its restart at 50 frames from 51 on are matched.
  task automatic two_restarts_in_turn(input bit first);
    string name;
    name = $sformatf("%s restarts at 100 and 50, then the %s restarts", side_name(first), side_name(!first));
    reset_device();
    add_range(1'b0, 97, 99);
    add_range(1'b1, 97, 99);
    run_markers(name, 300);
    add_range(first, 100, 100);
    add_range(first, 99, 100);
    add_range(first, 49, 50);
    run_markers(name, 300);
    add_range(!first, 100, 100);
    add_range(!first, 99, 102);
    add_range(!first, 49, 50);
    run_markers(name, 300);
    want(97, 99, 1'b0);
    want(100, 100, 1'b1);
    if (first) begin
      want(99, 102, 1'b1);
    end else begin
      want(99, 100, 1'b1);
    end
    want(49, 50, 1'b1);
    expect_trailers({name, ", after both restarts"});

    add_range(1'b0, 51, 110);
    add_range(1'b1, 51, 110);
    run_markers(name, 300);
    add_range(1'b0, 111, 130);
    add_range(1'b1, 111, 130);
    run_markers(name, 300);
    check_settled(name);
    expect_situation(name, OWED_MORE);
    expect_situation(name, PAID_STILL_OWING);
    want(51, 130, 1'b0);
    expect_trailers(name);
  endtask

  // Both sides at 100. One side restarts to 59 and again to 19, and its
  // markers 60 to 62 are lost, so only its restart at 20 is seen and the
  // other side owes one. The other side pays it at 60 and holds 60 and 61,
  // so its writer waits with 62. Its restart at 20 then answers the first
  // side's and sets no count. Frames 60 to 62 of the middle numbering meet
  // frames 60 to 62 of the newest one, since nothing tells them apart. With
  // long frames 19 and 20 on the other side, the first side holds its frames
  // 63 and 64 when the other side restarts at 20, and the restart keeps them.
  task automatic hidden_of_two(input bit first, input bit long_frames);
    string name;
    name = $sformatf("%s restarts to 59 and 19 with 60 to 62 lost, then the %s restarts", side_name(first), side_name(!first));
    if (long_frames) begin
      name = {name, " with long 19 and 20"};
    end
    reset_device();
    add_range(1'b0, 97, 100);
    add_range(1'b1, 97, 100);
    run_markers(name, 300);
    add_range(first, 59, 59);
    add_range(first, 19, 22);
    run_markers(name, 300);
    add_range(!first, 101, 102);
    add_range(!first, 59, 62);
    add_range(!first, 19, 22);
    if (long_frames && first) begin
      front_long = '{19, 20};
    end else if (long_frames) begin
      back_long = '{19, 20};
    end
    wait_sent(name, !first, 9, 300);
    expect_waiting(name, !first, 5);
    want(97, 100, 1'b0);
    if (first) begin
      want(101, 102, 1'b1);
      want(59, 59, 1'b1);
    end else begin
      want(59, 59, 1'b1);
      want(19, 22, 1'b1);
    end
    expect_trailers({name, ", the second writer waiting with 62"});

    add_range(1'b0, 23, 110);
    add_range(1'b1, 23, 110);
    run_markers(name, 300);
    add_range(1'b0, 111, 130);
    add_range(1'b1, 111, 130);
    run_markers(name, 300);
    check_settled(name);
    expect_situation(name, ANSWERED_NO_COUNT);
    if (long_frames) begin
      expect_situation(name, KEEPING);
    end
    if (first) begin
      want(60, 62, 1'b0);
      want(19, 62, 1'b1);
    end else begin
      want(23, 59, 1'b1);
      want(60, 62, 1'b0);
    end
    want(63, 130, 1'b0);
    expect_trailers(name);
  endtask

  // Both sides at 99, then one side restarts at its second 100. The other
  // side's marker 100 of the old numbering is lost, so it sends 99
  // (unexpected), 100 and 101 and its restart is not seen. It owes one
  // restart, and its accepted marker 100 right after its own unexpected 99,
  // not after the first side's restart marker, pays the count as a hidden
  // restart. Frames from 100 of the new numbering on are matched.
  task automatic hidden_by_lost_marker(input bit first);
    string name;
    name = $sformatf("%s restart at 100, the %s restart hidden by its lost 100", side_name(first), side_name(!first));
    reset_device();
    add_range(1'b0, 97, 99);
    add_range(1'b1, 97, 99);
    run_markers(name, 300);
    add_range(first, 100, 100);
    add_range(first, 99, 101);
    run_markers(name, 9000);
    add_range(!first, 99, 101);
    run_markers(name, 300);
    add_range(1'b0, 102, 121);
    add_range(1'b1, 102, 121);
    run_markers(name, 300);
    check_settled(name);
    expect_situation(name, HIDDEN);
    expect_situation(name, ANSWERED);
    want(97, 99, 1'b0);
    if (!first) begin
      want(100, 100, 1'b1);
    end
    want(99, 99, 1'b1);
    want(100, 121, 1'b0);
    expect_trailers(name);
    expect_losses(name, first ? 1 : 2, first ? 2 : 1);
  endtask

  // Both sides at 100 restart to 60, the other side first. The moved
  // side loses its marker 60, so its restart is seen at 62 and pays the count
  // without the marker of the other side's restart. Both sides then count on
  // to 70 and restart to 60 again, the moved side first. Each side has made
  // two restarts to the same numbers, so frames from 63 on are matched.
  task automatic restart_marker_moved(input bit moved);
    string name;
    name = $sformatf("%s restart moved to 62 by its lost 60, then both to 60 again", side_name(moved));
    reset_device();
    add_range(1'b0, 97, 100);
    add_range(1'b1, 97, 100);
    run_markers(name, 300);
    add_range(!moved, 59, 62);
    run_markers(name, 300);
    add_range(moved, 59, 59);
    add_range(moved, 61, 62);
    run_markers(name, 300);
    add_range(1'b0, 63, 70);
    add_range(1'b1, 63, 70);
    run_markers(name, 300);
    add_range(moved, 59, 62);
    run_markers(name, 300);
    add_range(!moved, 59, 62);
    run_markers(name, 300);
    add_range(1'b0, 63, 80);
    add_range(1'b1, 63, 80);
    run_markers(name, 300);
    check_settled(name);
    want(97, 100, 1'b0);
    if (moved) begin
      want(59, 62, 1'b1);
    end else begin
      want(59, 59, 1'b1);
      want(61, 62, 1'b1);
    end
    want(63, 70, 1'b0);
    want(59, 62, 1'b1);
    want(63, 80, 1'b0);
    expect_trailers(name);
  endtask

  // 3,000 clk_io cycles
  localparam int IO_WAIT = 9000;

  // After frames 1 to 3, one side's markers of frames 4 and 5 arrive
  // corrupted to 1000 and 1001. Marker 1001 is accepted and skips, keeping
  // 3, so marker 7 after the unexpected 6 is a return: it frees the held
  // frame 1001 and sets no count, and frames from 7 on are matched.
  task automatic corrupted_pair(input bit back);
    string name;
    name = $sformatf("%s 1000 and 1001 for 4 and 5", side_name(back));
    reset_device();
    add_range(1'b0, 1, 3);
    add_range(1'b1, 1, 3);
    run_markers(name, 300);
    add_range(back, 1000, 1001);
    add_range(back, 6, 7);
    run_markers(name, 300);
    want(1, 3, 1'b0);
    if (!back) begin
      want(1000, 1001, 1'b1);
      want(6, 6, 1'b1);
    end
    expect_trailers({name, ", before the other side's 4 to 7"});

    add_range(!back, 4, 7);
    run_markers(name, IO_WAIT);
    add_range(1'b0, 8, 20);
    add_range(1'b1, 8, 20);
    run_markers(name, 300);
    add_range(1'b0, 21, 40);
    add_range(1'b1, 21, 40);
    run_markers(name, 300);
    check_settled(name);
    expect_situation(name, SKIPS);
    expect_situation(name, RETURNS);
    if (back) begin
      want(4, 6, 1'b1);
    end
    want(7, 40, 1'b0);
    expect_trailers(name);
    expect_losses(name, 3, 3);
  endtask

  // Both sides at 100, one side restarts to 60 and the moved side
  // makes the same restart with its marker 60 lost. Its restart at 62 has
  // the number 60, so it pays the count and answers. Both sides then
  // restart to 60 again, the moved side first, which leaves the other side
  // owing one that its own restart pays.
  task automatic moved_restart_again(input bit moved);
    string name;
    name = $sformatf("%s restart moved by its lost 60, both again to 60", side_name(moved));
    reset_device();
    add_range(1'b0, 97, 100);
    add_range(1'b1, 97, 100);
    run_markers(name, 300);
    add_range(!moved, 59, 62);
    run_markers(name, 300);
    add_range(moved, 59, 59);
    add_range(moved, 61, 62);
    run_markers(name, 300);
    expect_situation(name, MOVED);
    add_range(1'b0, 63, 70);
    add_range(1'b1, 63, 70);
    run_markers(name, 300);
    want(97, 100, 1'b0);
    if (moved) begin
      want(59, 62, 1'b1);
    end else begin
      want(59, 59, 1'b1);
      want(61, 62, 1'b1);
    end
    want(63, 70, 1'b0);
    expect_trailers({name, ", after the first restarts"});

    add_range(moved, 59, 62);
    run_markers(name, IO_WAIT);
    add_range(!moved, 59, 62);
    run_markers(name, IO_WAIT);
    add_range(1'b0, 63, 90);
    add_range(1'b1, 63, 90);
    run_markers(name, 300);
    add_range(1'b0, 91, 110);
    add_range(1'b1, 91, 110);
    run_markers(name, 300);
    check_settled(name);
    want(59, 62, 1'b1);
    want(63, 110, 1'b0);
    expect_trailers(name);
  endtask

  // Both sides at 100, one side restarts to 59 and 19 with markers
  // 60 to 62 lost, and the other side makes both restarts with long frames
  // 19 and 20. Its restart at 20 answers, so the first side's frames 63 and
  // 64, held by then, are kept and matched.
  task automatic answered_keeps_held(input bit first);
    string name;
    name = $sformatf("%s 59 and 19 with 60 to 62 lost, %s long 19 and 20", side_name(first), side_name(!first));
    reset_device();
    add_range(1'b0, 97, 100);
    add_range(1'b1, 97, 100);
    run_markers(name, 300);
    add_range(first, 59, 59);
    add_range(first, 19, 22);
    run_markers(name, 300);

    add_range(!first, 101, 102);
    add_range(!first, 59, 62);
    add_range(!first, 19, 22);
    if (first) begin
      front_long = '{19, 20};
    end else begin
      back_long = '{19, 20};
    end
    repeat (IO_WAIT) @(posedge clk);
    expect_waiting(name, !first, 5);
    want(97, 100, 1'b0);
    if (first) begin
      want(101, 102, 1'b1);
      want(59, 59, 1'b1);
    end else begin
      want(59, 59, 1'b1);
      want(19, 22, 1'b1);
    end
    expect_trailers({name, ", the second writer waiting with 62"});

    add_range(1'b0, 23, 110);
    add_range(1'b1, 23, 110);
    run_markers(name, 300);
    check_settled(name);
    expect_situation(name, KEEPING);
    if (first) begin
      want(60, 62, 1'b0);
      want(19, 62, 1'b1);
    end else begin
      want(23, 59, 1'b1);
      want(60, 62, 1'b0);
    end
    want(63, 110, 1'b0);
    expect_trailers(name);
  endtask

  // Both sides at 100 restart to 59, the other side first. The moved side
  // loses its marker 59, so its 60 is unexpected and its restart at 61 has
  // the number 61. That is one apart from the other side's 60, so it pays
  // the count and answers. Both sides then restart to 59 again, the moved
  // side first, and the other side's restart pays the count that this
  // leaves, so frames from 63 on are matched.
  task automatic restart_first_lost(input bit moved);
    string name;
    name = $sformatf("%s restart to 61 with its 59 lost, then both to 59 again", side_name(moved));
    reset_device();
    add_numbered(1'b0, 97, 100, 0);
    add_numbered(1'b1, 97, 100, 0);
    run_markers(name, 300);
    add_numbered(!moved, 59, 62, 1);
    run_markers(name, 300);
    add_numbered(moved, 60, 62, 1);
    run_markers(name, 300);
    expect_situation(name, ANSWERED_NEAR);
    add_numbered(1'b0, 63, 70, 1);
    add_numbered(1'b1, 63, 70, 1);
    run_markers(name, 300);
    want(97, 100, 1'b0);
    if (moved) begin
      want(59, 62, 1'b1);
    end else begin
      want(60, 62, 1'b1);
    end
    want(63, 70, 1'b0);
    expect_trailers({name, ", after the first restarts"});

    add_numbered(moved, 59, 62, 2);
    run_markers(name, IO_WAIT);
    add_numbered(!moved, 59, 62, 2);
    run_markers(name, IO_WAIT);
    add_numbered(1'b0, 63, 90, 2);
    add_numbered(1'b1, 63, 90, 2);
    run_markers(name, 300);
    add_numbered(1'b0, 91, 110, 2);
    add_numbered(1'b1, 91, 110, 2);
    run_markers(name, 300);
    check_settled(name);
    want(59, 62, 1'b1);
    want(63, 110, 1'b0);
    expect_trailers(name);
    expect_losses(name, moved ? 8 : 7, moved ? 7 : 8);
  endtask

  // Both sides at 97. One side loses marker 98, so its 100 skips and keeps
  // 97, and its front-end then restarts into the skipped numbers with 99,
  // 100 and 101. The second 100 is the fourth marker since 97, below the
  // tally of 101, so it is a restart and the other side owes one. The
  // other side's frames 98 to 100 of the old numbering are freed at their
  // markers, and its own restart at 100 pays the count and answers. Frame
  // 100 of the new numbering is lost to the other side's old 100, which
  // passes it, and frames from 101 on are matched, each with the other
  // side's frame of the same numbering.
  task automatic restart_into_skip(input bit lost);
    string name;
    name = $sformatf("%s 98 lost, then both restart to 100", side_name(lost));
    reset_device();
    add_numbered(1'b0, 90, 97, 0);
    add_numbered(1'b1, 90, 97, 0);
    run_markers(name, 300);
    add_numbered(lost, 99, 100, 0);
    add_numbered(lost, 99, 101, 1);
    run_markers(name, 300);
    expect_situation(name, BELOW_TALLY);
    want(90, 97, 1'b0);
    if (!lost) begin
      want(99, 100, 1'b1);
      want(99, 99, 1'b1);
    end
    expect_trailers({name, ", before the other side's 98"});

    add_numbered(!lost, 98, 100, 0);
    add_numbered(!lost, 99, 101, 1);
    run_markers(name, 300);
    if (lost) begin
      want(98, 100, 1'b1);
      want(99, 99, 1'b1);
    end
    want(100, 100, 1'b1);
    want(101, 101, 1'b0);
    expect_trailers({name, ", after both restarts"});

    add_numbered(1'b0, 102, 110, 1);
    add_numbered(1'b1, 102, 110, 1);
    run_markers(name, 300);
    add_numbered(1'b0, 111, 130, 1);
    add_numbered(1'b1, 111, 130, 1);
    run_markers(name, 300);
    check_settled(name);
    expect_situation(name, ANSWERED);
    want(102, 130, 1'b0);
    expect_trailers(name);
    expect_losses(name, lost ? 5 : 4, lost ? 4 : 5);
  endtask

  // After frames 1 to 3, one side's markers of frames 4 and 5 arrive
  // corrupted to 1 and 2. Marker 2 goes back and is taken for a restart,
  // which leaves the other side owing one. The side's next accepted marker
  // is 7, the fourth since 3, so the restart is withdrawn with its count,
  // and frames from 7 on are matched.
  task automatic corrupted_pair_below(input bit back);
    string name;
    name = $sformatf("%s 1 and 2 for 4 and 5", side_name(back));
    reset_device();
    add_numbered(1'b0, 1, 3, 0);
    add_numbered(1'b1, 1, 3, 0);
    run_markers(name, 300);
    add_numbered(back, 1, 2, CORRUPTED);
    add_numbered(back, 6, 7, 0);
    run_markers(name, 300);
    expect_situation(name, RESTARTS);
    expect_situation(name, WITHDRAWN);
    want(1, 3, 1'b0);
    if (!back) begin
      want(1, 2, 1'b1);
      want(6, 6, 1'b1);
    end
    expect_trailers({name, ", before the other side's 4 to 7"});

    add_numbered(!back, 4, 7, 0);
    run_markers(name, IO_WAIT);
    add_numbered(1'b0, 8, 20, 0);
    add_numbered(1'b1, 8, 20, 0);
    run_markers(name, 300);
    add_numbered(1'b0, 21, 40, 0);
    add_numbered(1'b1, 21, 40, 0);
    run_markers(name, 300);
    check_settled(name);
    if (back) begin
      want(4, 6, 1'b1);
    end
    want(7, 40, 1'b0);
    expect_trailers(name);
    expect_losses(name, 3, 3);
  endtask

  // After frames 1 to 3, one side's markers of frames 4 to 7 arrive as two
  // corrupted pairs, 1000 and 1001, then 2000 and 2001. Marker 1001 is a
  // far skip that keeps 3, and its frame is held. Marker 2001 is more than
  // 256 after the tally of 7, a corrupted number ahead, so its frame is
  // freed at its marker and the writer reaches 8 and 9 without the other
  // side. Marker 9 returns and frees frame 1001, and frames from 9 on are
  // matched.
  task automatic two_pairs_ahead(input bit back);
    string name;
    name = $sformatf("%s 1000, 1001, 2000 and 2001 for 4 to 7", side_name(back));
    reset_device();
    add_numbered(1'b0, 1, 3, 0);
    add_numbered(1'b1, 1, 3, 0);
    run_markers(name, 300);
    add_numbered(back, 1000, 1001, CORRUPTED);
    add_numbered(back, 2000, 2001, CORRUPTED);
    add_numbered(back, 8, 9, 0);
    wait_sent(name, back, 9, 300);
    expect_situation(name, AHEAD);
    expect_situation(name, RETURNS);
    want(1, 3, 1'b0);
    if (!back) begin
      want(1000, 1001, 1'b1);
      want(2000, 2001, 1'b1);
      want(8, 8, 1'b1);
    end
    expect_trailers({name, ", before the other side's 4 to 9"});

    add_numbered(!back, 4, 9, 0);
    run_markers(name, IO_WAIT);
    add_numbered(1'b0, 10, 20, 0);
    add_numbered(1'b1, 10, 20, 0);
    run_markers(name, 300);
    add_numbered(1'b0, 21, 40, 0);
    add_numbered(1'b1, 21, 40, 0);
    run_markers(name, 300);
    check_settled(name);
    if (back) begin
      want(4, 8, 1'b1);
    end
    want(9, 40, 1'b0);
    expect_trailers(name);
    expect_losses(name, 5, 5);
  endtask

  task automatic directed_scenarios();
    // Both sides count up together
    reset_device();
    add_markers(5, 40, -1, -1, 1'b1);
    add_markers(5, 40, -1, -1, 1'b0);
    run_markers("plain", 300);
    check_settled("plain");
    expect_losses("plain", 0, 0);

    // A corrupted front marker, 74 in place of 10. Front frames 10 and 11 are
    // lost and back frames 10 and 11 are freed, nothing more
    reset_device();
    add_markers(5, 30, 10, 74, 1'b1);
    add_markers(5, 30, -1, -1, 1'b0);
    run_markers("front 74 for 10", 300);
    check_settled("front 74 for 10");
    expect_losses("front 74 for 10", 2, 2);

    // The same on the back side
    reset_device();
    add_markers(5, 30, -1, -1, 1'b1);
    add_markers(5, 30, 10, 74, 1'b0);
    run_markers("back 74 for 10", 300);
    check_settled("back 74 for 10");
    expect_losses("back 74 for 10", 2, 2);

    // A lost front marker, so frames 10 and 11 arrive as one frame 11
    reset_device();
    add_markers(5, 30, 10, -1, 1'b1);
    add_markers(5, 30, -1, -1, 1'b0);
    run_markers("front 10 lost", 300);
    check_settled("front 10 lost");
    expect_losses("front 10 lost", 1, 2);

    // A lost back marker
    reset_device();
    add_markers(5, 30, -1, -1, 1'b1);
    add_markers(5, 30, 10, -1, 1'b0);
    run_markers("back 10 lost", 300);
    check_settled("back 10 lost");
    expect_losses("back 10 lost", 2, 1);

    // Numbers through the wrap at 65535
    reset_device();
    add_markers(65530, 65535, -1, -1, 1'b1);
    add_markers(0, 8, -1, -1, 1'b1);
    add_markers(65530, 65535, 65533, 4000, 1'b0);
    add_markers(0, 8, -1, -1, 1'b0);
    run_markers("wrap", 300);
    check_settled("wrap");
    expect_losses("wrap", 2, 2);

    // Reset after front marker 10 and before back marker 10. After reset the
    // back side sends 10 again as its first marker, which is accepted and
    // freed once the front side passes it.
    reset_device();
    add_markers(3, 10, -1, -1, 1'b1);
    add_markers(3, 9, -1, -1, 1'b0);
    run_markers("before reset", 300);
    rst_n = 1'b0;
    #50;
    clear_records();
    @(negedge clk);
    rst_n = 1'b1;
    add_markers(11, 30, -1, -1, 1'b1);
    add_markers(10, 30, -1, -1, 1'b0);
    run_markers("reset between markers", 300);
    check_settled("reset between markers");
    expect_losses("reset between markers", 0, 1);

    // A corrupted first marker after reset, 131 in place of 30, is accepted.
    // Marker 31 is then unexpected and 32 is accepted, which releases the
    // held frame 131, so neither side stalls. The other side waits at 31
    // until then.
    reset_device();
    add_markers(30, 32, 30, 131, 1'b1);
    add_markers(30, 31, -1, -1, 1'b0);
    run_markers("front first 131 for 30", 300);
    add_markers(33, 50, -1, -1, 1'b1);
    add_markers(32, 50, -1, -1, 1'b0);
    run_markers("front first 131 for 30", 300);
    check_settled("front first 131 for 30");
    expect_losses("front first 131 for 30", 2, 2);

    reset_device();
    add_markers(30, 31, -1, -1, 1'b1);
    add_markers(30, 32, 30, 131, 1'b0);
    run_markers("back first 131 for 30", 300);
    add_markers(32, 50, -1, -1, 1'b1);
    add_markers(33, 50, -1, -1, 1'b0);
    run_markers("back first 131 for 30", 300);
    check_settled("back first 131 for 30");
    expect_losses("back first 131 for 30", 2, 2);

    // The same with the other side already at 40
    for (int back = 0; back < 2; back++) begin
      corrected_first_ahead(1'(back));
    end

    // Held front frame with runs of discarded frames behind it. With four
    // the accepted marker 41 frees it. With nine it is freed when the queue
    // of eight fills, and the writer goes on.
    held_with_run(4);
    held_with_run(9);

    // Held front frame 10, six discarded frames and the held frame 11 fill
    // the queue. Nothing is freed, and the writer waits for a slot with 12.
    reset_device();
    add_markers(1, 3, -1, -1, 1'b0);
    add_front(10);
    for (int number = 500; number <= 900; number += 100) begin
      add_front(number);
    end
    add_front(10);
    add_front(11);
    add_front(12);
    wait_sent("second held frame", 1'b0, 8, 300);
    expect_waiting("second held frame", 1'b0, 1);
    expect_trailers("second held frame before the back side");
    add_markers(4, 12, -1, -1, 1'b0);
    run_markers("second held frame", 300);
    check_settled("second held frame");
    want(10, 10, 1'b0);
    for (int number = 500; number <= 900; number += 100) begin
      want(number, number, 1'b1);
    end
    want(10, 10, 1'b1);
    want(11, 12, 1'b0);
    expect_trailers("second held frame");
    expect_losses("second held frame", 6, 9);

    // Front marker 6 corrupted to 2 while frame 5 waits for the back side.
    // Only frames 6 and 7 are lost, and frame 5 is matched.
    reset_device();
    add_markers(1, 12, 6, 2, 1'b1);
    add_markers(1, 4, -1, -1, 1'b0);
    wait_sent("front 2 for 6 behind held 5", 1'b0, 8, 300);
    want(1, 4, 1'b0);
    expect_trailers("front 2 for 6 behind held 5, before back 5");
    add_markers(5, 12, -1, -1, 1'b0);
    run_markers("front 2 for 6 behind held 5", 300);
    check_settled("front 2 for 6 behind held 5");
    want(5, 5, 1'b0);
    want(2, 2, 1'b1);
    want(7, 7, 1'b1);
    want(8, 12, 1'b0);
    expect_trailers("front 2 for 6 behind held 5");
    expect_losses("front 2 for 6 behind held 5", 2, 2);

    // Frames of the old numbering that close after the other side's restart
    for (int back = 0; back < 2; back++) begin
      old_numbering(1'(back), 1'b0);
      old_numbering(1'(back), 1'b1);
      few_back(1'(back));
    end

    // As above, back marker 51 leaves the front side owing one restart. The
    // back side then counts on to 103 and goes back again to 21, so the front
    // side owes two: its frames 104 and 105 are freed at their markers, its
    // restart at 22 makes one, and frames 22 to 30 are still freed until its
    // restart at 30 makes the other.
    reset_device();
    add_markers(95, 103, -1, -1, 1'b1);
    add_markers(95, 99, -1, -1, 1'b0);
    wait_sent("front owes two", 1'b0, 7, 300);
    wait_sent("front owes two", 1'b1, 5, 0);
    add_markers(50, 51, -1, -1, 1'b0);
    wait_sent("front owes two", 1'b1, 7, 0);
    wait_sent("front owes two", 1'b0, 9, 300);
    add_markers(52, 103, -1, -1, 1'b0);
    wait_sent("front owes two", 1'b1, 59, 300);
    add_front(104);
    wait_sent("front owes two", 1'b0, 10, 300);
    add_back(20);
    add_back(21);
    wait_sent("front owes two", 1'b1, 61, 300);
    add_front(105);
    add_front(21);
    add_front(22);
    wait_sent("front owes two", 1'b0, 13, 300);
    add_markers(22, 30, -1, -1, 1'b0);
    add_markers(23, 30, -1, -1, 1'b1);
    run_markers("front owes two", 300);
    add_front(29);
    add_front(30);
    run_markers("front owes two", 300);
    add_range(1'b0, 31, 35);
    add_range(1'b1, 31, 35);
    run_markers("front owes two", 300);
    check_settled("front owes two");
    expect_situation("front owes two", PAID_STILL_OWING);
    want(95, 99, 1'b0);
    want(100, 105, 1'b1);
    want(21, 30, 1'b1);
    want(29, 30, 1'b1);
    want(31, 35, 1'b0);
    expect_trailers("front owes two");
    expect_losses("front owes two", 18, 65);

    // Two and three restarts of one side before the other side's first, and
    // the count held at seven
    for (int back = 0; back < 2; back++) begin
      owed_restarts(1'(back), 2);
      owed_restarts(1'(back), 3);
      owed_at_limit(1'(back));
    end

    // Restarts of both sides to the same numbers in turn
    for (int first = 1; first >= 0; first--) begin
      restart_in_turn(1'(first));
      second_marker_restart(1'(first));
      two_restarts_in_turn(1'(first));
      hidden_by_lost_marker(1'(first));
      hidden_of_two(1'(first), 1'b0);
      hidden_of_two(1'(first), 1'b1);
      restart_marker_moved(1'(first));
    end

    // Corrupted pairs, moved restarts and restarts that answer with the
    // other side's frames held
    for (int back = 0; back < 2; back++) begin
      corrupted_pair(1'(back));
      moved_restart_again(1'(back));
      answered_keeps_held(1'(back));
    end

    // Restarts with a lost first marker or into skipped numbers, and
    // corrupted pairs below passed or twice ahead
    for (int back = 0; back < 2; back++) begin
      restart_first_lost(1'(back));
      restart_into_skip(1'(back));
      corrupted_pair_below(1'(back));
      two_pairs_ahead(1'(back));
    end

    // A restart meeting an accepted marker of the other side in one cycle,
    // and restarts of both sides in one cycle
    for (int back = 0; back < 2; back++) begin
      restart_meets_marker(1'(back));
      restart_meets_marker_late(1'(back));
      restart_meets_marker_owed(1'(back));
      both_restart(1'(back));
      both_restart_owed(1'(back));
    end
    in_step = 1'b0;
    front_length = 20;
    back_length = 20;

    // The front numbering goes back to 1000 with the back side's passed at
    // 33768, exactly half the range after it. The back number is the later
    // one, so the back side owes a restart and its frames 33769 to 33771 are
    // freed at their markers while the front side runs ahead, until its own
    // restart at 1011. Both sides start at 33767, so that 1000 is not the
    // front side's second accepted marker.
    reset_device();
    add_front(33767);
    add_front(33768);
    add_back(33767);
    add_back(33768);
    run_markers("half range restart", 300);
    add_front(999);
    add_markers(1000, 1010, -1, -1, 1'b1);
    wait_sent("half range restart", 1'b0, 14, 300);
    add_markers(33769, 33771, -1, -1, 1'b0);
    wait_sent("half range restart", 1'b1, 5, 300);
    add_back(1010);
    add_back(1011);
    run_markers("half range restart", 300);
    add_markers(1012, 1015, -1, -1, 1'b0);
    add_markers(1011, 1015, -1, -1, 1'b1);
    run_markers("half range restart", 300);
    check_settled("half range restart");
    expect_situation("half range restart", OWED_SET);
    want(33767, 33768, 1'b0);
    want(999, 1010, 1'b1);
    want(1011, 1015, 1'b0);
    expect_trailers("half range restart");
    expect_losses("half range restart", 12, 4);
  endtask

  int          rerun_round = -1;
  int unsigned rerun_seed = 0;

  initial begin
    void'($value$plusargs("round=%d", rerun_round));
    void'($value$plusargs("seed=%h", rerun_seed));
    if (rerun_round < 0) begin
      directed_scenarios();
    end

    // Random losses, corruption, discarded runs and two restarts of each
    // side, random timing everywhere. Both sides make the same two restarts:
    // each goes back by one shift for both sides, of 1 to 4 frames, 5 to 40
    // or up to 3,000, at the same place in both streams (so with the same
    // markers) or a few frames apart, and often to a number that the other
    // side has not passed. Markers are lost or corrupted anywhere except in
    // the first four and the last ten of a stream, and are lost more often
    // right before, at and right after a restart. From the fifth round on,
    // two markers in a row are sometimes replaced by two consecutive numbers
    // far ahead, which the side skips to and returns from, now and then
    // twice within a few frames, or by two below the side's passed, which
    // the old numbering then follows. Also from the fifth round on, one side
    // sometimes loses the first marker of a restart, or loses a marker three
    // to five frames before a restart that goes back into the numbers it
    // skipped. The later rounds use frames of a few cycles and more losses,
    // so events of both sides meet in one cycle, and one side often pauses
    // so that the other runs ahead. Every odd round from the fifth on is a
    // light one, with few losses and corruptions, no runs and corrupted
    // pairs on one side only, so that those patterns come alone. Every
    // fifth round from the eighth on lets one side make both restarts
    // before the other side's first. Every fifth from the ninth on runs the
    // writers in step with no lost markers and no runs, so that restarts at
    // the same place in both streams come in one cycle.
    //
    // The last ten markers of both streams are intact and are sent once the
    // device has gone quiet, with both sides in one numbering. The last eight
    // frames must then be matched, neither side may owe a restart, and no
    // frame may be matched with one of another numbering. Rounds with a
    // cause that leaves them unrecoverable by the rules are left out of
    // these checks and of the stall check, and counted apart.
    for (int i = 0; i < SITUATIONS; i++) begin
      situation_total[i] = 0;
    end
    for (int i = 0; i < CAUSES; i++) begin
      unrecoverable[i] = 0;
      recovered_anyway[i] = 0;
      stalled_unrecoverable[i] = 0;
    end
    longest_wait = 0;
    judge_numberings_later = 1'b1;
    for (int round = 0; round < ROUNDS; round++) begin
      int          start;
      int          drop;
      int          corrupt;
      int          pair_percent;
      int          below_percent;
      int          cause;
      int          run_percent;
      int          restart_index;
      int          restart_gap;
      int          restart_at [2][2];
      int          restart_shift [2];
      bit          early;
      bit          light;
      int          pair_side;
      int unsigned seed;
      bit          recovered;
      bit          numberings_differ;
      logic [15:0] tail [2][$];
      int          tail_numbering [2][$];
      bit          forced_lost [2][STREAM_LENGTH];
      bit          protected_marker [2][STREAM_LENGTH];
      string       name;
      if ((rerun_round >= 0) && (round != rerun_round)) begin
        continue;
      end
      if (round == rerun_round) begin
        random_state[STREAM] = rerun_seed;
      end
      seed = random_state[STREAM];
      random_state[TIMING] = seed ^ 32'h85eb_ca6b;
      random_state[DISPATCH] = seed ^ 32'hc2b2_ae35;
      random_state[COLLECT] = seed ^ 32'h27d4_eb2f;
      name = $sformatf("random %0d", round);
      in_step = (round >= 8) && (round % 5 == 4);
      light = (round >= 5) && (round % 2 == 1);
      reset_device();
      front_length = (round < 8) ? random_range(STREAM, 0, 30) : random_range(STREAM, 0, 2);
      back_length = front_length;
      front_pause = (!in_step && (round % 3 == 1)) ? 10 : 0;
      back_pause = (!in_step && (round % 3 == 2)) ? 20 : 0;
      corrupt = light ? 2 : ((round < 8) ? 4 : 12);
      drop = in_step ? 0 : corrupt;
      pair_percent = (round < 4) ? 0 : ((round < 8) ? 2 : 4);
      below_percent = (round < 4) ? 0 : ((light || (round % 4 == 2)) ? 40 : 10);
      run_percent = ((round < 4) || in_step || light) ? 0 : 5;
      pair_side = light ? random_range(STREAM, 0, 1) : -1;
      dispatch_hold = random_range(STREAM, 1, 60);
      collector_rate = random_range(STREAM, 5, 100);
      start = random_range(STREAM, 0, 65535);
      restart_index = (round < 4) ? 1000 : random_range(STREAM, 20, 90);
      for (int k = 0; k < 2; k++) begin
        case (random_range(STREAM, 0, 2))
          0: restart_shift[k] = random_range(STREAM, 1, 4);
          1: restart_shift[k] = random_range(STREAM, 5, 40);
          default: restart_shift[k] = random_range(STREAM, 41, 3000);
        endcase
      end
      for (int side = 0; side < 2; side++) begin
        restart_at[side][0] = restart_index + random_range(STREAM, 0, 10);
        restart_at[side][1] = restart_at[side][0] + random_range(STREAM, 2, 14);
      end
      if (chance(STREAM, 50)) begin
        restart_at[1][0] = restart_at[0][0];
        restart_at[1][1] = restart_at[1][0] + random_range(STREAM, 2, 14);
      end
      if (chance(STREAM, 50)) begin
        restart_at[0][1] = ((restart_at[0][0] > restart_at[1][0]) ? restart_at[0][0] : restart_at[1][0]) + random_range(STREAM, 2, 14);
        restart_at[1][1] = restart_at[0][1];
      end
      if ((round >= 8) && (round % 5 == 3)) begin
        early = chance(STREAM, 50);
        restart_gap = random_range(STREAM, 2, 10);
        restart_at[early][0] = restart_index;
        restart_at[early][1] = restart_index + restart_gap;
        restart_at[!early][0] = restart_at[early][1] + random_range(STREAM, 2, 8);
        restart_at[!early][1] = restart_at[!early][0] + restart_gap;
      end
      // In step, both restarts in one cycle, the second ones only, or the
      // front side's second with the back side's first
      if (in_step) begin
        restart_gap = random_range(STREAM, 2, 14);
        case (random_range(STREAM, 0, 2))
          0: begin
            restart_at[1][0] = restart_at[0][0];
            restart_at[0][1] = restart_at[0][0] + restart_gap;
            restart_at[1][1] = restart_at[0][1];
          end
          1: begin
            restart_at[0][1] = ((restart_at[0][0] > restart_at[1][0]) ? restart_at[0][0] : restart_at[1][0]) + restart_gap;
            restart_at[1][1] = restart_at[0][1];
          end
          default: begin
            restart_at[0][1] = restart_at[0][0] + restart_gap;
            restart_at[1][0] = restart_at[0][1];
            restart_at[1][1] = restart_at[1][0] + random_range(STREAM, 2, 14);
          end
        endcase
      end
      // A restart whose first marker one side loses, or one into the
      // numbers that a side skipped after a lost marker a few frames before
      for (int side = 0; side < 2; side++) begin
        for (int n = 0; n < STREAM_LENGTH; n++) begin
          forced_lost[side][n] = 1'b0;
          protected_marker[side][n] = 1'b0;
        end
      end
      if ((round >= 4) && !in_step) begin
        for (int k = 0; k < 2; k++) begin
          int side;
          int gap;
          side = random_range(STREAM, 0, 1);
          gap = random_range(STREAM, 3, 5);
          if (chance(STREAM, 25) && (restart_at[side][k] - gap > ((k == 0) ? 4 : restart_at[side][0] + 2))) begin
            restart_shift[k] = random_range(STREAM, 2, gap + 1);
            forced_lost[side][restart_at[side][k] - gap] = 1'b1;
            for (int n = restart_at[side][k] - gap + 1; n <= restart_at[side][k] + 2; n++) begin
              protected_marker[side][n] = 1'b1;
            end
          end else if (chance(STREAM, 30)) begin
            forced_lost[side][restart_at[side][k]] = 1'b1;
            protected_marker[side][restart_at[side][k] + 1] = 1'b1;
            protected_marker[side][restart_at[side][k] + 2] = 1'b1;
          end
        end
      end

      for (int side = 0; side < 2; side++) begin
        logic [15:0] last;
        logic [15:0] pair_number;
        bit          pair_open;
        bit          pair_below;
        bit          after_below;
        int          pair_again;
        last = 16'(start - 1);
        pair_number = '0;
        pair_open = 1'b0;
        pair_below = 1'b0;
        after_below = 1'b0;
        pair_again = -1;
        tail[side].delete();
        tail_numbering[side].delete();
        for (int n = 0; n < STREAM_LENGTH; n++) begin
          logic [15:0] number;
          bit          intact;
          bit          near_restart;
          bit          pair_due;
          int          numbering;
          number = 16'(start + n);
          numbering = 0;
          intact = (n <= 3) || (n >= STREAM_LENGTH - TAIL_INTACT) || protected_marker[side][n] || after_below;
          pair_due = !intact && (n == pair_again) && (n + 1 < STREAM_LENGTH - TAIL_INTACT);
          after_below = 1'b0;
          near_restart = 1'b0;
          for (int k = 0; k < 2; k++) begin
            if (n >= restart_at[side][k]) begin
              number -= 16'(restart_shift[k]);
              numbering += int'(restart_shift[k] >= 2);
            end
            if ((n >= restart_at[side][k] - 1) && (n <= restart_at[side][k] + 1)) begin
              near_restart = 1'b1;
            end
          end

          // Second marker of a corrupted pair. The old numbering follows a
          // pair below passed.
          if (pair_open) begin
            pair_open = 1'b0;
            after_below = pair_below;
            number = pair_number + 16'd1;
            numbering = CORRUPTED;
            if (side == 0) begin
              front_markers.push_back(number);
              front_numberings.push_back(numbering);
            end else begin
              back_markers.push_back(number);
              back_numberings.push_back(numbering);
            end
            last = number;
            continue;
          end

          if ((side == 0) && !intact && chance(STREAM, run_percent)) begin
            int length;
            length = chance(STREAM, 50) ? random_range(STREAM, 1, 6) : random_range(STREAM, 7, 12);
            for (int i = 0; i < length; i++) begin
              logic [15:0] noise;
              noise = (i == length - 1) ? number - 16'd1 : 16'(random_next(STREAM));
              if (noise == last + 16'd1) begin
                noise += 16'd7;
              end
              front_markers.push_back(noise);
              front_numberings.push_back(EXTRA);
              last = noise;
            end
          end

          // Lost more often around restarts, so that more restarts are moved
          // by lost markers or seen only as hidden ones. A pair ahead is
          // followed by a second one a few frames later now and then.
          if ((forced_lost[side][n] && !intact) || (!intact && !pair_due && chance(STREAM, near_restart ? 3 * drop : drop))) begin
            // Lost
          end else begin
            if (pair_due || (!intact && (n + 1 < STREAM_LENGTH - TAIL_INTACT) && ((pair_side < 0) || (pair_side == side)) && chance(STREAM, pair_percent))) begin
              pair_below = !pair_due && (n + BELOW_CLEAR < STREAM_LENGTH - TAIL_INTACT) && chance(STREAM, below_percent);
              if (pair_below) begin
                pair_number = number - 16'(random_range(STREAM, 3, 3000));
              end else begin
                pair_number = number + 16'(random_range(STREAM, 1000, 30000));
                pair_again = (!pair_due && chance(STREAM, 30)) ? n + random_range(STREAM, 2, 6) : -1;
              end
              pair_open = 1'b1;
              number = pair_number;
              numbering = CORRUPTED;
            end else if (!intact && chance(STREAM, corrupt)) begin
              number = number + 16'(random_range(STREAM, 1000, 30000));
              numbering = CORRUPTED;
            end
            if (n >= STREAM_LENGTH - TAIL_INTACT) begin
              tail[side].push_back(number);
              tail_numbering[side].push_back(numbering);
            end else if (side == 0) begin
              front_markers.push_back(number);
              front_numberings.push_back(numbering);
            end else begin
              back_markers.push_back(number);
              back_numberings.push_back(numbering);
            end
            last = number;
          end
        end
      end
      front_stream = {front_markers, tail[0]};
      back_stream = {back_markers, tail[1]};
      failed_before = errors;

      // Restarts and losses, then the intact tail once the device is quiet
      stall = "";
      round_wait = 0;
      watch_stalls = 1'b1;
      run_until_quiet();
      if (stall == "") begin
        for (int i = 0; i < TAIL_INTACT; i++) begin
          front_markers.push_back(tail[0][i]);
          back_markers.push_back(tail[1][i]);
          front_numberings.push_back(tail_numbering[0][i]);
          back_numberings.push_back(tail_numbering[1][i]);
        end
        run_markers(name, 2000);
      end
      watch_stalls = 1'b0;

      // Recovery
      numberings_differ = numberings_text(model_front_entered) != numberings_text(model_back_entered);
      model_cause_seen[PAIR_BELOW] = entered_corrupted(model_front_entered) || entered_corrupted(model_back_entered);
      cause = -1;
      for (int i = PAIR_BELOW; i >= 0; i--) begin
        if (model_cause_seen[i]) begin
          cause = i;
        end
      end
      if ((cause < 0) && numberings_differ) begin
        cause = model_return_crossed ? TAKEN_FOR_RETURN : ((crossed_matches != 0) ? MIDDLE_NUMBERING : ONE_SIDED);
      end else if ((cause < 0) && (crossed_matches != 0)) begin
        cause = OWN_NUMBER_KEPT;
      end
      recovered = (stall == "") && (trailer_log.size() >= RECOVERY_FRAMES) && (u_frame_control.front_owed == 0) && (u_frame_control.back_owed == 0);
      for (int i = 0; i < RECOVERY_FRAMES; i++) begin
        if (recovered) begin
          model_trailer_t seen;
          seen = trailer_log[trailer_log.size() - RECOVERY_FRAMES + i];
          recovered = !seen.unmatched && (seen.number == tail[0][TAIL_INTACT - RECOVERY_FRAMES + i]);
        end
      end
      if (cause >= 0) begin
        unrecoverable[cause]++;
        recovered_anyway[cause] += int'(recovered);
        stalled_unrecoverable[cause] += int'(stall != "");
        if (unrecoverable[cause] == 1) begin
          $display("%s: unrecoverable (%s), numberings entered at restarts%s (front) and%s (back), recovered %0d%s", name, cause_name[cause], numberings_text(model_front_entered), numberings_text(model_back_entered), recovered, (stall == "") ? "" : {", ", stall});
          show_round(name, restart_shift, restart_at, seed);
        end
      end else begin
        if (round_wait > longest_wait) begin
          longest_wait = round_wait;
        end
        if (stall != "") begin
          fail($sformatf("%s: %s", name, stall));
        end else if (recovered) begin
          recovered_rounds++;
        end else begin
          fail($sformatf("%s: not recovered, numberings entered at restarts%s on both sides, owed %0d/%0d at the end, last trailers%s", name, numberings_text(model_front_entered), u_frame_control.front_owed, u_frame_control.back_owed, last_trailers(RECOVERY_FRAMES)));
        end
        if (crossed_matches != 0) begin
          fail($sformatf("%s: %0d frames matched across numberings, the first %s", name, crossed_matches, first_crossed));
        end
      end

      if (stall == "") begin
        check_settled(name);
      end else begin
        check_status(name);
      end
      if (errors != failed_before) begin
        show_round(name, restart_shift, restart_at, seed);
      end
      for (int i = 0; i < SITUATIONS; i++) begin
        situation_total[i] += situation[i];
      end
    end
    in_step = 1'b0;
    judge_numberings_later = 1'b0;

    $display("random rounds: %0d, longest wait of a writer for a slot in a recoverable round %0d cycles (limit %0d)", ROUNDS, longest_wait, STALL_LIMIT);
    for (int i = 0; i < SITUATIONS; i++) begin
      $display("random rounds: %s %0d", situation_name[i], situation_total[i]);
    end
    for (int i = 0; i < SITUATIONS; i++) begin
      if ((rerun_round < 0) && (situation_total[i] == 0) && (i != SECOND_MARKER) && (i != OWED_AT_LIMIT) && (i != ANSWERED_NO_COUNT)) begin
        fail($sformatf("random rounds: no %s", situation_name[i]));
      end
    end
    begin
      int total;
      total = 0;
      for (int i = 0; i < CAUSES; i++) begin
        total += unrecoverable[i];
        $display("random rounds: unrecoverable by %s %0d (%0d of them recovered all the same, %0d stalled)", cause_name[i], unrecoverable[i], recovered_anyway[i], stalled_unrecoverable[i]);
      end
      $display("random rounds: recovered %0d of %0d recoverable, %0d unrecoverable", recovered_rounds, ROUNDS - total, total);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
