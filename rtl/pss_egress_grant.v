// Grant stage that decides every pipe head and grants the egress.
module pss_egress_grant #(
  parameter NUM_CONTEXTS = 32,
  parameter CONTEXT_BITS = 5
) (
  input  wire                        clk,
  input  wire                        rst,
  input  wire                        port_open,

  // PIPE HEADS
  input  wire [3:0]                  d0_valid,
  input  wire [3:0]                  d0_barrier,
  input  wire [3:0]                  d0_complete,
  input  wire [27:0]                 d0_words,
  input  wire [31:0]                 d0_age,
  input  wire [3:0]                  pipe_full,
  input  wire [3:0]                  w_valid,
  input  wire [3:0]                  w_last,
  output wire [3:0]                  desc_pop,
  output wire [3:0]                  w_pop,

  // REGISTERED MATCH, PIPE p IN SLICE p
  input  wire [3:0]                  match_valid,
  input  wire [4*NUM_CONTEXTS-1:0]   match,
  input  wire [3:0]                  match_any,
  input  wire [4*CONTEXT_BITS-1:0]   match_index,
  input  wire [3:0]                  version_old,
  input  wire [3:0]                  version_new,
  input  wire [3:0]                  hit_waiting,
  input  wire [3:0]                  hit_releasing,
  input  wire [15:0]                 mask_read,            // pipe p in bits [4p+3:4p]
  input  wire [3:0]                  completion_request,
  input  wire [3:0]                  early_request,
  output wire [3:0]                  park_decide,
  output wire [3:0]                  complete,

  // CONTEXT STATE AND WRITES
  input  wire [NUM_CONTEXTS-1:0]     context_changed,
  output wire [4*NUM_CONTEXTS-1:0]   mask_set,
  output wire [NUM_CONTEXTS-1:0]     marker_accept,
  output wire                        queue_push,           // request accepted last cycle
  output wire [CONTEXT_BITS-1:0]     queue_context,
  output wire                        timeout_hold,         // no timed-out pick next cycle
  output wire [NUM_CONTEXTS-1:0]     timeout_inhibit,
  output wire [NUM_CONTEXTS-1:0]     count_increment,

  // HOLD QUEUE
  input  wire [3:0]                  park_block,
  input  wire [3:0]                  barrier_near,         // in slot 1 or the input register
  input  wire                        release_staged,
  input  wire                        r_valid,
  input  wire                        r_last,
  output wire                        r_pop,
  output wire                        hold_grant,
  output wire                        release_end,

  // END MARKER
  input  wire                        marker_ready,
  input  wire                        marker_valid,
  input  wire                        marker_soon,
  input  wire                        marker_queued,
  input  wire                        marker_queue_full,
  input  wire                        timeout_valid,
  input  wire [NUM_CONTEXTS-1:0]     timeout_onehot,
  input  wire [CONTEXT_BITS-1:0]     timeout_index,
  output wire                        marker_request,
  output wire [CONTEXT_BITS-1:0]     marker_context,       // of last cycle's accepted request
  output wire                        marker_pop,
  output wire                        marker_grant,

  // OUTPUT STAGE
  input  wire                        advance,
  output wire [23:0]                 select_quarter,
  output wire [3:0]                  pipe_active,          // egress still takes its words
  output wire                        source_valid,
  output wire                        source_last,

  // EVENTS
  output reg                         ev_forwarded,
  output reg                         ev_parked,
  output reg                         ev_released,
  output reg                         ev_marker,
  output reg                         ev_unknown_version,
  output reg                         ev_stray_barrier
);

  localparam MARKER = 5;
  localparam HOLD   = 4;

  // SOURCE SELECT
  reg  [5:0]  select;                                  // pipes 0 to 3, hold, marker
  reg  [23:0] select_copy;
  wire [5:0]  source_word;
  wire [5:0]  source_end;
  wire        active;
  wire        ending;
  wire        boundary;
  wire [5:0]  select_next;

  assign source_word = {marker_valid, r_valid, w_valid};
  assign source_end = {1'b1, r_last, w_last};
  assign active = |select;
  assign source_valid = |(select & source_word) & advance;
  assign source_last = |(select & source_end);
  assign ending = source_valid & source_last;
  assign boundary = ~active | ending;
  assign select_quarter = select_copy;
  assign pipe_active = select[3:0];

  assign w_pop = select[3:0] & w_valid & {4{advance}};
  assign r_pop = select[HOLD] & r_valid & advance;
  assign marker_pop = select[MARKER] & marker_valid & advance;
  assign release_end = r_pop & r_last;

  // CHANGE CHECK THROUGH THE ONE-HOT MATCH
  // A pipe whose context changed at the last edge acts on nothing in this cycle, because its match
  // read the context state one cycle earlier.
  wire [3:0]  fresh;
  wire [15:0] same;                                    // bit 4p+q, p and q share a context
  wire [15:0] first_of;                                // bit 4q+p, q older, ties by index

  genvar p;
  genvar q;
  genvar i;
  generate
    for (p = 0; p < 4; p = p + 1) begin : read
      wire [NUM_CONTEXTS-1:0] vector;

      assign vector = match[p*NUM_CONTEXTS +: NUM_CONTEXTS];
      assign fresh[p] = ~|(vector & context_changed);

      for (q = 0; q < 4; q = q + 1) begin : pair
        if (q == p) begin : self
          assign same[4*p+q] = 1'b1;
          assign first_of[4*q+p] = 1'b0;
        end else if (q < p) begin : lower
          assign same[4*p+q] = match_any[p] & match_any[q] & (match_index[p*CONTEXT_BITS +: CONTEXT_BITS] == match_index[q*CONTEXT_BITS +: CONTEXT_BITS]);
          assign first_of[4*q+p] = d0_age[8*q +: 8] >= d0_age[8*p +: 8];
        end else begin : higher
          assign same[4*p+q] = match_any[p] & match_any[q] & (match_index[p*CONTEXT_BITS +: CONTEXT_BITS] == match_index[q*CONTEXT_BITS +: CONTEXT_BITS]);
          assign first_of[4*q+p] = d0_age[8*q +: 8] > d0_age[8*p +: 8];
        end
      end
    end
  endgenerate

  // HEAD CLASSIFICATION
  wire [3:0] head;
  wire [3:0] barrier;
  wire [3:0] packet;
  wire [3:0] good;
  wire [3:0] stray;
  wire [3:0] park_want;
  wire [3:0] forward;
  wire [3:0] unknown;

  assign head = d0_valid & match_valid & ~park_block & {4{port_open}};
  assign barrier = head & d0_barrier;
  assign packet = head & ~d0_barrier;
  assign good = barrier & hit_waiting & version_new;
  assign stray = barrier & ~good;
  assign park_want = packet & match_any & ~hit_releasing & version_new;
  assign forward = packet & ~(match_any & version_new);
  assign unknown = match_any & ~version_old & ~version_new;

  // BARRIER COMPLETION ON THE MERGED MASK
  // The timeout is held off even on a stale view, which can only be behind by more bits.
  wire [3:0] complete_any;

  generate
    for (p = 0; p < 4; p = p + 1) begin : merge
      wire [3:0] merged;

      assign merged = mask_read[4*p +: 4] | (same[4*p +: 4] & good);
      assign complete_any[p] = good[p] & (&merged);
    end
  endgenerate

  // END MARKER REQUEST
  // Waiting completions go first (oldest first), then a timed-out context, then the early request
  // of the match stage, to keep the early request off the other accept paths.
  // The early request comes too late to register its accept, so the accept is rebuilt from the
  // registered request and window, and the context joins the queue and the builder a cycle later.
  reg  [15:0] ahead_of;                                // bit 4q+p, q's completion first
  reg  [3:0]  early_offered;                           // early request of last cycle
  reg         early_window;                            // last cycle would accept it
  reg         accepted_other;                          // waiting or timed-out accepted
  reg  [CONTEXT_BITS-1:0] accepted_index;
  wire [CONTEXT_BITS-1:0] due_context;                 // waiting or timed-out request
  wire [3:0]  early_taken;                             // early request accepted last cycle
  wire [3:0]  early_win;
  wire        early_any;
  wire        open_request;
  wire        accepted_last;
  wire [3:0]  requesting;                              // less the early one taken
  wire [15:0] ahead_next;
  wire [3:0]  win;
  wire [3:0]  group;
  wire [3:0]  consume;
  wire [3:0]  stray_pick;
  wire [3:0]  stray_taken;
  wire [3:0]  park_pick;
  wire [3:0]  stay;
  wire        request_barrier;
  wire        accept_barrier;
  wire        accept_timeout;
  wire        timeout_clear;
  wire        timeout_go;
  wire [NUM_CONTEXTS-1:0] win_context;

  generate
    for (p = 0; p < 4; p = p + 1) begin : winner
      wire [3:0] ahead;

      assign ahead = {ahead_of[12+p], ahead_of[8+p], ahead_of[4+p], ahead_of[p]};
      assign win[p] = requesting[p] & ~|(requesting & ahead);
      assign group[p] = good[p] & |(((win & {4{accept_barrier}}) | early_taken) & same[4*p +: 4]);
    end
  endgenerate

  assign early_win[0] = early_request[0];
  assign early_win[1] = early_request[1] & ~early_request[0];
  assign early_win[2] = early_request[2] & ~|early_request[1:0];
  assign early_win[3] = early_request[3] & ~|early_request[2:0];
  assign early_any = |early_request;

  assign requesting = completion_request & ~early_taken;
  assign request_barrier = |requesting;
  assign open_request = port_open & ~marker_queue_full;
  // A timed-out context waits while a barrier that can act is at or near a head, so that its two
  // template reads never delay a marker made due by barriers.
  assign timeout_clear = ~|(((d0_valid & d0_barrier) | barrier_near) & ~park_block);
  assign timeout_go = timeout_valid & timeout_clear;
  assign marker_request = (request_barrier | early_any | timeout_go) & open_request;
  assign due_context = request_barrier ? (({CONTEXT_BITS{win[0]}} & match_index[0 +: CONTEXT_BITS]) |
                                          ({CONTEXT_BITS{win[1]}} & match_index[CONTEXT_BITS +: CONTEXT_BITS]) |
                                          ({CONTEXT_BITS{win[2]}} & match_index[2*CONTEXT_BITS +: CONTEXT_BITS]) |
                                          ({CONTEXT_BITS{win[3]}} & match_index[3*CONTEXT_BITS +: CONTEXT_BITS])) :
                       timeout_index;
  assign accept_barrier = request_barrier & open_request & marker_ready;
  assign accept_timeout = ~request_barrier & timeout_go & open_request & marker_ready;
  assign early_taken = early_offered & {4{early_window}};
  assign accepted_last = accepted_other | |early_taken;
  assign timeout_hold = accept_barrier | accept_timeout | |early_taken;

  // QUEUE OF REQUESTED MARKERS, ONE CYCLE AFTER THE ACCEPT
  assign queue_push = accepted_last;
  assign queue_context = |early_taken ? (({CONTEXT_BITS{early_taken[0]}} & match_index[0 +: CONTEXT_BITS]) |
                                         ({CONTEXT_BITS{early_taken[1]}} & match_index[CONTEXT_BITS +: CONTEXT_BITS]) |
                                         ({CONTEXT_BITS{early_taken[2]}} & match_index[2*CONTEXT_BITS +: CONTEXT_BITS]) |
                                         ({CONTEXT_BITS{early_taken[3]}} & match_index[3*CONTEXT_BITS +: CONTEXT_BITS])) :
                         accepted_index;
  assign marker_context = queue_context;

  // The context of an early request is written from its registered match when its barrier
  // reaches the grant stage.
  assign win_context = ({NUM_CONTEXTS{(win[0] & accept_barrier) | early_taken[0]}} & match[0 +: NUM_CONTEXTS]) |
                       ({NUM_CONTEXTS{(win[1] & accept_barrier) | early_taken[1]}} & match[NUM_CONTEXTS +: NUM_CONTEXTS]) |
                       ({NUM_CONTEXTS{(win[2] & accept_barrier) | early_taken[2]}} & match[2*NUM_CONTEXTS +: NUM_CONTEXTS]) |
                       ({NUM_CONTEXTS{(win[3] & accept_barrier) | early_taken[3]}} & match[3*NUM_CONTEXTS +: NUM_CONTEXTS]);
  assign marker_accept = win_context | (timeout_onehot & {NUM_CONTEXTS{accept_timeout}});

  // BARRIER CONSUMPTION
  // A completing barrier waits at its head until its marker request is accepted.
  assign complete = complete_any & fresh;
  assign consume = good & (~complete_any | group) & fresh;

  pss_egress_matrix #(
    .WIDTH (4)
  ) stray_order (
    .clk     (clk),
    .rst     (rst),
    .request (stray),
    .update  (1'b1),
    .grant   (stray_pick)
  );

  assign stray_taken = stray_pick & fresh;

  // PARK DECISION, ONE A CYCLE
  pss_egress_matrix #(
    .WIDTH (4)
  ) park_order (
    .clk     (clk),
    .rst     (rst),
    .request (park_want),
    .update  (1'b1),
    .grant   (park_pick)
  );

  assign park_decide = park_pick & fresh;

  // EGRESS CANDIDATES
  // While a marker is due, only complete packets that end by the read of its second row are granted
  // (two words in its accept cycle, one in the next, then none). The limit follows the pick to keep
  // it off the pick's inputs, so a pick that lands on a longer packet grants nothing.
  //
  // A barrier new in slot 0, or whose context changed at the last edge, limits the grant as an
  // accepted request would, because its own request comes too late. Any context change stands in for
  // the barrier's own, to keep the match vectors off this path. So do two barriers of waiting contexts
  // at their heads in one cycle, because barriers that complete a context together raise no early
  // request and their request is registered. Counting them keeps the merged mask off this path.
  reg        accepted_before;
  wire       barrier_undecided;                        // slot 0 barrier not judged now
  wire [3:0] barrier_waiting;                          // head barrier of a waiting context
  wire       barrier_pair;                             // two or more of them
  wire       marker_due;
  wire       accepted_due;                             // accepted now, or maybe early
  wire [3:0] one_word;
  wire [3:0] two_words;
  wire [3:0] short_enough;
  wire [3:0] allowed;
  wire [3:0] ready_complete;
  wire [3:0] ready_cut;
  wire [3:0] full_cut;
  wire [3:0] cut_set;
  wire [3:0] cut_pick;
  wire [3:0] complete_pick;
  wire [3:0] pipe_choice;
  wire       candidate_marker;
  wire       candidate_hold;
  wire       cut_mode;
  wire       grant_open;
  wire       grant_pipes;
  wire [5:0] grant_source;

  generate
    for (p = 0; p < 4; p = p + 1) begin : length
      assign one_word[p] = d0_words[7*p +: 7] == 7'd1;
      assign two_words[p] = (d0_words[7*p+2 +: 5] == 5'd0) & ~(&d0_words[7*p +: 2]);
    end
  endgenerate

  assign barrier_undecided = |(d0_valid & d0_barrier & ~park_block & (~match_valid | {4{|context_changed}}));
  assign barrier_waiting = d0_valid & d0_barrier & match_valid & hit_waiting & version_new & ~park_block;
  assign barrier_pair = (barrier_waiting[0] & |barrier_waiting[3:1]) | (barrier_waiting[1] & |barrier_waiting[3:2]) | (barrier_waiting[2] & barrier_waiting[3]);
  assign marker_due = marker_queued | request_barrier | timeout_go | accepted_last | barrier_undecided | barrier_pair;
  assign accepted_due = accept_barrier | accept_timeout | barrier_undecided | barrier_pair;
  assign short_enough = accepted_before ? 4'd0 :
                        accepted_last ? one_word :
                        accepted_due ? two_words :
                        4'd0;
  assign allowed = {4{~marker_due}} | (short_enough & d0_complete);
  assign ready_complete = forward & d0_complete;
  // A packet is cut through only once its first word is at the head, so that it never holds an
  // idle egress. The head of a pipe on the egress still holds the last word of its packet.
  assign ready_cut = forward & ~d0_complete & w_valid & ~select[3:0];
  assign full_cut = ready_cut & pipe_full;
  assign cut_set = (|full_cut) ? full_cut : ready_cut;
  assign candidate_marker = marker_queued & (marker_soon | (marker_valid & ~marker_pop));
  assign candidate_hold = release_staged & r_valid & ~marker_due;
  assign cut_mode = (|full_cut) | ~|ready_complete;

  // OLDEST CUT-THROUGH PACKET
  generate
    for (p = 0; p < 4; p = p + 1) begin : oldest
      wire [3:0] ahead;

      assign ahead = {first_of[12+p], first_of[8+p], first_of[4+p], first_of[p]};
      assign cut_pick[p] = cut_set[p] & ~|(cut_set & ahead);
    end
  endgenerate

  // GRANT
  assign grant_open = boundary & port_open;
  assign grant_pipes = grant_open & ~candidate_marker & ~candidate_hold;

  pss_egress_matrix #(
    .WIDTH (4)
  ) pipe_order (
    .clk     (clk),
    .rst     (rst),
    .request (ready_complete),
    .update  (|grant_source[3:0] & ~cut_mode),
    .grant   (complete_pick)
  );

  assign pipe_choice = cut_mode ? cut_pick : complete_pick;
  assign grant_source[MARKER] = grant_open & candidate_marker;
  assign grant_source[HOLD] = grant_open & ~candidate_marker & candidate_hold;
  assign grant_source[3:0] = pipe_choice & allowed & {4{grant_pipes}} & fresh;
  assign select_next = boundary ? grant_source : select;

  assign marker_grant = grant_source[MARKER];
  assign hold_grant = grant_source[HOLD];
  assign desc_pop = grant_source[3:0] | park_decide | consume | stray_taken;

  // CONTEXT WRITES
  generate
    for (i = 0; i < 4; i = i + 1) begin : mask_write
      assign mask_set[i*NUM_CONTEXTS +: NUM_CONTEXTS] = match[i*NUM_CONTEXTS +: NUM_CONTEXTS] & {NUM_CONTEXTS{consume[i]}};
    end
  endgenerate

  assign count_increment = ({NUM_CONTEXTS{park_decide[0]}} & match[0 +: NUM_CONTEXTS]) |
                           ({NUM_CONTEXTS{park_decide[1]}} & match[NUM_CONTEXTS +: NUM_CONTEXTS]) |
                           ({NUM_CONTEXTS{park_decide[2]}} & match[2*NUM_CONTEXTS +: NUM_CONTEXTS]) |
                           ({NUM_CONTEXTS{park_decide[3]}} & match[3*NUM_CONTEXTS +: NUM_CONTEXTS]);

  assign timeout_inhibit = ({NUM_CONTEXTS{complete_any[0]}} & match[0 +: NUM_CONTEXTS]) |
                           ({NUM_CONTEXTS{complete_any[1]}} & match[NUM_CONTEXTS +: NUM_CONTEXTS]) |
                           ({NUM_CONTEXTS{complete_any[2]}} & match[2*NUM_CONTEXTS +: NUM_CONTEXTS]) |
                           ({NUM_CONTEXTS{complete_any[3]}} & match[3*NUM_CONTEXTS +: NUM_CONTEXTS]);

  // COMPLETION ORDER FOR THE NEXT CYCLE
  assign stay = complete & ~desc_pop;

  generate
    for (q = 0; q < 4; q = q + 1) begin : order_row
      for (p = 0; p < 4; p = p + 1) begin : order_column
        if (q == p) begin : self
          assign ahead_next[4*q+p] = 1'b0;
        end else begin : other
          assign ahead_next[4*q+p] = (stay[q] & ~stay[p]) |
                                      (stay[q] & stay[p] & first_of[4*q+p]) |
                                      (~stay[q] & ~stay[p] & (q < p));
        end
      end
    end
  endgenerate

  // REGISTERS
  // The keep attributes stop synthesis from merging the control select with a quarter's copy.
  (* keep *)
  always @(posedge clk)
    if (rst) begin
      select <= 6'd0;
      ahead_of <= 16'd0;
      early_offered <= 4'd0;
      early_window <= 1'b0;
      accepted_other <= 1'b0;
      accepted_before <= 1'b0;
    end else begin
      select <= select_next;
      ahead_of <= ahead_next;
      early_offered <= early_win;
      early_window <= ~request_barrier & ~timeout_go & open_request & marker_ready;
      accepted_other <= accept_barrier | accept_timeout;
      accepted_before <= accepted_last;
    end

  always @(posedge clk)
    if (accept_barrier || accept_timeout)
      accepted_index <= due_context;

  // One select copy per quarter of the data mux
  generate
    for (i = 0; i < 4; i = i + 1) begin : select_quarter_copy
      (* keep *)
      always @(posedge clk)
        if (rst)
          select_copy[6*i +: 6] <= 6'd0;
        else
          select_copy[6*i +: 6] <= select_next;
    end
  endgenerate

  // EVENTS
  always @(posedge clk)
    if (rst) begin
      ev_forwarded <= 1'b0;
      ev_parked <= 1'b0;
      ev_released <= 1'b0;
      ev_marker <= 1'b0;
      ev_unknown_version <= 1'b0;
      ev_stray_barrier <= 1'b0;
    end else begin
      ev_forwarded <= |grant_source[3:0];
      ev_parked <= |park_decide;
      ev_released <= release_end;
      ev_marker <= grant_source[MARKER];
      ev_unknown_version <= |(grant_source[3:0] & unknown);
      ev_stray_barrier <= |stray_taken;
    end

endmodule
