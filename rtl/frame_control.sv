// Frame slots of both sides and the pairing of front and back frames by
// number. Front frames wait in marker order in a queue of eight, each with its
// tag, and the oldest is decided first. It is matched with the back frame of
// its number, or freed with an unmatched trailer once the back side has passed
// its number or it has been released. A released front frame gives up its
// slot at once and keeps only its place in the queue. A held front frame at
// the head of a full queue is released, so that discarded frames behind it
// never stop the front writer. Back frames that the front side has passed are
// freed and counted. When a side restarts, the frames that the other side
// holds beyond it are freed unless both sides then share one numbering, and
// so is each frame that the other side accepts later in a numbering that
// this side has left, until the other side has made every restart it owes.
// A numbering that comes back from numbers skipped ahead is no restart, and
// a restart that the old numbering follows is withdrawn.
// Matched frames go to the
// dispatcher one at a time, and their slots are freed when the dispatcher
// reports the frame loaded.
module frame_control (
  input  logic        clk,
  input  logic        rst_n,
  // Front writer events
  input  logic        front_open_pulse,
  input  logic        front_open_slot,
  input  logic        front_marker_pulse,
  input  logic [15:0] front_marker_number,
  input  logic        front_marker_slot,
  output logic [1:0]  front_slot_free,
  // Back writer events
  input  logic        back_open_pulse,
  input  logic        back_open_slot,
  input  logic        back_marker_pulse,
  input  logic [15:0] back_marker_number,
  input  logic        back_marker_slot,
  output logic [1:0]  back_slot_free,
  // Matched frames to the dispatcher, one at a time
  output logic        match_valid,
  output logic        match_front_slot,
  output logic        match_back_slot,
  output logic [1:0]  match_tag,
  input  logic        match_ready,
  input  logic        frame_loaded,
  // Trailers in front marker order, to the collector
  output logic        trailer_valid,
  output logic [1:0]  trailer_tag,
  output logic [15:0] trailer_number,
  output logic        trailer_unmatched,
  input  logic        trailer_ready,
  // Status
  output logic        front_unexpected,
  output logic        back_unexpected,
  output logic        front_freed,
  output logic [1:0]  back_freed,
  output logic [15:0] front_passed,
  output logic [15:0] back_passed
);

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_OPEN,
    SLOT_HELD,
    SLOT_MATCHED
  } slot_state_t;

  typedef struct packed {
    logic [15:0] number;
    logic [1:0]  tag;
    logic        released;
    logic        slot;
  } front_entry_t;

  // Serial order of frame numbers
  function automatic logic at_or_after(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return !difference[15];
  endfunction

  function automatic logic after(input logic [15:0] a, input logic [15:0] b);
    return at_or_after(a, b) && (a != b);
  endfunction

  // Between the sides a difference of exactly 32768 makes the back number the
  // later one, so that one side always gives way
  function automatic logic back_at_or_after(input logic [15:0] back, input logic [15:0] front);
    logic [15:0] difference;
    difference = back - front;
    return !difference[15] || (difference == 16'h8000);
  endfunction

  function automatic logic back_after(input logic [15:0] back, input logic [15:0] front);
    return back_at_or_after(back, front) && (back != front);
  endfunction

  // Restart numbers that answer each other. A lost marker of a restart's
  // first frame moves its number on by one.
  function automatic logic near(input logic [15:0] a, input logic [15:0] b);
    return (a == b) || (a == b + 16'd1) || (b == a + 16'd1);
  endfunction

  // Slots and the front queue
  slot_state_t [1:0]     front_state;
  slot_state_t [1:0]     back_state;
  logic [1:0][15:0]      front_number;
  logic [1:0]            front_held;
  logic [1:0][15:0]      back_number;
  logic                  back_first;
  logic [1:0]            back_held;
  front_entry_t [7:0]    queue;
  logic [2:0]            queue_head;
  logic [3:0]            queue_count;
  logic [7:0]            queue_valid;
  logic                  queue_full;
  front_entry_t          head;
  logic                  head_valid;

  assign head = queue[queue_head];
  assign head_valid = queue_count != 4'd0;
  assign queue_full = queue_count == 4'd8;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      logic [2:0] position;
      position = 3'(e) - queue_head;
      queue_valid[e] = {1'b0, position} < queue_count;
    end
  end

  // A frame opens only while the queue has a place for its marker. The writer
  // looks for a slot while its last marker is still arriving, so that marker
  // is counted too. A full queue always drains, since its head is then
  // released, so the front writer waits here only while trailers cannot leave.
  // A front slot is held exactly while the queue keeps a frame of it that is
  // not released, so the numbers of held front frames are kept by slot.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      front_held[i] = front_state[i] == SLOT_HELD;
      back_held[i] = back_state[i] == SLOT_HELD;
      front_slot_free[i] = (front_state[i] == SLOT_FREE) && ((queue_count + 4'(front_marker_pulse)) < 4'd8);
      back_slot_free[i] = back_state[i] == SLOT_FREE;
    end
  end

  // Marker numbering
  logic        front_started;
  logic        back_started;
  logic [15:0] front_expected;
  logic [15:0] back_expected;
  logic        front_passed_valid;
  logic        back_passed_valid;
  logic        front_accept;
  logic        back_accept;
  logic        back_discard;
  logic [1:0]  next_tag;

  assign front_accept = !front_started || (front_marker_number == front_expected);
  assign back_accept = !back_started || (back_marker_number == back_expected);
  assign back_discard = back_marker_pulse && !back_accept;

  // An accepted marker that is not after the number of a frame its side still
  // holds releases that frame, which can only sit in the other slot.
  logic [1:0] front_release_held;
  logic       back_release_held;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      front_release_held[s] = front_marker_pulse && front_accept && front_held[s] && (1'(s) != front_marker_slot) && !after(front_marker_number, front_number[s]);
    end
  end

  assign back_release_held = back_marker_pulse && back_accept && back_held[!back_marker_slot] && !after(back_marker_number, back_number[!back_marker_slot]);

  // Restarts. An accepted marker that is not after its side's passed number
  // means that the side's numbering has gone back, unless it is a return
  // (below). The other side's frames beyond it would then only meet frames
  // of other events, so they are freed at once, the one whose marker arrives
  // in the same cycle included, unless the restart answers the other side's
  // latest restart or pays the last restart that its side owes: both sides
  // then share one numbering again.
  //
  // Each side counts the restarts of the other side that it has still to
  // make (owed, held at seven). While a side owes one, it is in a numbering
  // that the other side has left, and each frame it accepts is freed at its
  // marker. A restart of a side that owes pays one, and its own frame is
  // freed if the side still owes another. A restart of a side that owes none
  // adds one to the other side's count if that side already owes. With
  // neither side owing, a restart answers the other side's latest restart if
  // that one is still unanswered and has the same number or one a single
  // number apart (a lost marker of its first frame moves it on by one), and
  // sets no count; otherwise it sets the other side's count to one once that
  // side has passed a number, the marker of the same cycle included. At a side's
  // second accepted marker after reset, which may correct a corrupted first
  // marker, it does so only if the other side's passed number is at or after
  // the side's first marker. Each side keeps the number of its latest
  // restart until a restart of the other side answers it. The number of a restart is the one after the side's last unexpected
  // marker that went back, so a restart that lost markers moved on keeps the
  // number it was made to. A side that owes and accepts a marker right after
  // its own unexpected marker, with a number not after the other side's
  // latest restart number, has made a restart that a lost marker hid: it
  // pays one as a restart would, and frees no frame of the other side.
  // Restarts of both sides in one cycle leave both counts, since each pays
  // or adds back what the other's restart owes.
  localparam logic [2:0] OWED_MAX = 3'd7;

  logic        front_restart;
  logic        back_restart;
  logic [1:0]  front_restart_held;
  logic        front_restart_marker;
  logic [1:0]  back_restart_held;
  logic        back_restart_marker;
  logic        front_settled;
  logic        back_settled;
  logic [2:0]  front_owed;
  logic [2:0]  back_owed;
  logic [2:0]  front_owed_next;
  logic [2:0]  back_owed_next;
  logic        front_owes;
  logic        back_owes;
  logic        front_passed_valid_next;
  logic        back_passed_valid_next;
  logic [15:0] front_passed_next;
  logic [15:0] back_passed_next;
  logic        front_count_due;
  logic        back_count_due;
  logic        front_after_unexpected;
  logic        back_after_unexpected;
  logic        front_hidden;
  logic        back_hidden;
  logic        front_step;
  logic        back_step;
  logic [15:0] front_restart_number;
  logic [15:0] back_restart_number;
  logic        front_unanswered;
  logic        back_unanswered;
  logic        front_answers;
  logic        back_answers;
  logic        front_stale_marker;
  logic        back_stale_marker;

  // An accepted marker not after its side's passed number goes back. It is a
  // return, and no restart, when the side keeps a number from before a skip
  // that the other side has not reached and the marker is after it and no
  // more than FAR_SKIP after the tally, the kept number plus the markers
  // since it: the numbering comes back from numbers that corrupted markers
  // carried forward. After a near skip, which lost markers explain, the
  // marker must also reach the tally, since a restart into the skipped
  // numbers stays below it.
  localparam logic [15:0] FAR_SKIP = 16'd256;

  logic        front_goes_back;
  logic        back_goes_back;
  logic        front_return;
  logic        back_return;
  logic        front_skip;
  logic        back_skip;
  logic [15:0] front_base;
  logic [15:0] back_base;
  logic        front_base_valid;
  logic        back_base_valid;
  logic        front_shared;
  logic        back_shared;
  logic        front_kept;
  logic        back_kept;
  logic [15:0] front_skip_number;
  logic [15:0] back_skip_number;
  logic        front_far;
  logic        back_far;
  logic        front_beyond;
  logic        back_beyond;
  logic        front_ahead;
  logic        back_ahead;

  // Tallies: passed plus the markers since it, and the same from the kept
  // number or from the passed before a restart
  logic [15:0] front_count;
  logic [15:0] back_count;
  logic [15:0] front_tally;
  logic [15:0] back_tally;

  assign front_goes_back = front_marker_pulse && front_accept && front_passed_valid && !after(front_marker_number, front_passed);
  assign back_goes_back = back_marker_pulse && back_accept && back_passed_valid && !after(back_marker_number, back_passed);
  assign front_beyond = after(front_marker_number, front_tally + 16'd1 + FAR_SKIP) && at_or_after(front_marker_number, front_tally + 16'd1);
  assign back_beyond = after(back_marker_number, back_tally + 16'd1 + FAR_SKIP) && at_or_after(back_marker_number, back_tally + 16'd1);
  assign front_return = front_goes_back && front_kept && !front_beyond && after(front_marker_number, front_base) && (front_far || at_or_after(front_marker_number, front_tally + 16'd1));
  assign back_return = back_goes_back && back_kept && !back_beyond && after(back_marker_number, back_base) && (back_far || at_or_after(back_marker_number, back_tally + 16'd1));
  assign front_restart = front_goes_back && !front_return && !front_ahead;
  assign back_restart = back_goes_back && !back_return && !back_ahead;
  assign front_skip = front_marker_pulse && front_accept && front_passed_valid && after(front_marker_number, front_passed + 16'd1);
  assign back_skip = back_marker_pulse && back_accept && back_passed_valid && after(back_marker_number, back_passed + 16'd1);
  // The other side has reached the skip's marker. A side that keeps a number
  // after a far skip has passed corrupted numbers, so it counts as at its
  // kept number.
  logic [15:0] front_reached;
  logic [15:0] back_reached;

  assign front_reached = (front_base_valid && front_far) ? front_base : front_passed;
  assign back_reached = (back_base_valid && back_far) ? back_base : back_passed;
  assign front_shared = back_passed_valid && back_at_or_after(back_reached, front_skip_number);
  assign back_shared = front_passed_valid && !back_after(back_skip_number, front_reached);
  assign front_kept = front_base_valid && !front_shared;
  assign back_kept = back_base_valid && !back_shared;

  // While a number is kept, a marker that skips or goes back to a number more
  // than FAR_SKIP after the tally is one more corrupted number ahead. It is no
  // restart, return or skip, and its frame is not held, so that the held
  // frames of two corrupted pairs cannot take both slots ahead of the return.
  assign front_ahead = front_kept && front_beyond && (front_skip || front_goes_back);
  assign back_ahead = back_kept && back_beyond && (back_skip || back_goes_back);

  // The number of a restart is the one after the side's last unexpected
  // marker that went back, which markers lost after it can move on: back
  // markers 59, 61 (60 lost) and 62 make a restart to 60.
  logic [15:0] front_run_number;
  logic [15:0] back_run_number;
  logic        front_run_back;
  logic        back_run_back;
  logic [15:0] front_true_number;
  logic [15:0] back_true_number;

  assign front_true_number = front_run_back ? front_run_number : front_marker_number;
  assign back_true_number = back_run_back ? back_run_number : back_marker_number;

  // A restart that answers the other side's latest restart or its restart of
  // the same cycle, or pays the last restart that its side owes, brings both
  // sides into one numbering, so the other side's frames beyond it are kept
  logic front_frees;
  logic back_frees;

  assign front_frees = front_restart && !front_answers && !(back_restart && near(back_true_number, front_true_number)) && (front_owed != 3'd1);
  assign back_frees = back_restart && !back_answers && !(front_restart && near(back_true_number, front_true_number)) && (back_owed != 3'd1);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      front_restart_held[s] = back_frees && front_held[s] && after(front_number[s], back_marker_number);
    end
    for (int j = 0; j < 2; j++) begin
      back_restart_held[j] = front_frees && back_held[j] && back_after(back_number[j], front_marker_number);
    end
  end

  assign front_restart_marker = back_frees && front_marker_pulse && front_accept && after(front_marker_number, back_marker_number);
  assign back_restart_marker = front_frees && back_marker_pulse && back_accept && back_after(back_marker_number, front_marker_number);

  assign front_passed_valid_next = front_passed_valid || (front_marker_pulse && front_accept);
  assign back_passed_valid_next = back_passed_valid || (back_marker_pulse && back_accept);
  assign front_passed_next = (front_marker_pulse && front_accept) ? front_marker_number : front_passed;
  assign back_passed_next = (back_marker_pulse && back_accept) ? back_marker_number : back_passed;

  assign front_owes = front_owed != 3'd0;
  assign back_owes = back_owed != 3'd0;

  // A restart sets a count on the other side once that side has passed a
  // number; at the restarting side's second accepted marker, whose passed
  // number is still its first marker, only if the other side has passed that
  // marker
  assign front_count_due = front_passed_valid_next && (back_settled || !back_after(back_passed, front_passed_next));
  assign back_count_due = back_passed_valid_next && (front_settled || back_at_or_after(back_passed_next, front_passed));

  // A restart with the number of the other side's latest restart, or one
  // apart, answers it, unless its side owes more than one, since it then
  // makes an earlier restart of the other side
  assign front_answers = back_unanswered && near(back_restart_number, front_true_number) && (front_owed <= 3'd1);
  assign back_answers = front_unanswered && near(front_restart_number, back_true_number) && (back_owed <= 3'd1);

  // A restart whose side's next accepted marker reaches the tally of the
  // numbering before it was two corrupted markers below passed. It is
  // withdrawn: the counts and latest restarts go back to what they were,
  // unless the other side has stepped since.
  logic        front_pending;
  logic        back_pending;
  logic        front_withdraw;
  logic        back_withdraw;
  logic        withdraw;
  logic [2:0]  front_undo_front_owed;
  logic [2:0]  front_undo_back_owed;
  logic [15:0] front_undo_number;
  logic [15:0] front_undo_passed;
  logic        front_undo_unanswered;
  logic        front_undo_other_unanswered;
  logic [2:0]  back_undo_front_owed;
  logic [2:0]  back_undo_back_owed;
  logic [15:0] back_undo_number;
  logic [15:0] back_undo_passed;
  logic        back_undo_unanswered;
  logic        back_undo_other_unanswered;

  logic front_reaches;
  logic back_reaches;

  assign front_reaches = front_pending && after(front_marker_number, front_undo_passed) && at_or_after(front_marker_number, front_tally + 16'd1) && !front_beyond;
  assign back_reaches = back_pending && after(back_marker_number, back_undo_passed) && at_or_after(back_marker_number, back_tally + 16'd1) && !back_beyond;
  assign front_withdraw = front_reaches && front_marker_pulse && front_accept && !back_step;
  assign back_withdraw = back_reaches && back_marker_pulse && back_accept && !front_step;
  assign withdraw = front_withdraw || back_withdraw;

  // A restart hidden by a lost marker, seen only as a count still owed
  assign front_hidden = front_marker_pulse && front_accept && front_after_unexpected && front_owes && !front_goes_back && back_at_or_after(back_restart_number, front_marker_number) && !front_reaches && !front_ahead;
  assign back_hidden = back_marker_pulse && back_accept && back_after_unexpected && back_owes && !back_goes_back && !back_after(back_marker_number, front_restart_number) && !back_reaches && !back_ahead;

  assign front_step = front_restart || front_hidden;
  assign back_step = back_restart || back_hidden;

  always_comb begin
    front_owed_next = front_owed;
    back_owed_next = back_owed;
    if (front_step && !back_step) begin
      if (front_owes) begin
        front_owed_next = front_owed - 3'd1;
      end else if (back_owes) begin
        back_owed_next = (back_owed == OWED_MAX) ? OWED_MAX : back_owed + 3'd1;
      end else if (!front_answers && back_count_due) begin
        back_owed_next = 3'd1;
      end
    end else if (back_step && !front_step) begin
      if (back_owes) begin
        back_owed_next = back_owed - 3'd1;
      end else if (front_owes) begin
        front_owed_next = (front_owed == OWED_MAX) ? OWED_MAX : front_owed + 3'd1;
      end else if (!back_answers && front_count_due) begin
        front_owed_next = 3'd1;
      end
    end
    if (front_withdraw) begin
      front_owed_next = front_undo_front_owed;
      back_owed_next = front_undo_back_owed;
    end else if (back_withdraw) begin
      front_owed_next = back_undo_front_owed;
      back_owed_next = back_undo_back_owed;
    end
  end

  assign front_stale_marker = front_marker_pulse && front_accept && ((front_step || withdraw) ? (front_owed_next != 3'd0) : front_owes);
  assign back_stale_marker = back_marker_pulse && back_accept && ((back_step || withdraw) ? (back_owed_next != 3'd0) : back_owes);

  // Latest restart markers, each kept unanswered until a restart or hidden
  // restart of the other side with the same marker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_after_unexpected <= 1'b0;
      back_after_unexpected <= 1'b0;
      front_run_number <= '0;
      back_run_number <= '0;
      front_run_back <= 1'b0;
      back_run_back <= 1'b0;
      front_base <= '0;
      back_base <= '0;
      front_base_valid <= 1'b0;
      back_base_valid <= 1'b0;
      front_restart_number <= '0;
      back_restart_number <= '0;
      front_unanswered <= 1'b0;
      back_unanswered <= 1'b0;
      front_skip_number <= '0;
      back_skip_number <= '0;
      front_far <= 1'b0;
      back_far <= 1'b0;
      front_count <= '0;
      back_count <= '0;
      front_tally <= '0;
      back_tally <= '0;
      front_pending <= 1'b0;
      back_pending <= 1'b0;
      front_undo_front_owed <= '0;
      front_undo_back_owed <= '0;
      front_undo_number <= '0;
      front_undo_passed <= '0;
      front_undo_unanswered <= 1'b0;
      front_undo_other_unanswered <= 1'b0;
      back_undo_front_owed <= '0;
      back_undo_back_owed <= '0;
      back_undo_number <= '0;
      back_undo_passed <= '0;
      back_undo_unanswered <= 1'b0;
      back_undo_other_unanswered <= 1'b0;
    end else begin
      if (front_marker_pulse) begin
        front_after_unexpected <= !front_accept;
        if (front_accept) begin
          front_run_back <= 1'b0;
        end else if (!at_or_after(front_marker_number, front_expected)) begin
          front_run_back <= 1'b1;
          front_run_number <= front_marker_number + 16'd1;
        end
      end
      if (back_marker_pulse) begin
        back_after_unexpected <= !back_accept;
        if (back_accept) begin
          back_run_back <= 1'b0;
        end else if (!at_or_after(back_marker_number, back_expected)) begin
          back_run_back <= 1'b1;
          back_run_number <= back_marker_number + 16'd1;
        end
      end
      // Numbers passed before the first skip, kept until the other side
      // reaches the skip's marker, or the latest marker ahead, or the
      // numbering goes back
      if ((front_goes_back && !front_ahead) || front_shared) begin
        front_base_valid <= 1'b0;
      end
      if (front_skip && !front_kept) begin
        front_base <= front_passed;
        front_base_valid <= 1'b1;
        front_skip_number <= front_marker_number;
        front_far <= after(front_marker_number, front_count + 16'd1 + FAR_SKIP) && at_or_after(front_marker_number, front_count + 16'd1);
      end
      if (front_ahead) begin
        front_skip_number <= front_marker_number;
        front_far <= 1'b1;
      end
      if ((back_goes_back && !back_ahead) || back_shared) begin
        back_base_valid <= 1'b0;
      end
      if (back_skip && !back_kept) begin
        back_base <= back_passed;
        back_base_valid <= 1'b1;
        back_skip_number <= back_marker_number;
        back_far <= after(back_marker_number, back_count + 16'd1 + FAR_SKIP) && at_or_after(back_marker_number, back_count + 16'd1);
      end
      if (back_ahead) begin
        back_skip_number <= back_marker_number;
        back_far <= 1'b1;
      end

      // tally and withdrawal
      if (front_marker_pulse) begin
        front_count <= front_accept ? front_marker_number : front_count + 16'd1;
        front_tally <= ((front_skip && !front_kept) || front_restart) ? front_count + 16'd1 : front_tally + 16'd1;
      end
      if (back_marker_pulse) begin
        back_count <= back_accept ? back_marker_number : back_count + 16'd1;
        back_tally <= ((back_skip && !back_kept) || back_restart) ? back_count + 16'd1 : back_tally + 16'd1;
      end
      if (back_step) begin
        front_pending <= 1'b0;
      end else if (front_restart) begin
        front_pending <= 1'b1;
        front_undo_front_owed <= front_owed;
        front_undo_back_owed <= back_owed;
        front_undo_number <= front_restart_number;
        front_undo_passed <= front_passed;
        front_undo_unanswered <= front_unanswered;
        front_undo_other_unanswered <= back_unanswered;
      end else if (front_marker_pulse && front_accept) begin
        front_pending <= 1'b0;
      end
      if (front_step) begin
        back_pending <= 1'b0;
      end else if (back_restart) begin
        back_pending <= 1'b1;
        back_undo_front_owed <= front_owed;
        back_undo_back_owed <= back_owed;
        back_undo_number <= back_restart_number;
        back_undo_passed <= back_passed;
        back_undo_unanswered <= back_unanswered;
        back_undo_other_unanswered <= front_unanswered;
      end else if (back_marker_pulse && back_accept) begin
        back_pending <= 1'b0;
      end

      if (front_restart) begin
        front_restart_number <= front_true_number;
        front_unanswered <= back_restart ? !near(back_true_number, front_true_number) : !front_answers;
      end else if (back_step && back_answers) begin
        front_unanswered <= 1'b0;
      end
      if (back_restart) begin
        back_restart_number <= back_true_number;
        back_unanswered <= front_restart ? !near(back_true_number, front_true_number) : !back_answers;
      end else if (front_step && front_answers) begin
        back_unanswered <= 1'b0;
      end
      if (front_withdraw) begin
        front_restart_number <= front_undo_number;
        front_unanswered <= front_undo_unanswered;
        back_unanswered <= front_undo_other_unanswered;
      end else if (back_withdraw) begin
        back_restart_number <= back_undo_number;
        back_unanswered <= back_undo_unanswered;
        front_unanswered <= back_undo_other_unanswered;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_settled <= 1'b0;
      back_settled <= 1'b0;
      front_owed <= '0;
      back_owed <= '0;
    end else begin
      if (front_marker_pulse && front_accept && front_passed_valid) begin
        front_settled <= 1'b1;
      end
      if (back_marker_pulse && back_accept && back_passed_valid) begin
        back_settled <= 1'b1;
      end
      front_owed <= front_owed_next;
      back_owed <= back_owed_next;
    end
  end

  // Frames are decided only in cycles without a marker, so a marker always
  // takes effect first, whichever side it comes from.
  logic quiet;

  assign quiet = !front_marker_pulse && !back_marker_pulse;

  // Oldest front frame
  logic [1:0] partner_hit;
  logic       partner;
  logic       partner_slot;
  logic       back_gone;
  logic       match_free;
  logic       decide;
  logic       decide_match;
  logic       decide_free;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      partner_hit[j] = back_held[j] && (back_number[j] == head.number);
    end
  end

  assign partner = partner_hit != 2'b00;
  assign partner_slot = (partner_hit == 2'b11) ? back_first : partner_hit[1];
  assign back_gone = back_passed_valid && back_at_or_after(back_passed, head.number);
  assign match_free = !match_valid || match_ready;

  assign trailer_unmatched = head.released || !partner;
  assign trailer_valid = quiet && head_valid && (head.released || (partner ? match_free : back_gone));
  assign trailer_tag = head.tag;
  assign trailer_number = head.number;

  assign decide = trailer_valid && trailer_ready;
  assign decide_match = decide && !trailer_unmatched;
  assign decide_free = decide && trailer_unmatched;

  // A full queue with a free front slot holds seven released frames behind a
  // held head that waits for the back side. The writer would stop for a place
  // only, so the head is released. With both slots held the writer waits for
  // a slot as it would with room in the queue. No marker arrives while the
  // queue is full, since no front frame can open then.
  logic       front_pressure;
  logic [1:0] front_release_slot;

  assign front_pressure = queue_full && !head.released && !partner && (front_state[!head.slot] == SLOT_FREE);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      front_release_slot[s] = front_release_held[s] || front_restart_held[s] || (front_pressure && (head.slot == 1'(s)));
    end
  end

  // Oldest back frame
  logic        back_head;
  logic        back_head_valid;
  logic [15:0] back_head_number;
  logic        front_carries;
  logic        back_release;

  assign back_head = (back_held == 2'b11) ? back_first : back_held[1];
  assign back_head_valid = back_held != 2'b00;
  assign back_head_number = back_number[back_head];

  always_comb begin
    front_carries = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if (front_held[s] && (front_number[s] == back_head_number)) begin
        front_carries = 1'b1;
      end
    end
  end

  assign back_release = quiet && back_head_valid && front_passed_valid && at_or_after(front_passed, back_head_number) && !front_carries && !(decide_match && (partner_slot == back_head));

  // Dispatch record of the frame the dispatcher holds
  logic dispatch_valid;
  logic dispatch_front_slot;
  logic dispatch_back_slot;
  logic handover;
  logic release_dispatch;

  assign handover = match_valid && match_ready;
  assign release_dispatch = frame_loaded && dispatch_valid;

  // Front side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_state <= {SLOT_FREE, SLOT_FREE};
      front_number <= '0;
      queue <= '0;
      queue_head <= '0;
      queue_count <= '0;
      front_started <= 1'b0;
      front_expected <= '0;
      front_passed <= '0;
      front_passed_valid <= 1'b0;
      next_tag <= '0;
    end else begin
      if (front_open_pulse) begin
        front_state[front_open_slot] <= SLOT_OPEN;
      end

      if (front_marker_pulse) begin
        queue[3'(queue_head + queue_count[2:0])] <= '{number: front_marker_number, tag: next_tag, released: !front_accept || front_restart_marker || front_stale_marker || front_ahead, slot: front_marker_slot};
        front_state[front_marker_slot] <= (front_accept && !front_restart_marker && !front_stale_marker && !front_ahead) ? SLOT_HELD : SLOT_FREE;
        front_number[front_marker_slot] <= front_marker_number;
        next_tag <= next_tag + 2'd1;
        front_started <= 1'b1;
        front_expected <= front_marker_number + 16'd1;
        if (front_accept) begin
          front_passed <= front_marker_number;
          front_passed_valid <= 1'b1;
        end
      end

      for (int e = 0; e < 8; e++) begin
        if (queue_valid[e] && !queue[e].released && front_release_slot[queue[e].slot]) begin
          queue[e].released <= 1'b1;
        end
      end

      for (int s = 0; s < 2; s++) begin
        if (front_release_slot[s]) begin
          front_state[s] <= SLOT_FREE;
        end
      end

      if (decide) begin
        queue_head <= queue_head + 3'd1;
      end

      if (front_marker_pulse && !decide) begin
        queue_count <= queue_count + 4'd1;
      end else if (decide && !front_marker_pulse) begin
        queue_count <= queue_count - 4'd1;
      end

      if (decide_free && !head.released) begin
        front_state[head.slot] <= SLOT_FREE;
      end

      if (decide_match) begin
        front_state[head.slot] <= SLOT_MATCHED;
      end

      if (release_dispatch) begin
        front_state[dispatch_front_slot] <= SLOT_FREE;
      end
    end
  end

  // Back side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_state <= {SLOT_FREE, SLOT_FREE};
      back_number <= '0;
      back_first <= 1'b0;
      back_started <= 1'b0;
      back_expected <= '0;
      back_passed <= '0;
      back_passed_valid <= 1'b0;
    end else begin
      if (back_open_pulse) begin
        back_state[back_open_slot] <= SLOT_OPEN;
      end

      if (back_marker_pulse) begin
        back_number[back_marker_slot] <= back_marker_number;
        back_started <= 1'b1;
        back_expected <= back_marker_number + 16'd1;
        if (back_accept) begin
          back_state[back_marker_slot] <= (back_restart_marker || back_stale_marker || back_ahead) ? SLOT_FREE : SLOT_HELD;
          back_passed <= back_marker_number;
          back_passed_valid <= 1'b1;
          back_first <= (back_held[!back_marker_slot] && !back_release_held && !back_restart_held[!back_marker_slot]) ? !back_marker_slot : back_marker_slot;
        end else begin
          back_state[back_marker_slot] <= SLOT_FREE;
        end
        if (back_release_held) begin
          back_state[!back_marker_slot] <= SLOT_FREE;
        end
      end

      for (int j = 0; j < 2; j++) begin
        if (back_restart_held[j]) begin
          back_state[j] <= SLOT_FREE;
        end
      end

      if (decide_match) begin
        back_state[partner_slot] <= SLOT_MATCHED;
      end

      if (back_release) begin
        back_state[back_head] <= SLOT_FREE;
      end

      if (release_dispatch) begin
        back_state[dispatch_back_slot] <= SLOT_FREE;
      end
    end
  end

  // Match register and dispatch record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      match_front_slot <= 1'b0;
      match_back_slot <= 1'b0;
      match_tag <= '0;
      dispatch_valid <= 1'b0;
      dispatch_front_slot <= 1'b0;
      dispatch_back_slot <= 1'b0;
    end else begin
      if (release_dispatch) begin
        dispatch_valid <= 1'b0;
      end

      if (handover) begin
        match_valid <= 1'b0;
        dispatch_valid <= 1'b1;
        dispatch_front_slot <= match_front_slot;
        dispatch_back_slot <= match_back_slot;
      end

      if (decide_match) begin
        match_valid <= 1'b1;
        match_front_slot <= head.slot;
        match_back_slot <= partner_slot;
        match_tag <= head.tag;
      end
    end
  end

  // Status pulses
  // A front restart can free both held back frames, or one beside the back
  // marker's own, so back frames are counted up to two a cycle.
  logic [1:0] back_freed_slot;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      back_freed_slot[j] = back_restart_held[j] || (back_release && (back_head == 1'(j)));
      if (back_marker_pulse && (back_marker_slot == 1'(j))) begin
        back_freed_slot[j] = back_discard || back_restart_marker || back_stale_marker || back_ahead;
      end else if (back_marker_pulse) begin
        back_freed_slot[j] = back_freed_slot[j] || back_release_held;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_unexpected <= 1'b0;
      back_unexpected <= 1'b0;
      front_freed <= 1'b0;
      back_freed <= '0;
    end else begin
      front_unexpected <= front_marker_pulse && !front_accept;
      back_unexpected <= back_discard;
      front_freed <= decide_free;
      back_freed <= 2'(back_freed_slot[0]) + 2'(back_freed_slot[1]);
    end
  end

  // Slot handshake with the writers
  assert property (@(posedge clk) disable iff (!rst_n) front_open_pulse |-> front_state[front_open_slot] == SLOT_FREE);
  assert property (@(posedge clk) disable iff (!rst_n) back_open_pulse |-> back_state[back_open_slot] == SLOT_FREE);
  assert property (@(posedge clk) disable iff (!rst_n) front_marker_pulse |-> front_state[front_marker_slot] == SLOT_OPEN);
  assert property (@(posedge clk) disable iff (!rst_n) back_marker_pulse |-> back_state[back_marker_slot] == SLOT_OPEN);
  assert property (@(posedge clk) disable iff (!rst_n) front_marker_pulse |-> !queue_full);
  // A front slot is held exactly while the queue keeps a frame of it that is
  // not released
  for (genvar s = 0; s < 2; s++) begin : g_held
    logic kept;
    always_comb begin
      kept = 1'b0;
      for (int e = 0; e < 8; e++) begin
        if (queue_valid[e] && !queue[e].released && (queue[e].slot == 1'(s))) begin
          kept = 1'b1;
        end
      end
    end
    assert property (@(posedge clk) disable iff (!rst_n) front_held[s] == kept);
  end
  assert property (@(posedge clk) disable iff (!rst_n) frame_loaded |-> dispatch_valid);

endmodule
