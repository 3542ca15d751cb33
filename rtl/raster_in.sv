// Raster port, tile-slot stage, raster crossbar and the identity fence.
module raster_in (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  swept,

  // RASTER PORT
  input  logic                  raster_valid,
  output logic                  raster_ready,   // register, gated at the top
  input  logic [127:0]          raster_data,

  // SLICE RASTER INPUTS
  output logic [3:0]            ras_valid,
  output logic [3:0][31:0]      ras_data,
  input  logic [3:0]            ras_credit,

  // TILE SLOTS
  output logic [3:0]            lane_check,
  input  logic [3:0]            lane_slot_ok,
  output logic [3:0]            lane_issue,
  output logic [1:0][3:0][9:0]  next_tile,      // head beat and the one behind it, looked up a cycle ahead
  output logic [1:0][3:0]       next_inflight,
  output logic                  next_second,    // the beat behind the head becomes the head
  output logic                  next_known,     // the next head beat is in the buffer now

  // RASTER RESULTS AND SETTLES
  input  logic [3:0]            rwr_valid,
  input  logic [3:0]            rwr_collided,
  output logic [3:0][3:0]       rwr_index,
  input  logic [3:0]            settle_valid,
  input  logic [3:0][3:0]       settle_index,
  output logic [3:0][7:0]       order_wait,     // per fence entry, next cycle's wait for older quads of its slot
  input  logic                  order_cand_valid,
  input  logic [1:0]            order_cand_slice,
  input  logic [2:0]            order_cand_index,

  // FENCE PROBES AND RE-INJECTIONS, ONE PER SLICE
  input  logic [3:0]            probe_valid,
  input  logic [3:0][39:0]      probe_retire,
  output logic [3:0]            probe_hit,
  output logic [3:0]            reinject_valid,
  output logic [3:0][39:0]      reinject_retire,
  input  logic [3:0]            reinject_take,

  // CONFIGURATION RING
  output logic                  cfg_start_valid,
  output logic [27:0]           cfg_start_data,
  input  logic                  cfg_done,

  // MAP ROW CLEARS
  output logic                  row_clear_valid,
  output logic [5:0]            row_clear_row,
  input  logic                  row_clear_ack,

  output logic                  busy
);

  localparam int FENCE_DEPTH = 8;
  localparam int FenceBits = $clog2(FENCE_DEPTH);
  localparam int RAS_CREDITS = 8;

  // A quad is fenced from its capture at the port until its slice has written
  // it (not collided) or its collision report has been appended (collided).
  // While it waits in the beat buffer its lane holds the fence state, and from
  // its issue on an entry of its slice's fence table does. A retire that finds
  // its quad fenced is parked with the quad and re-injected once it settles.

  // Beat buffer, a ring of three places from the head beat's place on
  logic [127:0]  beat_data_q [3];
  logic [3:0]    beat_waiting_q [3];     // per lane, a retire is parked on it
  logic [7:0]    beat_handle_q [3][4];
  logic [1:0]    beat_head_q;
  logic [1:0]    beat_count_q;
  logic [3:0]    lane_done_q;
  logic          ready_q;

  // Fence tables, entry {tile, qy[2:1], qx[2:1], cov, tag}
  logic [FENCE_DEPTH-1:0] fence_valid_q [4];
  logic [FENCE_DEPTH-1:0] fence_settled_q [4];
  logic [FENCE_DEPTH-1:0] fence_waiting_q [4];
  logic [29:0]   fence_data_q [4][FENCE_DEPTH];
  logic [7:0]    fence_handle_q [4][FENCE_DEPTH];
  logic [FenceBits-1:0] fence_head_q [4];
  logic [FenceBits-1:0] fence_tail_q [4];
  logic [FenceBits-1:0] report_q [4];           // entry of the next raster result

  // Crossbar
  logic [3:0]    ras_valid_q;
  logic [31:0]   ras_data_q [4];
  logic [1:0]    ras_lane_q [4];
  logic [3:0]    ras_credit_q [4];
  logic [3:0]    fence_count_q [4];
  logic [3:0]    slice_open_q;          // a crossbar credit and a free fence entry

  logic          cfg_busy_q;
  logic [5:0]    row_q;
  logic          row_known_q;
  logic          row_fresh_q;           // row_q was set from the first quad last cycle
  logic          row_moved_q;           // row_q moved on by a clear last cycle
  logic          second_q;              // the head beat was the one behind it
  logic [3:0]    row_same_q [2];        // per place and lane, the quad is in row_q
  logic [3:0]    row_after_q [2];       // in row_q + 1

  // FIELD HELPERS
  function automatic logic [1:0] slice_of(input logic [31:0] lane);
    return {lane[19], lane[16]};
  endfunction

  // Fence entry of a lane: {tile, qy[2:1], qx[2:1], cov, tag}
  function automatic logic [29:0] entry_of(input logic [31:0] lane);
    return {lane[31:22], lane[21:20], lane[18:17], lane[15:12], lane[11:0]};
  endfunction

  // Fence key of a retire, in the entry's layout without cov
  function automatic logic [25:0] retire_key(input logic [39:0] retire);
    return {retire[27:18], retire[17:16], retire[14:13], retire[39:28]};
  endfunction

  function automatic logic [25:0] entry_key(input logic [29:0] entry);
    return {entry[29:16], entry[11:0]};
  endfunction

  // PORT VIEWS
  logic [FenceBits-1:0] settle_entry [4];

  for (genvar s = 0; s < 4; s++) begin : g_view
    assign rwr_index[s]    = 4'(report_q[s]);
    assign ras_data[s]     = ras_data_q[s];
    assign settle_entry[s] = settle_index[s][FenceBits-1:0];
  end

  assign ras_valid = ras_valid_q;

  // BEAT BUFFER PLACES
  // Beats stay in the place they were written to, so a pop moves only the
  // head pointer and not the beat data.
  function automatic logic [1:0] place_after(input logic [1:0] place);
    return (place == 2'd2) ? 2'd0 : place + 2'd1;
  endfunction

  logic          head_valid;
  logic [127:0]  head_data;
  logic          second_valid;
  logic [1:0]    second_place;
  logic [1:0]    fill_place;
  logic [127:0]  second_data;
  logic [2:0]    place_live;
  logic          fire;

  assign fire         = raster_valid && ready_q;
  assign head_valid   = beat_count_q != 2'd0;
  assign second_valid = beat_count_q >= 2'd2;
  assign second_place = place_after(beat_head_q);
  assign head_data    = beat_data_q[beat_head_q];
  assign second_data  = beat_data_q[second_place];

  always_comb begin
    logic [1:0] third_place;
    third_place = place_after(second_place);
    fill_place  = (beat_count_q == 2'd0) ? beat_head_q : ((beat_count_q == 2'd1) ? second_place : third_place);
    place_live  = '0;
    place_live[beat_head_q]  = head_valid;
    place_live[second_place] = second_valid;
    place_live[third_place]  = beat_count_q == 2'd3;
  end

  // HEAD BEAT
  // What the issue needs of the head beat's lanes is registered with the
  // head pointer, so the issue starts from flops and not from the place mux.
  logic [31:0]   word [4];
  logic [3:0]    pending;
  logic [3:0]    is_quad;
  logic [3:0]    is_config;
  logic [1:0]    slice [4];
  logic [3:0]    head_quad_q;
  logic [3:0]    head_config_q;
  logic [1:0]    head_slice_q [4];
  logic [3:0]    head_shared_q [4];     // per lane, the older quad lanes of its slice

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      word[i]       = head_data[32*i +: 32];
      pending[i]    = head_valid && !lane_done_q[i];
      is_quad[i]    = head_quad_q[i];
      is_config[i]  = head_config_q[i];
      slice[i]      = head_slice_q[i];
      lane_check[i] = pending[i] && is_quad[i];
    end
  end

  // SLOT LOOKUPS A CYCLE AHEAD
  // The slot stage uses lookups registered in the cycle before, for the head
  // beat and the beat behind it. A beat that becomes the head in the cycle
  // it arrives from the port has none yet, so it waits one cycle. A slice shows a quad
  // in its busy vector from the cycle after the quad reaches it, so a quad
  // in the crossbar register still holds its slot.
  for (genvar b = 0; b < 2; b++) begin : g_next
    for (genvar i = 0; i < 4; i++) begin : g_lane
      logic [31:0] lane;
      logic [3:0]  same_slot;

      assign lane = (b == 0) ? head_data[32*i +: 32] : second_data[32*i +: 32];

      for (genvar s = 0; s < 4; s++) begin : g_slice
        assign same_slot[s] = ras_valid_q[s] && (ras_data_q[s][27:22] == lane[27:22]);
      end

      assign next_tile[b][i]     = lane[31:22];
      assign next_inflight[b][i] = same_slot != 4'd0;
    end
  end

  // MAP ROW ORDER
  // Quads issue only in the current map row. The oldest pending quad in a
  // later row clears the rows up to its own first, one per cycle.
  logic          first_found;
  logic [5:0]    first_row;

  always_comb begin
    first_found = 1'b0;
    first_row   = '0;
    for (int i = 0; i < 4; i++) begin
      if (lane_check[i] && !first_found) begin
        first_found = 1'b1;
        first_row   = word[i][11:6];
      end
    end
  end

  assign row_clear_valid = row_known_q && first_found && (first_row != row_q);
  assign row_clear_row   = row_q + 6'd1;

  // The row compare of the head lanes is made a cycle ahead, for row_q and
  // the row after it, so that a clear in between is covered.
  logic [3:0]    in_row;
  logic [3:0]    row_same [2];
  logic [3:0]    row_after [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 4; i++) begin
        logic [31:0] lane;
        lane            = (b == 0) ? head_data[32*i +: 32] : second_data[32*i +: 32];
        row_same[b][i]  = lane[11:6] == row_q;
        row_after[b][i] = lane[11:6] == row_clear_row;
      end
    end
  end

  always_comb begin
    logic [3:0] same;
    logic [3:0] after;
    same   = second_q ? row_same_q[1] : row_same_q[0];
    after  = second_q ? row_after_q[1] : row_after_q[0];
    in_row = row_moved_q ? after : same;
  end

  // ISSUE
  // The longest prefix of pending lanes that can go, at most one per slice.
  // Each quad needs a crossbar credit and a fence entry of its slice, which
  // slice_open_q holds for the cycle.
  logic [3:0]    take;
  logic          config_take;
  logic [3:0]    done_next;
  logic          pop;

  // An older pending quad of the same slice either issues first or stops the
  // prefix, so it blocks the lane either way.
  always_comb begin
    logic       go;
    logic       first;
    go          = !cfg_busy_q;
    first       = 1'b1;
    take        = '0;
    config_take = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (pending[i]) begin
        if (is_quad[i]) begin
          if (go && row_known_q && !row_fresh_q && in_row[i] && slice_open_q[slice[i]]
              && ((head_shared_q[i] & lane_check) == 4'd0) && lane_slot_ok[i]) begin
            take[i] = 1'b1;
          end else begin
            go = 1'b0;
          end
        end else if (is_config[i]) begin
          if (go && first) begin
            take[i]     = 1'b1;
            config_take = 1'b1;
          end
          go = 1'b0;
        end else begin
          take[i] = go;
        end
        first = 1'b0;
      end
    end
  end

  assign lane_issue = take & is_quad;
  assign done_next  = lane_done_q | take;
  assign pop        = head_valid && (done_next == 4'hf);

  assign next_second = pop && second_valid;
  assign next_known  = !(fire && (pop ? !second_valid : !head_valid));

  logic [127:0]  next_head_data;

  assign next_head_data = !next_known ? raster_data : (next_second ? second_data : head_data);

  // Ring word {opcode, tile, quad, tag[7:0]}
  always_comb begin
    cfg_start_data = '0;
    for (int i = 0; i < 4; i++) begin
      if (take[i] && is_config[i]) begin
        cfg_start_data = {word[i][11:8], word[i][31:22], word[i][21:16], word[i][7:0]};
      end
    end
  end

  assign cfg_start_valid = config_take;

  // Issued lane of each slice
  logic [3:0]    issue;
  logic [31:0]   issue_word [4];
  logic [1:0]    issue_lane [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      issue[s]      = 1'b0;
      issue_word[s] = '0;
      issue_lane[s] = '0;
      for (int i = 0; i < 4; i++) begin
        if (lane_issue[i] && (slice[i] == 2'(s))) begin
          issue[s]      = 1'b1;
          issue_word[s] = word[i];
          issue_lane[s] = 2'(i);
        end
      end
    end
  end

  // FENCE PROBES
  // A live quad identity is unique, so at most one lane or entry matches. A
  // beat lane is compared only with the probe of its own slice.
  logic [3:0]             beat_lane_valid [3];
  logic [3:0]             lane_match [3];
  logic [3:0]             park_lane [3];     // per beat, per lane
  logic [7:0]             lane_park_handle [3][4];
  logic [FENCE_DEPTH-1:0] entry_match [4];
  logic [FENCE_DEPTH-1:0] park_entry [4];
  logic [25:0]            probe_key [4];
  logic [7:0]             probe_handle [4];

  for (genvar s = 0; s < 4; s++) begin : g_probe
    assign probe_key[s]    = retire_key(probe_retire[s]);
    assign probe_handle[s] = probe_retire[s][7:0];
  end

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      logic live;
      live = place_live[b];
      for (int i = 0; i < 4; i++) begin
        logic [31:0] lane;
        logic [1:0]  lane_slice;
        lane       = beat_data_q[b][32*i +: 32];
        lane_slice = slice_of(lane);
        beat_lane_valid[b][i]  = live && (lane[15:12] != 4'd0) && !((beat_head_q == 2'(b)) && lane_done_q[i]);
        lane_match[b][i]       = beat_lane_valid[b][i] && (entry_key(entry_of(lane)) == probe_key[lane_slice]);
        park_lane[b][i]        = lane_match[b][i] && probe_valid[lane_slice];
        lane_park_handle[b][i] = probe_handle[lane_slice];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic lane_hit;
      lane_hit = 1'b0;
      for (int b = 0; b < 3; b++) begin
        for (int i = 0; i < 4; i++) begin
          if (lane_match[b][i] && (slice_of(beat_data_q[b][32*i +: 32]) == 2'(s))) begin
            lane_hit = 1'b1;
          end
        end
      end
      for (int e = 0; e < FENCE_DEPTH; e++) begin
        entry_match[s][e] = fence_valid_q[s][e] && !fence_settled_q[s][e]
                            && (entry_key(fence_data_q[s][e]) == probe_key[s]);
      end
      probe_hit[s]  = lane_hit || (entry_match[s] != '0);
      park_entry[s] = entry_match[s] & {FENCE_DEPTH{probe_valid[s]}};
    end
  end

  // RE-INJECTIONS
  // A settled entry with a parked retire offers it again, lowest entry first.
  logic [FENCE_DEPTH-1:0] reinject_entry [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [FENCE_DEPTH-1:0] ready_entries;
      logic [29:0]            entry;
      logic [7:0]             handle;
      ready_entries     = fence_valid_q[s] & fence_settled_q[s] & fence_waiting_q[s];
      reinject_valid[s] = ready_entries != '0;
      reinject_entry[s] = ready_entries & ~(ready_entries - FENCE_DEPTH'(1));
      entry  = '0;
      handle = '0;
      for (int e = 0; e < FENCE_DEPTH; e++) begin
        entry  = entry | ({30{reinject_entry[s][e]}} & fence_data_q[s][e]);
        handle = handle | ({8{reinject_entry[s][e]}} & fence_handle_q[s][e]);
      end
      // Retire {tag, tile, quad, cov, handle}
      reinject_retire[s] = {entry[11:0], entry[29:20], entry[19:18], 1'(s >> 1), entry[17:16], 1'(s & 1),
                            entry[15:12], handle};
    end
  end

  // FENCE FREE
  // Entries leave in order once settled and without a parked retire, up to
  // two a cycle.
  logic [1:0]    free_count [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [FenceBits-1:0] first;
      logic [FenceBits-1:0] second;
      logic       first_free;
      logic       second_free;
      first       = fence_head_q[s];
      second      = fence_head_q[s] + FenceBits'(1);
      first_free  = fence_valid_q[s][first] && fence_settled_q[s][first] && !fence_waiting_q[s][first];
      second_free = fence_valid_q[s][second] && fence_settled_q[s][second] && !fence_waiting_q[s][second];
      free_count[s] = first_free ? (second_free ? 2'd2 : 2'd1) : 2'd0;
    end
  end

  // PORT READY
  logic [1:0]    beat_count_next;

  assign beat_count_next = beat_count_q + 2'(fire) - 2'(pop);

  // BEAT BUFFER
  logic [3:0]    waiting_next [3];
  logic [7:0]    handle_next [3][4];

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      for (int i = 0; i < 4; i++) begin
        waiting_next[b][i] = beat_waiting_q[b][i] || park_lane[b][i];
        handle_next[b][i]  = park_lane[b][i] ? lane_park_handle[b][i] : beat_handle_q[b][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 3; b++) begin
        beat_data_q[b]    <= '0;
        beat_waiting_q[b] <= '0;
        for (int i = 0; i < 4; i++) begin
          beat_handle_q[b][i] <= '0;
        end
      end
      beat_count_q  <= '0;
      beat_head_q   <= '0;
      head_quad_q   <= '0;
      head_config_q <= '0;
      for (int i = 0; i < 4; i++) begin
        head_slice_q[i]  <= '0;
        head_shared_q[i] <= '0;
      end
      lane_done_q  <= '0;
      ready_q      <= 1'b0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        beat_waiting_q[b] <= waiting_next[b];
        for (int i = 0; i < 4; i++) begin
          beat_handle_q[b][i] <= handle_next[b][i];
        end
      end

      if (pop) begin
        beat_head_q <= second_place;
      end
      for (int i = 0; i < 4; i++) begin
        logic [31:0] lane;
        lane = next_head_data[32*i +: 32];
        head_quad_q[i]   <= lane[15:12] != 4'd0;
        head_config_q[i] <= (lane[15:12] == 4'd0) && (lane[11:8] != 4'd0);
        head_slice_q[i]  <= slice_of(lane);
        for (int j = 0; j < 4; j++) begin
          logic [31:0] older;
          older = next_head_data[32*j +: 32];
          head_shared_q[i][j] <= (j < i) && (older[15:12] != 4'd0) && (slice_of(older) == slice_of(lane));
        end
      end
      for (int b = 0; b < 3; b++) begin
        if (fire && (fill_place == 2'(b))) begin
          beat_data_q[b]    <= raster_data;
          beat_waiting_q[b] <= '0;
        end
      end

      if (pop) begin
        lane_done_q <= '0;
      end else if (head_valid) begin
        lane_done_q <= done_next;
      end

      beat_count_q <= beat_count_next;
      ready_q      <= swept && (beat_count_next != 2'd3);
    end
  end

  assign raster_ready = ready_q;

  // FENCE TABLES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        fence_valid_q[s]   <= '0;
        fence_settled_q[s] <= '0;
        fence_waiting_q[s] <= '0;
        fence_head_q[s]    <= '0;
        fence_tail_q[s]    <= '0;
        report_q[s]        <= '0;
        for (int e = 0; e < FENCE_DEPTH; e++) begin
          fence_data_q[s][e]   <= '0;
          fence_handle_q[s][e] <= '0;
        end
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        // in-order free
        if (free_count[s] != 2'd0) begin
          fence_valid_q[s][fence_head_q[s]] <= 1'b0;
        end
        if (free_count[s] == 2'd2) begin
          fence_valid_q[s][fence_head_q[s] + FenceBits'(1)] <= 1'b0;
        end
        fence_head_q[s] <= fence_head_q[s] + FenceBits'(free_count[s]);

        // parks and re-injections
        for (int e = 0; e < FENCE_DEPTH; e++) begin
          if (park_entry[s][e]) begin
            fence_waiting_q[s][e] <= 1'b1;
            fence_handle_q[s][e]  <= probe_handle[s];
          end
          if (reinject_take[s] && reinject_entry[s][e]) begin
            fence_waiting_q[s][e] <= 1'b0;
          end
        end

        // non-collided quads settle on their raster result
        if (rwr_valid[s]) begin
          if (!rwr_collided[s]) begin
            fence_settled_q[s][report_q[s]] <= 1'b1;
          end
          report_q[s] <= report_q[s] + FenceBits'(1);
        end

        // collided quads settle on their append
        if (settle_valid[s]) begin
          fence_settled_q[s][settle_entry[s]] <= 1'b1;
        end

        // allocation at issue, taking over a retire parked on the lane
        if (issue[s]) begin
          logic       lane_parked;
          logic [7:0] lane_handle;
          lane_parked = waiting_next[beat_head_q][issue_lane[s]];
          lane_handle = handle_next[beat_head_q][issue_lane[s]];
          fence_valid_q[s][fence_tail_q[s]]   <= 1'b1;
          fence_settled_q[s][fence_tail_q[s]] <= 1'b0;
          fence_waiting_q[s][fence_tail_q[s]] <= lane_parked;
          fence_handle_q[s][fence_tail_q[s]]  <= lane_handle;
          fence_data_q[s][fence_tail_q[s]]    <= entry_of(issue_word[s]);
          fence_tail_q[s] <= fence_tail_q[s] + FenceBits'(1);
        end
      end
    end
  end

  // RASTER ORDER ACROSS SLICES
  // A collided quad is appended only once every older quad of its slot in
  // the other slices has settled, so that each overlap queue keeps the raster
  // order. The older quads are found in the cycle after issue from the
  // crossbar register, kept per entry as a vector over the other slices'
  // entries, and dropped from it once they settle or are picked for their
  // append.
  logic [3:0][FENCE_DEPTH-1:0] older_q [4][FENCE_DEPTH];
  logic [FENCE_DEPTH-1:0]      older_known_q [4];
  logic [3:0][FENCE_DEPTH-1:0] unsettled;
  logic [3:0][FENCE_DEPTH-1:0] older_row [4];
  logic [FenceBits-1:0]        last_entry [4];
  logic [3:0][FENCE_DEPTH-1:0] older_next [4][FENCE_DEPTH];
  logic [FENCE_DEPTH-1:0]      known_next [4];
  // A slice's own entries are never older than its quad, so their bits of a
  // record stay zero and synthesis keeps no register for them.
  logic [3:0][FENCE_DEPTH-1:0] other_slices [4];

  for (genvar s = 0; s < 4; s++) begin : g_order
    assign last_entry[s] = fence_tail_q[s] - FenceBits'(1);
    for (genvar t = 0; t < 4; t++) begin : g_slices
      assign other_slices[s][t] = (t != s) ? '1 : '0;
    end

    for (genvar e = 0; e < FENCE_DEPTH; e++) begin : g_entry
      logic settling;
      logic picked;
      logic written;
      logic freed;

      assign settling        = rwr_valid[s] && !rwr_collided[s] && (report_q[s] == FenceBits'(e));
      assign picked          = order_cand_valid && (order_cand_slice == 2'(s)) && (order_cand_index == FenceBits'(e));
      assign unsettled[s][e] = fence_valid_q[s][e] && !fence_settled_q[s][e] && !settling && !picked;

      // Quads of other slices issued in the same cycle are older only in an earlier lane.
      for (genvar t = 0; t < 4; t++) begin : g_other
        logic same_issue;
        logic later_lane;

        assign same_issue = ras_valid_q[t] && (last_entry[t] == FenceBits'(e));
        assign later_lane = same_issue && (ras_lane_q[t] > ras_lane_q[s]);
        assign older_row[s][t][e] = (t != s) && unsettled[t][e] && !later_lane
                                    && (fence_data_q[t][e][25:20] == ras_data_q[s][27:22]);
      end

      assign written = ras_valid_q[s] && (last_entry[s] == FenceBits'(e));
      assign freed   = ((free_count[s] != 2'd0) && (fence_head_q[s] == FenceBits'(e)))
                       || ((free_count[s] == 2'd2) && (fence_head_q[s] + FenceBits'(1) == FenceBits'(e)));
      assign older_next[s][e] = written ? older_row[s] : (older_q[s][e] & unsettled & other_slices[s]);
      assign known_next[s][e] = written || (older_known_q[s][e] && !freed);
      assign order_wait[s][e] = !known_next[s][e] || (older_next[s][e] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        older_known_q[s] <= '0;
        for (int e = 0; e < FENCE_DEPTH; e++) begin
          older_q[s][e] <= '0;
        end
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        older_known_q[s] <= known_next[s];
        for (int e = 0; e < FENCE_DEPTH; e++) begin
          older_q[s][e] <= older_next[s][e];
        end
      end
    end
  end

  // CROSSBAR AND STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ras_valid_q  <= '0;
      slice_open_q <= '1;
      for (int s = 0; s < 4; s++) begin
        ras_data_q[s]    <= '0;
        ras_lane_q[s]    <= '0;
        ras_credit_q[s]  <= 4'(RAS_CREDITS);
        fence_count_q[s] <= '0;
      end
      cfg_busy_q  <= 1'b0;
      row_q       <= '0;
      row_known_q <= 1'b0;
      row_fresh_q <= 1'b0;
      row_moved_q <= 1'b0;
      second_q    <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        row_same_q[b]  <= '0;
        row_after_q[b] <= '0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        logic [3:0] credit_next;
        logic [3:0] count_next;
        ras_valid_q[s] <= issue[s];
        if (issue[s]) begin
          ras_data_q[s] <= issue_word[s];
          ras_lane_q[s] <= issue_lane[s];
        end
        credit_next = ras_credit_q[s] - 4'(issue[s]) + 4'(ras_credit[s]);
        count_next  = fence_count_q[s] + 4'(issue[s]) - 4'(free_count[s]);
        ras_credit_q[s]  <= credit_next;
        fence_count_q[s] <= count_next;
        slice_open_q[s]  <= (credit_next != 4'd0) && (count_next != 4'(FENCE_DEPTH));
      end

      if (config_take) begin
        cfg_busy_q <= 1'b1;
      end else if (cfg_done) begin
        cfg_busy_q <= 1'b0;
      end

      // The first quad after reset sets the row without a clear, because the
      // sweep has zeroed every row.
      row_fresh_q <= !row_known_q && first_found;
      row_moved_q <= row_known_q && row_clear_ack;
      second_q    <= next_second;
      for (int b = 0; b < 2; b++) begin
        row_same_q[b]  <= row_same[b];
        row_after_q[b] <= row_after[b];
      end

      if (!row_known_q && first_found) begin
        row_q       <= first_row;
        row_known_q <= 1'b1;
      end else if (row_clear_ack) begin
        row_q <= row_q + 6'd1;
      end
    end
  end

  always_comb begin
    busy = head_valid || cfg_busy_q || (ras_valid_q != 4'd0);
    for (int s = 0; s < 4; s++) begin
      if (fence_valid_q[s] != '0) begin
        busy = 1'b1;
      end
    end
  end

endmodule
