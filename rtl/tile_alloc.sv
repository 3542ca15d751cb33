// Direct-mapped tile-slot allocator with the resident tile of every slot.
module tile_alloc (
  input  logic             clk,
  input  logic             rst_n,

  // LANES OF THE SLOT STAGE
  input  logic [3:0]       lane_check,     // unissued quad lane of the head beat
  output logic [3:0]       lane_slot_ok,
  input  logic [3:0]       lane_issue,

  // LANES OF THE NEXT HEAD BEAT
  input  logic [1:0][3:0][9:0] next_tile,  // head beat and the beat behind it
  input  logic [1:0][3:0]  next_inflight,
  input  logic             next_second,
  input  logic             next_known,

  // DRAIN STATE
  input  logic [3:0][63:0] slot_busy
);

  // A slot with quads in it always holds the tile it was last claimed for,
  // so a slot is free to claim exactly when it has drained.
  logic [3:0]   resident_q [64];
  logic [63:0]  idle;
  logic [9:0]   next [2][4];          // [0] is the head beat
  logic [3:0]   match;
  logic [3:0]   claim;
  logic         claim_any;
  logic [9:0]   claim_tile;

  for (genvar b = 0; b < 2; b++) begin : g_place
    for (genvar i = 0; i < 4; i++) begin : g_lane
      assign next[b][i] = next_tile[b][i];
    end
  end

  assign idle = ~(slot_busy[0] | slot_busy[1] | slot_busy[2] | slot_busy[3]);

  // LOOKUPS AND PAIRS
  // The slot check of the head beat runs on state registered in the cycle
  // before, for both beats that can be the head next. Both are kept and one
  // is chosen after the register, because the choice waits for the issue.
  // What this cycle's issue changes is registered with them: a claim of the
  // lane's slot and its tile, and a quad entering the crossbar register.
  // The resident tile is looked up once for each beat, in the cycle it
  // arrives as the head, else while it waits behind the head. The head beat
  // then carries its match forward with each claim folded in.
  logic [3:0]   lookup_match;
  logic [3:0]   next_idle [2];
  logic [3:0]   same_slot [2][4];     // [place][head lane], bit per lane of the place
  logic [3:0]   same_tile [2][4];
  logic [3:0]   other_tile [2][4];    // [place][older lane], same slot, another tile
  logic         known_q;

  // A lookup is a one-hot select on the decoded slot, which maps to far
  // fewer cells than a 64-way mux tree. The slot is decoded in two halves.
  function automatic logic [63:0] slot_decode(input logic [5:0] slot);
    logic [7:0] high;
    logic [7:0] low;
    for (int k = 0; k < 8; k++) begin
      high[k] = slot[5:3] == 3'(k);
      low[k]  = slot[2:0] == 3'(k);
    end
    for (int n = 0; n < 64; n++) begin
      slot_decode[n] = high[n / 8] && low[n % 8];
    end
  endfunction

  for (genvar i = 0; i < 4; i++) begin : g_lookup
    logic [9:0]  lane;
    logic [63:0] select;
    logic [3:0]  resident;

    assign lane   = known_q ? next[1][i] : next[0][i];
    assign select = slot_decode(lane[5:0]);

    always_comb begin
      resident = '0;
      for (int n = 0; n < 64; n++) begin
        resident = resident | ({4{select[n]}} & resident_q[n]);
      end
    end

    assign lookup_match[i] = resident == lane[9:6];
  end

  for (genvar b = 0; b < 2; b++) begin : g_idle
    for (genvar i = 0; i < 4; i++) begin : g_lane
      assign next_idle[b][i] = ((slot_decode(next[b][i][5:0]) & idle) != '0) && !next_inflight[b][i];
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 4; i++) begin
          same_slot[b][j][i]  = next[0][j][5:0] == next[b][i][5:0];
          same_tile[b][j][i]  = next[0][j] == next[b][i];
          other_tile[b][j][i] = (j < i) && (next[b][j][5:0] == next[b][i][5:0])
                                && (next[b][j][9:6] != next[b][i][9:6]);
        end
      end
    end
  end

  logic         second_q;             // the head beat was the one behind it
  logic [3:0]   match_q [2];
  logic [3:0]   idle_q [2];           // drained but for the quads issued since
  logic [3:0]   claimed_q [2];        // the last claim took the lane's slot
  logic [3:0]   claimed_tile_q [2];   // and for the lane's tile
  logic [3:0]   issued_q [2];         // a quad of the lane's slot entered the crossbar
  logic [3:0]   other_q [2][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      known_q  <= 1'b0;
      second_q <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        match_q[b]        <= '0;
        idle_q[b]         <= '0;
        claimed_q[b]      <= '0;
        claimed_tile_q[b] <= '0;
        issued_q[b]       <= '0;
        for (int j = 0; j < 4; j++) begin
          other_q[b][j] <= '0;
        end
      end
    end else begin
      known_q    <= next_known;
      second_q   <= next_second;
      match_q[0] <= known_q ? match : lookup_match;
      match_q[1] <= lookup_match;
      for (int b = 0; b < 2; b++) begin
        idle_q[b]  <= next_idle[b];
        for (int i = 0; i < 4; i++) begin
          logic claimed;
          logic claimed_tile;
          logic issued;
          claimed      = 1'b0;
          claimed_tile = 1'b0;
          issued       = 1'b0;
          for (int j = 0; j < 4; j++) begin
            claimed      = claimed || (claim[j] && same_slot[b][j][i]);
            claimed_tile = claimed_tile || (claim[j] && same_tile[b][j][i]);
            issued       = issued || (lane_issue[j] && same_slot[b][j][i]);
          end
          claimed_q[b][i]      <= claimed;
          claimed_tile_q[b][i] <= claimed_tile;
          issued_q[b][i]       <= issued;
        end
        for (int j = 0; j < 4; j++) begin
          other_q[b][j] <= other_tile[b][j];
        end
      end
    end
  end

  // SLOT CHECK
  // A lane may enter its slot when the slot holds its tile, or claim it when
  // the slot has drained and no older lane of this beat uses the slot for
  // another tile. One claim a cycle, by the oldest lane that needs one.
  logic [3:0]   head_match;
  logic [3:0]   head_idle;
  logic [3:0]   head_claimed;
  logic [3:0]   head_claimed_tile;
  logic [3:0]   head_issued;
  logic [3:0]   head_other [4];

  always_comb begin
    head_match        = second_q ? match_q[1] : match_q[0];
    head_idle         = second_q ? idle_q[1] : idle_q[0];
    head_claimed      = second_q ? claimed_q[1] : claimed_q[0];
    head_claimed_tile = second_q ? claimed_tile_q[1] : claimed_tile_q[0];
    head_issued       = second_q ? issued_q[1] : issued_q[0];
    for (int j = 0; j < 4; j++) begin
      head_other[j] = second_q ? other_q[1][j] : other_q[0][j];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic conflict;
      logic older_claim;
      match[i]    = head_claimed[i] ? head_claimed_tile[i] : head_match[i];
      conflict    = 1'b0;
      older_claim = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (lane_check[j] && head_other[j][i]) begin
          conflict = 1'b1;
        end
        if ((j < i) && lane_check[j] && !match[j]) begin
          older_claim = 1'b1;
        end
      end
      lane_slot_ok[i] = known_q && !conflict && (match[i] || (head_idle[i] && !head_issued[i] && !older_claim));
      claim[i]        = lane_issue[i] && !match[i];
    end
  end

  // CLAIMS
  always_comb begin
    claim_any  = claim != 4'd0;
    claim_tile = '0;
    for (int i = 0; i < 4; i++) begin
      if (claim[i]) begin
        claim_tile = next[0][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < 64; n++) begin
        resident_q[n] <= '0;
      end
    end else begin
      for (int n = 0; n < 64; n++) begin
        if (claim_any && (claim_tile[5:0] == 6'(n))) begin
          resident_q[n] <= claim_tile[9:6];
        end
      end
    end
  end

endmodule
