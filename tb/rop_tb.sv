`timescale 1ns/1ps

module rop_tb;
  import rop_model_pkg::*;

  // SETTINGS
  localparam int TILES_X = 32;             // tile = y * 32 + x on the 32 x 32 tile screen
  localparam int HOLD_DEPTH = 48;          // slice default, the reset value of hold_limit
  localparam int RING = 1 << 16;
  localparam int WHEEL = 1024;
  localparam int MAX_ERRORS = 5;
  localparam int CLAIM_SPAN = 40;          // edges for 32 single-quad beats that claim slots, 31 to 32 as built
  localparam int SETTLE_EDGES [2] = '{14, 15}; // raster to grant of a lone early retire, as built; [1] after reset
  localparam int COUPLING_HOLD = 300;      // edges of the held grant port once every retire is offered
  localparam int COUPLING_SPAN = 110;      // grant ready rising to the last held grant: 95 to 99 as built, one 11-edge pop spare

  typedef enum byte {
    PENDING,                               // in the raster lane queue
    ACCEPTED,
    SCHEDULED,                             // shader latency running
    QUEUED,                                // waiting for its retire port
    PRESENTED,
    RETIRED,
    GRANTED,
    DROPPED                                // lost to a reset
  } bench_state_t;

  typedef enum int {
    SWEEP,
    WINDOW
  } shape_t;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         raster_valid;
  wire          raster_ready;
  logic [127:0] raster_data;
  logic [3:0]   retire_valid;
  wire  [3:0]   retire_ready;
  logic [39:0]  retire_data [4];
  wire  [3:0]   grant_valid;
  logic [3:0]   grant_ready;
  wire  [15:0]  grant_data [4];
  wire  [15:0]  scan_out;

  rop_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .raster_valid(raster_valid),
    .raster_ready(raster_ready),
    .raster_data(raster_data),
    .retire0_valid(retire_valid[0]),
    .retire0_ready(retire_ready[0]),
    .retire0_data(retire_data[0]),
    .retire1_valid(retire_valid[1]),
    .retire1_ready(retire_ready[1]),
    .retire1_data(retire_data[1]),
    .retire2_valid(retire_valid[2]),
    .retire2_ready(retire_ready[2]),
    .retire2_data(retire_data[2]),
    .retire3_valid(retire_valid[3]),
    .retire3_ready(retire_ready[3]),
    .retire3_data(retire_data[3]),
    .grant0_valid(grant_valid[0]),
    .grant0_ready(grant_ready[0]),
    .grant0_data(grant_data[0]),
    .grant1_valid(grant_valid[1]),
    .grant1_ready(grant_ready[1]),
    .grant1_data(grant_data[1]),
    .grant2_valid(grant_valid[2]),
    .grant2_ready(grant_ready[2]),
    .grant2_data(grant_data[2]),
    .grant3_valid(grant_valid[3]),
    .grant3_ready(grant_ready[3]),
    .grant3_data(grant_data[3])
  );

  // RUN STATE
  real    period_ns = 1.176;
  string  test_name = "workload";
  int     seed = 1;
  longint cycle = 0;                       // clock edges so far
  longint watchdog_cycles = 60000;
  int     errors = 0;
  bit     trace = 0;                       // prints every transfer at the ports
  event   tick;                            // once a cycle, after the transfers are known
  int unsigned random_state = 32'h1234567;

  // BENCH QUAD TABLE
  int           bench_next = 0;
  int           bench_oldest = 0;
  int           bench_unfinished = 0;
  bit   [9:0]   quad_tile [RING];
  bit   [5:0]   quad_position [RING];
  bit   [3:0]   quad_cov [RING];
  bit   [11:0]  quad_tag [RING];
  bit   [7:0]   quad_handle [RING];
  bench_state_t quad_state [RING];
  bit           quad_manual [RING];        // retired only when a scenario says so
  bit           quad_early [RING];         // retire one cycle after acceptance
  byte          quad_port [RING];
  int           quad_bound [RING];         // grant transfer within this many edges of the retire, 0 for none
  longint       quad_accept [RING];
  longint       quad_retire [RING];
  longint       quad_seen [RING];          // first cycle its grant was valid
  longint       quad_grant [RING];
  int           quad_model [RING];

  // HANDLES, PER GRANT PORT
  int handle_free [4][$];
  int handle_quad [4][256];
  int handle_rotation = 0;

  // RASTER STIMULUS
  bit [31:0] lane_queue [$];
  int        lane_id_queue [$];            // bench id, -1 for a lane that is not a quad, -2 for a beat break
  int        beat_id [4];
  bit        raster_fire = 0;
  bit [11:0] tag_next = 12'h001;

  // RETIRE STIMULUS
  int  wheel [WHEEL][$];
  int  port_queue [4][$];
  int  retire_id [4];
  bit  retire_fire [4];

  // GRANT STIMULUS AND CHECKS
  int  grant_force [4];                    // -1 follows the policy, else the level driven
  int  stretch_left [4];
  bit  stall_valid [4];
  bit [15:0] stall_data [4];
  int  bound_watch [$];

  // TRAFFIC KNOBS
  bit     generate_on = 0;
  shape_t shape = SWEEP;
  int     window_x = 0;                    // quads
  int     window_y = 0;
  int     window_w = 32;
  int     window_h = 32;
  int     prim_max_w = 4;
  int     prim_max_h = 4;
  int     partial_pct = 10;
  int     hole_pct = 5;
  int     layer_pct = 3;
  int     latency_min = 24;
  int     latency_max = 200;
  int     early_pct = 2;
  int     raster_gap_pct = 0;
  int     retire_gap_pct = 0;
  int     grant_low_pct = 2;
  int     stretch_permille = 0;
  int     stretch_min = 100;
  int     stretch_max = 400;
  int     config_permille = 0;
  int     tag_jump_pct = 0;
  int     outstanding_max = 900;
  bit     distinct_slices = 0;             // a beat ends before a second quad of one slice
  int     avoided_slice = -1;              // no new quads and no retires presented for this slice
  int     avoided_port = -1;               // new quads retire on the other three ports

  // GENERATOR STATE
  int        sweep_block = 0;
  int        rect_x [$];
  int        rect_y [$];
  int        rect_w [$];
  int        rect_h [$];
  int        recent_x [$];
  int        recent_y [$];
  int        cell_x [$];
  int        cell_y [$];
  bit [3:0]  cell_cov [$];

  // COUNTS
  longint count_raster_quads = 0;
  longint count_retires = 0;
  longint count_grants = 0;
  longint count_port_grants [4] = '{0, 0, 0, 0};
  longint count_configs = 0;
  longint last_progress = 0;
  longint count_raster_waits = 0;          // cycles with raster_valid and not raster_ready
  longint count_raster_idle = 0;           // cycles without a beat to offer
  longint count_beats = 0;
  longint count_retire_waits = 0;
  longint count_retire_idle = 0;           // port cycles without a retire to offer
  int     latency_worst = 0;

  // GATE CLOSING
  longint last_granted = -1;               // edge of the last grant transfer
  longint last_valid = -1;                 // last cycle with a raster or retire valid
  bit     gates_open = 0;                  // every ready output high in the last cycle
  longint gates_closed = -1;               // edge of the last closing seen

  // RESET CONTROL
  longint drop_cycle = -1;
  bit     drop_late = 0;                   // drop after the sample point instead of before it
  longint release_cycle = -1;
  longint reset_release_seen = -1;
  longint ready_seen = -1;

  // RANDOM NUMBERS
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic bit chance(int pct);
    return int'(random_next() % 100) < pct;
  endfunction

  function automatic bit chance_permille(int permille);
    return int'(random_next() % 1000) < permille;
  endfunction

  // REPORTING
  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic string name_of(int id);
    int s = id & (RING - 1);
    return $sformatf("bench quad %0d (tag %03h tile %0d quad %0d slice %0d cov %b handle %02h)", id,
                     quad_tag[s], quad_tile[s], quad_position[s], slice_of_position(quad_position[s]),
                     quad_cov[s], quad_handle[s]);
  endfunction

  // GEOMETRY
  function automatic bit [9:0] tile_at(int x, int y);
    return 10'(((y >> 3) % TILES_X) * TILES_X + ((x >> 3) % TILES_X));
  endfunction

  function automatic bit [5:0] position_at(int x, int y);
    return {3'(y), 3'(x)};
  endfunction

  function automatic bit [5:0] position(int qx, int qy);
    return {3'(qy), 3'(qx)};
  endfunction

  function automatic bit [31:0] lane_of(bit [9:0] tile, bit [5:0] quad, bit [3:0] cov, bit [11:0] tag);
    return {tile, quad, cov, tag};
  endfunction

  function automatic bit [31:0] config_lane(bit [3:0] opcode, bit [23:0] payload);
    return {payload[23:8], 4'b0000, opcode, payload[7:0]};
  endfunction

  function automatic bit [23:0] limits_payload(bit [3:0] mask, int queued_limit, int hold_limit);
    return {mask, 11'b0, 3'(queued_limit), 6'(hold_limit)};
  endfunction

  // BENCH TABLE
  function automatic void advance_bench_oldest();
    while (bench_oldest < bench_next &&
           (quad_state[bench_oldest & (RING - 1)] == GRANTED || quad_state[bench_oldest & (RING - 1)] == DROPPED))
      bench_oldest++;
  endfunction

  function automatic int tag_distance(bit [11:0] tag);
    advance_bench_oldest();
    if (bench_oldest == bench_next)
      return 0;
    return int'(12'(tag - quad_tag[bench_oldest & (RING - 1)]));
  endfunction

  function automatic void reset_handles();
    handle_rotation = (handle_rotation + 97) % 256;
    for (int port = 0; port < 4; port++) begin
      handle_free[port].delete();
      for (int handle = 0; handle < 256; handle++) begin
        handle_free[port].push_back((handle + handle_rotation) % 256);
        handle_quad[port][handle] = -1;
      end
    end
  endfunction

  // One quad appended to the raster stream. The caller has checked that a handle is free.
  function automatic int push_quad(bit [9:0] tile, bit [5:0] quad, bit [3:0] cov, bit [11:0] tag, bit manual);
    int id = bench_next;
    int s = id & (RING - 1);
    int slice = slice_of_position(quad);

    advance_bench_oldest();
    if (bench_next - bench_oldest >= RING - 1) begin
      fail("bench table overflow");
      return -1;
    end
    bench_next++;
    bench_unfinished++;
    quad_tile[s] = tile;
    quad_position[s] = quad;
    quad_cov[s] = cov;
    quad_tag[s] = tag;
    quad_handle[s] = 8'(handle_free[slice].pop_front());
    handle_quad[slice][quad_handle[s]] = id;
    quad_state[s] = PENDING;
    quad_manual[s] = manual;
    quad_early[s] = manual ? 1'b0 : chance(early_pct);
    quad_port[s] = byte'(pick(0, 3));
    if (quad_port[s] == avoided_port)
      quad_port[s] = byte'((avoided_port + pick(1, 3)) % 4);
    quad_bound[s] = 0;
    quad_accept[s] = -1;
    quad_retire[s] = -1;
    quad_seen[s] = -1;
    quad_grant[s] = -1;
    quad_model[s] = -1;
    lane_queue.push_back(lane_of(tile, quad, cov, tag));
    lane_id_queue.push_back(id);
    return id;
  endfunction

  function automatic void push_lane(bit [31:0] lane);
    lane_queue.push_back(lane);
    lane_id_queue.push_back(-1);
  endfunction

  function automatic void push_beat_break();
    lane_queue.push_back('0);
    lane_id_queue.push_back(-2);
  endfunction

  // TRAFFIC GENERATOR
  // Cells of one primitive in 2 x 2 groups, as a rasterizer walks them.
  function automatic void rect_cells(int x0, int y0, int w, int h);
    cell_x.delete();
    cell_y.delete();
    cell_cov.delete();
    for (int gy = (y0 & ~1); gy < y0 + h; gy += 2)
      for (int gx = (x0 & ~1); gx < x0 + w; gx += 2)
        for (int k = 0; k < 4; k++) begin
          int x = gx + (k & 1);
          int y = gy + (k >> 1);
          if (x < x0 || x >= x0 + w || y < y0 || y >= y0 + h)
            continue;
          if (chance(hole_pct))
            continue;
          if (slice_of_position(position_at(x, y)) == avoided_slice)
            continue;
          cell_x.push_back(x);
          cell_y.push_back(y);
          cell_cov.push_back(chance(partial_pct) ? 4'(pick(1, 14)) : 4'hf);
        end
    if (cell_x.size() == 0) begin
      int x = (slice_of_position(position_at(x0, y0)) == avoided_slice) ? x0 ^ 1 : x0;
      cell_x.push_back(x);
      cell_y.push_back(y0);
      cell_cov.push_back(4'(pick(1, 15)));
    end
  endfunction

  function automatic void next_rects();
    if (shape == SWEEP) begin
      int k = sweep_block % 256;
      int band = (sweep_block / 256) % 16;
      int x0 = (k / 4) * 4;
      int y0 = band * 16 + (k % 4) * 4;
      int split = pick(0, 9);
      sweep_block++;
      if (split < 4) begin
        rect_x.push_back(x0); rect_y.push_back(y0); rect_w.push_back(4); rect_h.push_back(4);
      end else if (split < 6) begin
        rect_x.push_back(x0); rect_y.push_back(y0); rect_w.push_back(4); rect_h.push_back(2);
        rect_x.push_back(x0); rect_y.push_back(y0 + 2); rect_w.push_back(4); rect_h.push_back(2);
      end else if (split < 7) begin
        rect_x.push_back(x0); rect_y.push_back(y0); rect_w.push_back(2); rect_h.push_back(4);
        rect_x.push_back(x0 + 2); rect_y.push_back(y0); rect_w.push_back(2); rect_h.push_back(4);
      end else begin
        for (int k2 = 0; k2 < 4; k2++) begin
          rect_x.push_back(x0 + (k2 & 1) * 2); rect_y.push_back(y0 + (k2 >> 1) * 2);
          rect_w.push_back(2); rect_h.push_back(2);
        end
      end
      recent_x.push_back(x0);
      recent_y.push_back(y0);
      if (recent_x.size() > 6) begin
        void'(recent_x.pop_front());
        void'(recent_y.pop_front());
      end
      if (chance(layer_pct)) begin
        int back = pick(0, recent_x.size() - 1);
        rect_x.push_back(recent_x[back] + pick(0, 2)); rect_y.push_back(recent_y[back] + pick(0, 2));
        rect_w.push_back(pick(1, 2)); rect_h.push_back(pick(1, 2));
      end
    end else begin
      int w = pick(1, prim_max_w < window_w ? prim_max_w : window_w);
      int h = pick(1, prim_max_h < window_h ? prim_max_h : window_h);
      rect_x.push_back(window_x + pick(0, window_w - w));
      rect_y.push_back(window_y + pick(0, window_h - h));
      rect_w.push_back(w);
      rect_h.push_back(h);
    end
  endfunction

  function automatic void push_random_config();
    int kind = pick(0, 9);
    if (kind < 6) begin
      int queued_limit = pick(0, 7);
      int hold_limit = pick(0, 1) ? pick(0, 8) : pick(0, 63);
      push_lane(config_lane(4'd1, limits_payload(4'(pick(1, 15)), queued_limit, hold_limit)));
    end else if (kind < 8) begin
      push_lane(config_lane(4'(pick(2, 15)), 24'(random_next())));
    end else begin
      push_lane(config_lane(4'd0, 24'(random_next())));
    end
  endfunction

  // Keeps two beats of lanes queued while the shader has room.
  function automatic void top_up();
    while (lane_queue.size() < 8) begin
      int need [4];
      bit fits;
      int jump;
      bit [11:0] tag;
      need = '{0, 0, 0, 0};
      fits = 1;
      if (cell_x.size() == 0) begin
        if (rect_x.size() == 0)
          next_rects();
        rect_cells(rect_x.pop_front(), rect_y.pop_front(), rect_w.pop_front(), rect_h.pop_front());
      end
      foreach (cell_x[k])
        need[slice_of_position(position_at(cell_x[k], cell_y[k]))]++;
      for (int slice = 0; slice < 4; slice++)
        if (handle_free[slice].size() < need[slice])
          fits = 0;
      if (bench_unfinished + cell_x.size() > outstanding_max)
        fits = 0;
      jump = chance(tag_jump_pct) ? pick(1, 200) : 0;
      if (tag_distance(tag_next) + jump > TAG_WINDOW - 8)
        fits = 0;
      tag = tag_next + 12'(jump);
      if (!fits)
        break;
      if (chance_permille(config_permille))
        push_random_config();
      foreach (cell_x[k])
        void'(push_quad(tile_at(cell_x[k], cell_y[k]), position_at(cell_x[k], cell_y[k]), cell_cov[k], tag, 0));
      tag_next = tag + 1;
      cell_x.delete();
      cell_y.delete();
      cell_cov.delete();
    end
  endfunction

  // Drops the primitives planned but not yet sent, so a new shape or window starts at once.
  function automatic void flush_generator();
    rect_x.delete();
    rect_y.delete();
    rect_w.delete();
    rect_h.delete();
    cell_x.delete();
    cell_y.delete();
    cell_cov.delete();
  endfunction

  // RESET OF THE BENCH
  function automatic void forget_everything();
    for (int id = bench_oldest; id < bench_next; id++) begin
      int s = id & (RING - 1);
      if (quad_state[s] != GRANTED && quad_state[s] != DROPPED)
        quad_state[s] = DROPPED;
    end
    bench_oldest = bench_next;
    bench_unfinished = 0;
    lane_queue.delete();
    lane_id_queue.delete();
    for (int k = 0; k < WHEEL; k++)
      wheel[k].delete();
    for (int port = 0; port < 4; port++) begin
      port_queue[port].delete();
      retire_id[port] = -1;
      retire_fire[port] = 0;
      stall_valid[port] = 0;
      stretch_left[port] = 0;
    end
    bound_watch.delete();
    flush_generator();
    raster_valid = 0;
    raster_fire = 0;
    retire_valid = '0;
    reset_handles();
    model_reset();
  endfunction

  // DRIVE, A QUARTER CYCLE AFTER THE EDGE
  function automatic void drive();
    while (wheel[cycle % WHEEL].size() > 0) begin
      int id = wheel[cycle % WHEEL].pop_front();
      int s = id & (RING - 1);
      if (quad_state[s] == SCHEDULED) begin
        quad_state[s] = QUEUED;
        port_queue[quad_port[s]].push_back(id);
      end
    end

    if (generate_on)
      top_up();

    // raster beat
    if (raster_fire) begin
      raster_valid = 0;
      raster_fire = 0;
    end
    if (!raster_valid && lane_queue.size() > 0 && !(generate_on && chance(raster_gap_pct))) begin
      int lanes = 0;
      raster_data = '0;
      beat_id = '{-1, -1, -1, -1};
      if (lane_id_queue[0] == -2) begin
        void'(lane_queue.pop_front());
        void'(lane_id_queue.pop_front());
      end
      while (lanes < 4 && lane_queue.size() > 0 && lane_id_queue[0] != -2) begin
        bit [31:0] next = lane_queue[0];
        if (distinct_slices && lane_id_queue[0] >= 0) begin
          bit repeated = 0;
          for (int k = 0; k < lanes; k++)
            if (beat_id[k] >= 0 && slice_of_position(raster_data[32 * k + 16 +: 6]) == slice_of_position(next[21:16]))
              repeated = 1;
          if (repeated)
            break;
        end
        raster_data[32 * lanes +: 32] = lane_queue.pop_front();
        beat_id[lanes] = lane_id_queue.pop_front();
        lanes++;
      end
      raster_valid = lanes > 0;
    end

    // retires
    for (int port = 0; port < 4; port++) begin
      if (retire_fire[port]) begin
        retire_valid[port] = 0;
        retire_id[port] = -1;
        retire_fire[port] = 0;
      end
      if (!retire_valid[port] && port_queue[port].size() > 0 && !(generate_on && chance(retire_gap_pct))) begin
        int k = 0;
        int id;
        int s;
        while (k < port_queue[port].size() &&
               slice_of_position(quad_position[port_queue[port][k] & (RING - 1)]) == avoided_slice)
          k++;
        if (k == port_queue[port].size())
          continue;
        id = port_queue[port][k];
        port_queue[port].delete(k);
        s = id & (RING - 1);
        quad_state[s] = PRESENTED;
        retire_id[port] = id;
        retire_valid[port] = 1;
        retire_data[port] = {quad_tag[s], quad_tile[s], quad_position[s], quad_cov[s], quad_handle[s]};
      end
    end

    // grant ready
    for (int port = 0; port < 4; port++) begin
      if (grant_force[port] >= 0) begin
        grant_ready[port] = grant_force[port][0];
      end else if (stretch_left[port] > 0) begin
        grant_ready[port] = 0;
        stretch_left[port]--;
      end else if (chance_permille(stretch_permille)) begin
        grant_ready[port] = 0;
        stretch_left[port] = pick(stretch_min, stretch_max);
      end else begin
        grant_ready[port] = !chance(grant_low_pct);
      end
    end
  endfunction

  // GATE WATCH
  // A closing shows as every ready output falling at one edge, with no valid in this cycle
  // or the one before. Ready outputs never fall together for backpressure once the valids
  // have been low for two cycles, so nothing else is taken for a closing.
  function automatic void watch_gates(longint at_edge);
    bit all_ready = raster_ready && retire_ready == 4'hf;
    bit any_ready = raster_ready || retire_ready != 0;
    bit any_valid = raster_valid || retire_valid != 0;

    if (gates_open && !any_ready && !any_valid && last_valid < cycle - 1) begin
      longint floor = gate_close_floor(last_granted, last_valid);
      gates_closed = cycle;
      if (cycle < floor)
        fail($sformatf("gates closed at edge %0d, before edge %0d (grant transfer at %0d, valid in cycle %0d)",
                       cycle, floor, last_granted, last_valid));
    end
    gates_open = all_ready;
    if (any_valid)
      last_valid = cycle;

    if ((grant_valid & grant_ready) != 0)
      last_granted = at_edge;
  endfunction

  // OUTPUTS IN RESET
  // The reset paths from rst_n through the synchronizer to these outputs are false in the
  // constraints, since rst_n alone must hold the outputs low. Checked just after every fall
  // of rst_n, after every edge while it is low, and in mid-cycle.
  function automatic void expect_reset_outputs(string when);
    if (raster_ready || retire_ready != 0 || grant_valid != 0)
      fail($sformatf("rst_n low, %s: raster_ready %b, retire_ready %04b, grant_valid %04b", when, raster_ready,
                     retire_ready, grant_valid));
  endfunction

  always @(negedge rst_n) begin
    #(period_ns * 0.01);
    if (!rst_n)
      expect_reset_outputs("just after its fall");
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      #(period_ns * 0.01);
      if (!rst_n)
        expect_reset_outputs("just after an edge");
    end
  end

  // SAMPLE, A QUARTER CYCLE BEFORE THE EDGE
  // The transfers found here take place at the coming edge, numbered cycle + 1.
  function automatic void schedule_retire(int id, longint at_edge);
    int s = id & (RING - 1);
    int latency = quad_early[s] ? 1 : pick(latency_min, latency_max);
    longint due = at_edge + latency - 1;
    quad_state[s] = SCHEDULED;
    wheel[due % WHEEL].push_back(id);
  endfunction

  function automatic void sample();
    longint at_edge = cycle + 1;
    string message;
    int model_id;

    if (!rst_n) begin
      expect_reset_outputs("in mid-cycle");
      gates_open = 0;
      return;
    end
    if (reset_release_seen >= 0 && ready_seen < 0 && raster_ready)
      ready_seen = cycle;
    watch_gates(at_edge);

    // grants
    for (int port = 0; port < 4; port++) begin
      if (stall_valid[port] && (!grant_valid[port] || grant_data[port] != stall_data[port]))
        fail($sformatf("grant port %0d changed %04h to %b/%04h while grant_ready was low", port,
                       stall_data[port], grant_valid[port], grant_data[port]));
      stall_valid[port] = grant_valid[port] && !grant_ready[port];
      stall_data[port] = grant_data[port];
      if (!grant_valid[port])
        continue;
      begin
        int id = handle_quad[port][grant_data[port][15:8]];
        int s = id & (RING - 1);
        if (id >= 0 && quad_state[s] == RETIRED && quad_seen[s] < 0) begin
          quad_seen[s] = cycle;
          if (cycle - quad_retire[s] > latency_worst)
            latency_worst = int'(cycle - quad_retire[s]);
        end
        if (!grant_ready[port])
          continue;
        if (trace)
          $display("edge %0d grant%0d %04h %s", at_edge, port, grant_data[port], id >= 0 ? name_of(id) : "");
        message = model_grant(port, grant_data[port], at_edge, model_id);
        if (message != "") begin
          fail(message);
          continue;
        end
        if (id < 0 || quad_state[s] != RETIRED || quad_model[s] != model_id) begin
          fail($sformatf("grant %04h on port %0d matches no retired bench quad", grant_data[port], port));
          continue;
        end
        quad_state[s] = GRANTED;
        quad_grant[s] = at_edge;
        handle_quad[port][quad_handle[s]] = -1;
        handle_free[port].push_back(quad_handle[s]);
        bench_unfinished--;
        count_grants++;
        count_port_grants[port]++;
        last_progress = cycle;
      end
    end

    // raster
    if (raster_valid && !raster_ready)
      count_raster_waits++;
    count_raster_idle += !raster_valid;
    count_beats += raster_valid && raster_ready;
    for (int port = 0; port < 4; port++) begin
      count_retire_waits += retire_valid[port] && !retire_ready[port];
      count_retire_idle += !retire_valid[port];
    end
    if (raster_valid && raster_ready) begin
      raster_fire = 1;
      last_progress = cycle;
      for (int lane = 0; lane < 4; lane++) begin
        int id = beat_id[lane];
        int s = id & (RING - 1);
        bit [31:0] data = raster_data[32 * lane +: 32];
        if (id < 0) begin
          if (data[15:12] == 0 && data[11:8] != 0)
            count_configs++;
          if (trace && data[11:8] != 0)
            $display("edge %0d raster lane %0d configuration %08h", at_edge, lane, data);
          continue;
        end
        if (trace)
          $display("edge %0d raster lane %0d %s", at_edge, lane, name_of(id));
        message = model_raster(data, at_edge, model_id);
        if (message != "")
          fail({"stimulus broke a raster rule: ", message});
        quad_model[s] = model_id;
        quad_accept[s] = at_edge;
        quad_state[s] = ACCEPTED;
        count_raster_quads++;
        if (quad_early[s] && quad_manual[s]) begin
          quad_early[s] = 1;
          schedule_retire(id, at_edge);
        end else if (!quad_manual[s]) begin
          schedule_retire(id, at_edge);
        end
      end
    end

    // retires
    for (int port = 0; port < 4; port++) begin
      if (retire_valid[port] && retire_ready[port]) begin
        int id = retire_id[port];
        int s = id & (RING - 1);
        retire_fire[port] = 1;
        if (trace)
          $display("edge %0d retire%0d %s", at_edge, port, name_of(id));
        message = model_retire(port, retire_data[port], at_edge, model_id);
        if (message != "")
          fail({"stimulus broke a retire rule: ", message});
        quad_state[s] = RETIRED;
        quad_retire[s] = at_edge;
        count_retires++;
        last_progress = cycle;
        if (quad_bound[s] > 0)
          bound_watch.push_back(id);
      end
    end

    // grant latency bounds
    for (int k = bound_watch.size() - 1; k >= 0; k--) begin
      int id = bound_watch[k];
      int s = id & (RING - 1);
      if (quad_grant[s] >= 0) begin
        if (quad_grant[s] - quad_retire[s] > quad_bound[s])
          fail($sformatf("%s: grant transferred %0d edges after its retire, bound %0d", name_of(id),
                         quad_grant[s] - quad_retire[s], quad_bound[s]));
        bound_watch.delete(k);
      end else if (at_edge - quad_retire[s] > quad_bound[s]) begin
        fail($sformatf("%s: no grant transfer within %0d edges of its retire", name_of(id), quad_bound[s]));
        bound_watch.delete(k);
      end
    end

    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
  endfunction

  // SCENARIO HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  function automatic bit [11:0] new_tag();
    bit [11:0] tag = tag_next;
    tag_next++;
    return tag;
  endfunction

  function automatic int add(int tile, int quad, bit [3:0] cov, bit [11:0] tag);
    int slice = slice_of_position(6'(quad));
    if (handle_free[slice].size() == 0) begin
      fail($sformatf("scenario ran out of handles on slice %0d", slice));
      return -1;
    end
    return push_quad(10'(tile), 6'(quad), cov, tag, 1);
  endfunction

  function automatic bench_state_t state_of(int id);
    return quad_state[id & (RING - 1)];
  endfunction

  task automatic wait_accepted(int id, int timeout = 3000);
    int waited = 0;
    while (state_of(id) == PENDING && waited < timeout) begin
      @(tick);
      waited++;
    end
    if (state_of(id) == PENDING)
      fail($sformatf("%s not accepted within %0d cycles", name_of(id), timeout));
  endtask

  // Retires now, or one cycle after acceptance when the quad is still in the raster stream.
  function automatic void retire(int id, int port, int bound = 0);
    int s = id & (RING - 1);
    quad_port[s] = byte'(port);
    quad_bound[s] = bound;
    if (quad_state[s] == PENDING) begin
      quad_early[s] = 1;
    end else if (quad_state[s] == ACCEPTED) begin
      quad_state[s] = QUEUED;
      port_queue[port].push_back(id);
    end else begin
      fail($sformatf("scenario retires %s twice", name_of(id)));
    end
  endfunction

  task automatic wait_granted(int id, int timeout = 3000);
    int waited = 0;
    while (state_of(id) != GRANTED && waited < timeout) begin
      @(tick);
      waited++;
    end
    if (state_of(id) != GRANTED)
      fail($sformatf("%s (state %s) not granted within %0d cycles", name_of(id), state_of(id).name(), timeout));
  endtask

  task automatic expect_not_granted(int id, int count);
    repeat (count) begin
      @(tick);
      if (state_of(id) == GRANTED) begin
        fail($sformatf("%s granted early", name_of(id)));
        break;
      end
    end
  endtask

  function automatic void expect_before(int first, int second);
    longint a = quad_grant[first & (RING - 1)];
    longint b = quad_grant[second & (RING - 1)];
    if (a < 0 || b < 0 || a >= b)
      fail($sformatf("%s granted at %0d, expected before %s granted at %0d", name_of(first), a,
                     name_of(second), b));
  endfunction

  // Retires every accepted quad still held back and waits until every quad is granted.
  task automatic settle(int timeout = 4000);
    longint start = cycle;
    last_progress = cycle;
    while (bench_unfinished > 0 || lane_queue.size() > 0 || raster_valid) begin
      for (int id = bench_oldest; id < bench_next; id++)
        if (state_of(id) == ACCEPTED)
          retire(id, pick(0, 3));
      @(tick);
      if (cycle - last_progress > timeout) begin
        int waiting = oldest_waiting();
        fail($sformatf("liveness: %0d quads ungranted, %0d lanes unsent, no transfer for %0d cycles",
                       bench_unfinished, lane_queue.size(), timeout));
        if (waiting >= 0)
          $display("oldest retired, ungranted: %s", describe(waiting));
        list_unfinished(16);
        break;
      end
    end
  endtask

  function automatic void list_unfinished(int limit);
    int shown = 0;
    for (int id = bench_oldest; id < bench_next && shown < limit; id++) begin
      int s = id & (RING - 1);
      if (quad_state[s] == GRANTED || quad_state[s] == DROPPED)
        continue;
      $display("  %s %s, accepted at edge %0d, retired at edge %0d on port %0d", name_of(id), quad_state[s].name(),
               quad_accept[s], quad_retire[s], quad_port[s]);
      shown++;
    end
  endfunction

  task automatic drain(int timeout = 4000);
    generate_on = 0;
    flush_generator();
    stretch_permille = 0;
    grant_low_pct = 0;
    grant_force = '{-1, -1, -1, -1};
    for (int port = 0; port < 4; port++)
      stretch_left[port] = 0;
    settle(timeout);
  endtask

  task automatic wait_ready(int timeout = 2000);
    int waited = 0;
    while (!(raster_ready && retire_ready == 4'hf) && waited < timeout) begin
      @(tick);
      waited++;
    end
    if (!(raster_ready && retire_ready == 4'hf))
      fail($sformatf("ready not high within %0d cycles", timeout));
  endtask

  // Idle ports until every ready output is low, the sign of closed clock gates.
  task automatic wait_gated(int timeout = 300);
    int waited = 0;
    while ((raster_ready || retire_ready != 0) && waited < timeout) begin
      @(tick);
      waited++;
    end
    if (raster_ready || retire_ready != 0)
      fail($sformatf("ready outputs still high after %0d idle cycles", timeout));
    else
      $display("gated after %0d idle cycles", waited);
  endtask

  // Drops rst_n in the next cycle and releases it after the given number of cycles.
  task automatic reset_for(int cycles, bit late = 0);
    drop_cycle = cycle + 1;
    drop_late = late;
    release_cycle = cycle + 1 + cycles;
    reset_release_seen = -1;
    ready_seen = -1;
    while (cycle < release_cycle)
      @(tick);
  endtask

  task automatic reset_and_wait_ready(int cycles = 4);
    reset_for(cycles);
    wait_ready(1000);
    check_reset_timing();
    $display("ready %0d cycles after the release of rst_n", ready_seen - release_cycle);
  endtask

  // TESTS
  // SCENARIO GEOMETRY
  // Quad index 0 to 15 of one slice's share of a tile.
  function automatic int quad_in_slice(int slice, int index);
    return position(2 * (index % 4) + (slice & 1), 2 * ((index / 4) % 4) + (slice >> 1));
  endfunction

  // Moves the next tag to the second tag of a fresh map row.
  function automatic void next_row();
    tag_next = {tag_next[11:6] + 6'd1, 6'd1};
  endfunction

  function automatic void set_limits(bit [3:0] mask, int queued_limit, int hold_limit);
    push_lane(config_lane(4'd1, limits_payload(mask, queued_limit, hold_limit)));
  endfunction

  function automatic void traffic_defaults();
    flush_generator();
    shape = SWEEP;
    partial_pct = 10;
    hole_pct = 5;
    layer_pct = 3;
    latency_min = 24;
    latency_max = 200;
    early_pct = 2;
    raster_gap_pct = 0;
    retire_gap_pct = 0;
    grant_low_pct = 2;
    stretch_permille = 0;
    config_permille = 0;
    tag_jump_pct = 0;
    outstanding_max = 900;
    distinct_slices = 0;
  endfunction

  function automatic void use_window(int x, int y, int w, int h, int max_w, int max_h);
    flush_generator();
    shape = WINDOW;
    window_x = x;
    window_y = y;
    window_w = w;
    window_h = h;
    prim_max_w = max_w;
    prim_max_h = max_h;
  endfunction

  // WORKLOAD
  task automatic test_workload();
    longint first_cycle;
    longint first_quads;
    longint first_retires;
    longint first_raster_waits;
    longint first_raster_idle;
    longint first_beats;
    longint first_retire_waits;
    longint first_retire_idle;
    real raster_rate;
    real retire_rate;

    traffic_defaults();
    distinct_slices = 1;
    generate_on = 1;
    wait_cycles(800);

    first_cycle = cycle;
    first_quads = count_raster_quads;
    first_retires = count_retires;
    first_raster_waits = count_raster_waits;
    first_raster_idle = count_raster_idle;
    first_beats = count_beats;
    first_retire_waits = count_retire_waits;
    first_retire_idle = count_retire_idle;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    wait_cycles(4000);
    raster_rate = real'(count_raster_quads - first_quads) / real'(cycle - first_cycle);
    retire_rate = real'(count_retires - first_retires) / real'(cycle - first_cycle);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE raster_quads_per_cycle %0.3f", raster_rate);
    $display("FIGURE retire_quads_per_cycle %0.3f", retire_rate);
    $display("raster beats: %0.2f quads each, no beat offered in %0.1f%% of cycles, raster_ready low in %0.1f%%",
             real'(count_raster_quads - first_quads) / (count_beats - first_beats),
             100.0 * (count_raster_idle - first_raster_idle) / (cycle - first_cycle),
             100.0 * (count_raster_waits - first_raster_waits) / (cycle - first_cycle));
    $display("retire ports stalled %0.1f%% and idle %0.1f%% of port cycles",
             100.0 * (count_retire_waits - first_retire_waits) / (4 * (cycle - first_cycle)),
             100.0 * (count_retire_idle - first_retire_idle) / (4 * (cycle - first_cycle)));

    // idle window for the power ratio
    drain();
    wait_gated();
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(400);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    generate_on = 1;
    wait_cycles(200);
  endtask

  // HEAVY OVERLAP
  task automatic test_overlap();
    traffic_defaults();
    partial_pct = 30;
    hole_pct = 10;
    latency_min = 4;
    latency_max = 300;
    early_pct = 5;
    grant_low_pct = 5;
    outstanding_max = 600;

    // multi-quad primitives over eight tiles
    use_window(0, 0, 64, 16, 24, 16);
    generate_on = 1;
    wait_cycles(2500);

    // layers on one tile
    use_window(80, 0, 8, 8, 8, 8);
    partial_pct = 40;
    latency_min = 1;
    latency_max = 120;
    wait_cycles(2000);

    // thin partial primitives over two tiles
    use_window(96, 8, 16, 8, 3, 3);
    partial_pct = 60;
    hole_pct = 0;
    wait_cycles(1500);
  endtask

  // CONFIGURATION PACKETS AMID OVERLAP
  task automatic test_limits();
    traffic_defaults();
    partial_pct = 30;
    latency_min = 1;
    latency_max = 150;
    early_pct = 10;
    config_permille = 40;
    outstanding_max = 400;
    use_window(0, 16, 32, 16, 8, 8);
    generate_on = 1;
    wait_cycles(2500);

    use_window(128, 16, 8, 8, 6, 6);
    partial_pct = 50;
    config_permille = 80;
    wait_cycles(2000);

    config_permille = 0;
    set_limits(4'hf, 0, 0);
    use_window(0, 16, 32, 16, 8, 8);
    wait_cycles(500);
  endtask

  // GRANT BACKPRESSURE
  task automatic test_backpressure();
    longint held_grants;
    int stuck [16];
    bit [11:0] tag;

    traffic_defaults();
    layer_pct = 10;
    partial_pct = 20;
    raster_gap_pct = 10;
    retire_gap_pct = 10;
    grant_low_pct = 10;
    stretch_permille = 4;
    stretch_min = 100;
    stretch_max = 700;
    outstanding_max = 500;
    generate_on = 1;
    wait_cycles(2500);

    // every grant port stopped
    grant_force = '{0, 0, 0, 0};
    wait_cycles(1000);
    grant_force = '{-1, -1, -1, -1};
    stretch_permille = 0;
    wait_cycles(300);

    // Grant port 1 stopped with sixteen slice-1 retires offered on retire port 3, which may stop
    // taking them, and traffic for the other slices on retire ports 0 to 2: the other grant
    // ports go on.
    drain();
    grant_force = '{-1, 0, -1, -1};
    tag = new_tag();
    for (int k = 0; k < 16; k++) begin
      stuck[k] = add(400 + k / 16, quad_in_slice(1, k), 4'hf, tag);
      retire(stuck[k], 3);
    end
    wait_cycles(50);
    avoided_slice = 1;
    avoided_port = 3;
    use_window(0, 160, 32, 16, 4, 4);
    generate_on = 1;
    held_grants = count_port_grants[0] + count_port_grants[2] + count_port_grants[3];
    wait_cycles(600);
    held_grants = count_port_grants[0] + count_port_grants[2] + count_port_grants[3] - held_grants;
    if (held_grants < 300)
      fail($sformatf("only %0d grants on the other ports in 600 cycles while grant port 1 was held", held_grants));
    $display("%0d grants on the other ports in 600 cycles while grant port 1 was held", held_grants);
    avoided_slice = -1;
    avoided_port = -1;
    grant_force = '{-1, -1, -1, -1};
    wait_cycles(300);

    // one port stopped, one toggling
    grant_force = '{-1, 0, -1, -1};
    grant_low_pct = 50;
    use_window(0, 32, 32, 16, 6, 6);
    wait_cycles(1200);
    grant_force = '{-1, -1, -1, -1};
    wait_cycles(300);
  endtask

  // TILE-SLOT CONFLICTS
  task automatic test_slots();
    traffic_defaults();
    partial_pct = 20;
    latency_min = 1;
    latency_max = 100;
    early_pct = 30;
    outstanding_max = 300;

    // six tile rows of two columns, so each slot has three tiles
    use_window(0, 0, 16, 48, 6, 20);
    generate_on = 1;
    wait_cycles(2500);

    // one column of four tiles, slots alternate between two tiles each
    use_window(40, 0, 8, 32, 8, 20);
    wait_cycles(2000);
  endtask

  // RESET
  // Takes one quad per slice from the outstanding ones, resets, and presents a beat on their
  // pixels during the reset, so that it transfers in the first cycle that ready is high.
  task automatic reset_round(int round, int hold, bit late);
    bit [9:0] tiles [4];
    bit [5:0] quads [4];
    int first [4];
    bit [11:0] tag;
    longint drop;

    for (int slice = 0; slice < 4; slice++) begin
      tiles[slice] = 10'(900 + slice);
      quads[slice] = 6'(quad_in_slice(slice, round));
    end
    for (int id = bench_oldest; id < bench_next; id++) begin
      int s = id & (RING - 1);
      int slice = slice_of_position(quad_position[s]);
      if (quad_state[s] != PENDING && quad_state[s] != GRANTED && quad_state[s] != DROPPED) begin
        tiles[slice] = quad_tile[s];
        quads[slice] = quad_position[s];
      end
    end
    generate_on = 0;

    drop = cycle + 1;
    drop_cycle = drop;
    drop_late = late;
    release_cycle = drop + hold;
    reset_release_seen = -1;
    ready_seen = -1;
    while (cycle <= drop)
      @(tick);

    tag = new_tag();
    for (int slice = 0; slice < 4; slice++) begin
      first[slice] = add(tiles[slice], quads[slice], 4'hf, tag);
      retire(first[slice], (slice + round) % 4);
    end
    while (cycle < release_cycle)
      @(tick);
    wait_ready(1000);
    check_reset_timing();
    for (int slice = 0; slice < 4; slice++) begin
      wait_accepted(first[slice], 10);
      if (quad_accept[first[slice] & (RING - 1)] != ready_seen + 1)
        fail($sformatf("%s accepted at edge %0d, ready first high in cycle %0d", name_of(first[slice]),
                       quad_accept[first[slice] & (RING - 1)], ready_seen));
    end
    for (int slice = 0; slice < 4; slice++)
      wait_granted(first[slice], 200);
    $display("reset round %0d: held %0d cycles, ready %0d cycles after release, first grant %0d edges after its retire",
             round, hold, ready_seen - release_cycle, latency_of(first[0]));
  endtask

  // Edge r is the first edge with rst_n high: no transfer before r + 128, ready after r + 144.
  function automatic void check_reset_timing();
    longint first_edge = release_cycle + 1;
    if (ready_seen + 1 < first_edge + 128 || ready_seen > first_edge + 144)
      fail($sformatf("ready first high after edge %0d, rst_n first high at edge %0d", ready_seen, first_edge));
  endfunction

  function automatic int latency_of(int id);
    int s = id & (RING - 1);
    return int'(quad_grant[s] - quad_retire[s]);
  endfunction

  task automatic test_reset();
    int owner [4];
    bit [11:0] tag;

    traffic_defaults();
    use_window(0, 0, 64, 16, 6, 6);
    layer_pct = 10;
    partial_pct = 20;
    latency_min = 4;
    latency_max = 150;
    early_pct = 10;
    outstanding_max = 400;
    config_permille = 5;

    for (int round = 0; round < 4; round++) begin
      generate_on = 1;
      wait_cycles(pick(300, 500));
      reset_round(round, round == 3 ? 1 : pick(2, 6), round % 2);
    end

    // reset during the SRAM sweep of the previous one
    generate_on = 1;
    wait_cycles(300);
    drop_cycle = cycle + 1;
    drop_late = 0;
    release_cycle = cycle + 4;
    while (cycle < release_cycle + 40)
      @(tick);
    if (raster_ready)
      fail("ready high 40 cycles after the release of rst_n");
    reset_round(4, 3, 0);

    // reset while the clock is gated and pixels are owned
    generate_on = 1;
    wait_cycles(300);
    drain();
    tag = new_tag();
    for (int slice = 0; slice < 4; slice++)
      owner[slice] = add(700 + slice, quad_in_slice(slice, 3), 4'hf, tag);
    for (int slice = 0; slice < 4; slice++)
      wait_accepted(owner[slice]);
    wait_gated();
    wait_cycles(20);
    reset_round(5, 5, 1);

    generate_on = 1;
    wait_cycles(400);
  endtask

  // IDLE AND WAKE-UP
  task automatic wake_round(int tile, int index, int idle, int kind);
    int owner [4];
    int other [4];
    longint wake;
    bit [11:0] tag = new_tag();

    for (int slice = 0; slice < 4; slice++)
      owner[slice] = add(tile, quad_in_slice(slice, index), 4'hf, tag);
    for (int slice = 0; slice < 4; slice++)
      wait_accepted(owner[slice]);
    if (idle == 0) begin
      wait_gated();
      wait_cycles(30);
    end else begin
      wait_cycles(idle);
    end

    // From closed gates the valids driven next are seen at edge w = cycle + 2, so the
    // transfers must take place at edge w + 1.
    wake = cycle + 3;
    tag = new_tag();
    case (kind)
      0: begin
        for (int slice = 0; slice < 4; slice++)
          other[slice] = add(tile, quad_in_slice(slice, index), 4'hf, tag);
        for (int slice = 0; slice < 4; slice++)
          retire(owner[slice], slice ^ 1);
        wait_accepted(other[3], 200);
        expect_wake(other[0], quad_accept[other[0] & (RING - 1)], wake, idle);
        wait_cycles(3);
        for (int slice = 0; slice < 4; slice++)
          expect_wake(owner[slice], quad_retire[owner[slice] & (RING - 1)], wake, idle);
      end
      1: begin
        retire(owner[2], 1);
        wait_granted(owner[2], 100);
        expect_wake(owner[2], quad_retire[owner[2] & (RING - 1)], wake, idle);
        for (int slice = 0; slice < 4; slice++)
          other[slice] = add(tile, quad_in_slice(slice, index), 4'hf, tag);
      end
      default: begin
        for (int slice = 0; slice < 4; slice++)
          other[slice] = add(tile, quad_in_slice(slice, index), 4'hf, tag);
        wait_accepted(other[3], 200);
        expect_wake(other[0], quad_accept[other[0] & (RING - 1)], wake, idle);
        for (int slice = 0; slice < 4; slice++)
          retire(owner[slice], slice);
      end
    endcase
    settle();
    for (int slice = 0; slice < 4; slice++)
      expect_before(owner[slice], other[slice]);
  endtask

  function automatic void expect_wake(int id, longint transfer, longint wake, int idle);
    if (idle == 0 && transfer != wake)
      fail($sformatf("%s transferred at edge %0d on wake-up, expected edge %0d", name_of(id), transfer, wake));
  endfunction

  // One grant on an idle unit, taken at once or held, and the gates closing after it. A
  // fresh map row misses the row cache, so its first retire takes the slice path and the
  // next retire of that row the map path.
  task automatic closing_round(int slice, int index, bit fresh_row, int held);
    int id;
    int s;
    int waited = 0;
    longint expected;

    if (fresh_row)
      next_row();
    id = add(140 + slice, quad_in_slice(slice, index), 4'hf, new_tag());
    s = id & (RING - 1);
    wait_accepted(id);
    wait_gated();
    wait_cycles(5);
    grant_force[slice] = held > 0 ? 0 : 1;
    retire(id, (slice + 1) % 4);
    while (quad_seen[s] < 0 && waited < 100) begin
      @(tick);
      waited++;
    end
    wait_cycles(held);
    grant_force[slice] = 1;
    wait_granted(id, 100);

    gates_closed = -1;
    waited = 0;
    while (gates_closed < 0 && waited < 100) begin
      @(tick);
      waited++;
    end
    expected = gate_close_edge(quad_seen[s], quad_grant[s]);
    if (gates_closed != expected)
      fail($sformatf("%s offered from edge %0d, transferred at edge %0d: gates closed at edge %0d, expected %0d",
                     name_of(id), quad_seen[s], quad_grant[s], gates_closed, expected));
    $display("grant offered at edge %0d, taken at %0d: gates closed at edge %0d", quad_seen[s], quad_grant[s],
             gates_closed);
    grant_force[slice] = -1;
  endtask

  task automatic test_idle();
    traffic_defaults();
    generate_on = 1;
    wait_cycles(400);
    drain();

    // wake-ups around the closing of the gates
    for (int idle = 8; idle <= 30; idle++)
      wake_round(100 + idle, idle % 16, idle, idle % 3);
    for (int wake = 0; wake < 3; wake++)
      wake_round(200 + wake, wake, 0, wake);

    // closing after the last grant, on both paths, with the grant taken at once or held
    grant_low_pct = 0;
    for (int slice = 0; slice < 4; slice++)
      for (int held = 0; held < 3; held++) begin
        closing_round(slice, 2 * held, 1, held);
        closing_round(slice, 2 * held + 1, 0, held);
      end
    grant_low_pct = 2;

    // gated with traffic left outstanding in every slice
    latency_min = 400;
    latency_max = 600;
    generate_on = 1;
    wait_cycles(100);
    generate_on = 0;
    wait_cycles(300);
    latency_min = 24;
    latency_max = 200;
  endtask

  // A queued quad's head check on one bank and a settled quad's retire on another bank of
  // the same slice, offered delay cycles after the retire before it. Without the owner's
  // retire the check finds the owner pending and grants nothing. With it, the check
  // releases the queued quad.
  task automatic head_check_round(int slice, int delay, bit releasing, output int latency, output int ahead);
    int owner;
    int queued;
    int other;
    int earlier;
    int bound;

    owner = add(350 + slice, quad_in_slice(slice, 0), 4'hf, new_tag());
    queued = add(350 + slice, quad_in_slice(slice, 0), 4'hf, new_tag());
    next_row();
    other = add(350 + slice, quad_in_slice(slice, 1), 4'hf, new_tag());
    wait_accepted(other);
    wait_cycles(80);
    retire(queued, (slice + 1) % 4);
    earlier = queued;
    if (releasing) begin
      wait_cycles(40);
      retire(owner, slice);
      earlier = owner;
    end
    wait_cycles(delay);
    retire(other, (slice + 2) % 4);
    wait_granted(other, 100);

    ahead = quad_retire[other & (RING - 1)] == quad_retire[earlier & (RING - 1)];
    bound = retire_grant_bound(ahead, releasing);
    latency = latency_of(other);
    if (latency > bound)
      fail($sformatf("%s retired %0d edges after %s: grant transferred %0d edges after its retire, bound %0d",
                     name_of(other), quad_retire[other & (RING - 1)] - quad_retire[earlier & (RING - 1)],
                     name_of(earlier), latency, bound));
    if (!releasing) begin
      wait_cycles(20);
      retire(owner, slice);
    end
    settle();
  endtask

  // Thirty settled retires for one slice on one retire port, with the slice's grant port held.
  // Two retires on another slice fill both lines of the row cache first, and each of the thirty
  // has a tag row of its own, so all miss the cache and take the slice path. The ninth issues
  // with one grant credit left and no head check, and its grant is the eighth in the slice
  // FIFO. The port then takes 9 + 8 + 2 + 2 retires before it stops: the grants held in the
  // port register and the slice FIFO, the retire FIFO, the slice's queue at the port and the
  // skid buffer. A slice that kept the last credit back would leave one retire fewer.
  task automatic last_credit_round(int slice);
    int flush [2];
    int id [30];
    int taken;

    for (int k = 0; k < 2; k++) begin
      next_row();
      flush[k] = add(380 + slice, quad_in_slice((slice + 1) % 4, 15 - k), 4'hf, new_tag());
    end
    for (int k = 0; k < 30; k++) begin
      next_row();
      id[k] = add(384 + 4 * (k / 16) + slice, quad_in_slice(slice, k % 16), 4'hf, new_tag());
    end
    wait_accepted(id[29]);
    wait_cycles(80);

    // row cache
    for (int k = 0; k < 2; k++) begin
      retire(flush[k], slice);
      wait_granted(flush[k], 100);
    end

    // held grant port
    grant_force[slice] = 0;
    for (int k = 0; k < 30; k++)
      retire(id[k], slice);
    wait_cycles(100);
    taken = 0;
    foreach (id[k])
      taken += state_of(id[k]) == RETIRED;
    if (taken != 21)
      fail($sformatf("slice %0d: retire port %0d took %0d retires for a held grant port, expected 21", slice,
                     slice, taken));
    $display("slice %0d, grant port held: retire port took %0d retires", slice, taken);
    grant_force[slice] = -1;
    for (int k = 0; k < 30; k++)
      wait_granted(id[k], 200);
  endtask

  // EIGHT-CYCLE BOUND
  // A quad retired within a few edges of its raster transfer is held in the raster fence
  // until its quad settles, so its grant comes a fixed number of edges after the transfer,
  // or GRANT_BOUND edges after the retire where that is later.
  function automatic int settle_bound(int distance, bit first);
    int bound = SETTLE_EDGES[first] - distance;
    return bound > GRANT_BOUND ? bound : GRANT_BOUND;
  endfunction

  // One quad alone on an idle unit, in the given lane of its beat, retired the given number
  // of edges after its raster transfer.
  task automatic settle_round(int tile, int slice, int index, int lane, bit [3:0] cov, int distance, int port,
                              bit first, output int latency);
    int id;
    int s;

    for (int k = 0; k < lane; k++)
      push_lane('0);
    id = add(tile, quad_in_slice(slice, index), cov, new_tag());
    s = id & (RING - 1);
    push_beat_break();
    wait_accepted(id, 100);
    wait_cycles(distance - 1);
    retire(id, port, settle_bound(distance, first));
    wait_granted(id, 100);
    if (quad_retire[s] - quad_accept[s] != distance)
      fail($sformatf("%s retired %0d edges after its raster transfer, meant %0d", name_of(id),
                     quad_retire[s] - quad_accept[s], distance));
    latency = latency_of(id);
  endtask

  task automatic test_latency();
    int id;
    int group [4];
    bit [11:0] tag;

    // every slice from every port, after the raster quad has settled
    for (int slice = 0; slice < 4; slice++)
      for (int port = 0; port < 4; port++) begin
        id = add(300 + slice, quad_in_slice(slice, port), 4'hf, new_tag());
        wait_accepted(id);
        wait_cycles(80);
        retire(id, port, GRANT_BOUND);
        wait_granted(id, 100);
      end

    // the same tag row again, partial coverage
    next_row();
    for (int round = 0; round < 8; round++) begin
      id = add(310, quad_in_slice(round % 4, round), 4'(round + 1), new_tag());
      wait_accepted(id);
      wait_cycles(80);
      retire(id, (round * 3) % 4, GRANT_BOUND);
      wait_granted(id, 100);
    end

    // four retires in one cycle, one per slice and port: the bound does not apply, the latency is reported
    for (int round = 0; round < 4; round++) begin
      tag = new_tag();
      for (int slice = 0; slice < 4; slice++)
        group[slice] = add(320 + round, quad_in_slice(slice, 5), 4'hf, tag);
      wait_accepted(group[3]);
      wait_cycles(80);
      for (int slice = 0; slice < 4; slice++)
        retire(group[slice], (slice + round) % 4);
      for (int slice = 0; slice < 4; slice++)
        wait_granted(group[slice], 100);
      $display("four retires in one cycle: grants %0d, %0d, %0d and %0d edges after them",
               quad_grant[group[0] & (RING - 1)] - quad_retire[group[0] & (RING - 1)],
               quad_grant[group[1] & (RING - 1)] - quad_retire[group[1] & (RING - 1)],
               quad_grant[group[2] & (RING - 1)] - quad_retire[group[2] & (RING - 1)],
               quad_grant[group[3] & (RING - 1)] - quad_retire[group[3] & (RING - 1)]);
    end

    // after the clock gates have closed, the retire transferred at edge w + 1
    for (int round = 0; round < 4; round++) begin
      longint wake;
      id = add(330, quad_in_slice(round, 7), 4'hf, new_tag());
      wait_accepted(id);
      wait_cycles(80);
      wait_gated();
      wait_cycles(10);
      wake = cycle + 3;
      retire(id, 3 - round, GRANT_BOUND);
      wait_granted(id, 100);
      expect_wake(id, quad_retire[id & (RING - 1)], wake, 0);
    end

    // a granted pixel taken again
    for (int round = 0; round < 4; round++) begin
      id = add(300 + round, quad_in_slice(round, round), 4'hf, new_tag());
      wait_accepted(id);
      wait_cycles(80);
      retire(id, round, GRANT_BOUND);
      wait_granted(id, 100);
    end

    // retires 1 to 12 edges after the raster transfer, from open and from closed gates
    grant_low_pct = 0;
    for (int d = 1; d <= 12; d++) begin
      int worst = 0;
      for (int k = 0; k < 16; k++) begin
        int latency;
        if (k % 8 == 0)
          next_row();
        wait_cycles(k % 4 == 3 ? 30 : 4 * (k % 4));
        settle_round(340 + k % 2, k % 4, (d + k) % 16, k / 4, 4'((5 * k + d) % 15 + 1), d, (k + d) % 4, 0, latency);
        if (latency > worst)
          worst = latency;
      end
      $display("retire %0d edges after its raster transfer: grant at most %0d edges after the retire", d, worst);
    end

    // the first quad after a reset
    for (int d = 1; d <= 7; d++) begin
      int worst = 0;
      for (int slice = 0; slice < 4; slice++) begin
        int latency;
        reset_and_wait_ready();
        wait_cycles(slice % 2 ? 30 : 0);
        settle_round(344, slice, d, 3 - slice, 4'hf, d, slice, 1, latency);
        if (latency > worst)
          worst = latency;
      end
      $display("first quad after a reset, retire %0d edges after the raster transfer: grant at most %0d edges after it",
               d, worst);
    end

    // a head check of the same slice in the retire's issue cycle
    for (int releasing = 0; releasing < 2; releasing++) begin
      string kind = releasing ? "releasing a quad" : "granting nothing";
      int worst = 0;
      for (int slice = 0; slice < 4; slice++)
        for (int delay = 0; delay < 13; delay++) begin
          int latency;
          int ahead;
          head_check_round(slice, delay, releasing, latency, ahead);
          if (ahead == 0 && latency > worst)
            worst = latency;
        end
      $display("head check %s, retire alone on its edge: grant at most %0d edges after the retire", kind, worst);
    end
    $display("worst grant latency %0d edges", latency_worst);

    // a retire that takes the last grant credit, after the report above since its grants are held
    for (int slice = 0; slice < 4; slice++)
      last_credit_round(slice);
  endtask

  // DIRECTED SCENARIOS
  // Two slices append in one cycle to slots whose tails start in one overlap-queue SRAM.
  task automatic scenario_c5();
    int owner [4];
    int collider [4];
    bit [11:0] tag;

    tag = new_tag();
    owner[0] = add(0, quad_in_slice(0, 0), 4'hf, tag);
    owner[1] = add(4, quad_in_slice(1, 0), 4'hf, tag);
    push_beat_break();
    tag = new_tag();
    collider[0] = add(0, quad_in_slice(0, 0), 4'hf, tag);
    collider[1] = add(4, quad_in_slice(1, 0), 4'hf, tag);
    push_beat_break();
    wait_accepted(collider[1]);
    wait_cycles(10);
    retire(collider[0], 0);
    retire(collider[1], 1);
    wait_cycles(20);
    retire(owner[1], 2);
    retire(owner[0], 3);
    settle();

    // four slices, slots 8, 12, 16 and 20
    tag = new_tag();
    for (int slice = 0; slice < 4; slice++)
      owner[slice] = add(8 + 4 * slice, quad_in_slice(slice, 2), 4'hf, tag);
    push_beat_break();
    tag = new_tag();
    for (int slice = 0; slice < 4; slice++)
      collider[slice] = add(8 + 4 * slice, quad_in_slice(slice, 2), 4'hf, tag);
    push_beat_break();
    for (int slice = 0; slice < 4; slice++)
      retire(collider[slice], slice);
    wait_cycles(30);
    for (int slice = 0; slice < 4; slice++)
      retire(owner[slice], 3 - slice);
    settle();
    $display("scenario C5 done");
  endtask

  // Hold buffer exhaustion: four primitives of sixteen quads in one slice of one tile.
  task automatic scenario_c1();
    int prim [4][16];
    int marker;
    bit [11:0] tag;

    // The case needs 32 hold entries, whatever HOLD_DEPTH is.
    set_limits(4'hf, 0, 32);
    for (int p = 0; p < 4; p++) begin
      tag = new_tag();
      for (int index = 0; index < 16; index++)
        prim[p][index] = add(10, quad_in_slice(0, index), 4'hf, tag);
    end
    marker = add(11, quad_in_slice(0, 0), 4'hf, new_tag());
    for (int index = 0; index < 16; index++)
      wait_accepted(prim[2][index]);

    for (int index = 0; index < 16; index++)
      retire(prim[0][index], index % 4);
    wait_cycles(60);
    for (int index = 0; index < 16; index++)
      retire(prim[2][index], (index + 1) % 4);
    for (int index = 0; index < 16; index++)
      retire(prim[3][index], (index + 2) % 4);
    retire(marker, 3);
    wait_cycles(30);
    retire(prim[1][1], 0);
    expect_not_granted(marker, 60);
    retire(prim[1][0], 1);
    for (int index = 2; index < 16; index++)
      retire(prim[1][index], index % 4);
    settle();
    expect_before(prim[1][0], marker);
    set_limits(4'hf, 0, 0);
    $display("scenario C1 done");
  endtask

  // Parked heads: an owner and a colliding head in each of 36 slots, heads retired first.
  task automatic scenario_r7();
    int owner [36];
    int head [36];
    bit [11:0] tag;

    tag = new_tag();
    for (int k = 0; k < 36; k++)
      owner[k] = add(20 + k, quad_in_slice(0, 5), 4'hf, tag);
    tag = new_tag();
    for (int k = 0; k < 36; k++)
      head[k] = add(20 + k, quad_in_slice(0, 5), 4'hf, tag);
    for (int k = 0; k < 36; k++)
      retire(head[k], k % 4);
    wait_cycles(100);
    for (int k = 0; k < 36; k++)
      retire(owner[k], (k + 1) % 4);
    settle();
    $display("scenario R7 done");
  endtask

  // A tile slot reassigned while quads of its resident tile are in flight.
  task automatic scenario_c2();
    int resident;
    int newcomer;
    int again;
    bit [11:0] tag;

    // same beat, the newcomer retired while it waits for its slot
    tag = new_tag();
    resident = add(0, quad_in_slice(2, 3), 4'hf, tag);
    newcomer = add(64, quad_in_slice(2, 3), 4'hf, tag);
    retire(newcomer, 1);
    wait_accepted(newcomer);
    expect_not_granted(newcomer, 60);
    retire(resident, 2);
    wait_granted(newcomer, 300);
    expect_before(resident, newcomer);
    settle();

    // consecutive beats, the resident retired at once
    tag = new_tag();
    resident = add(1, quad_in_slice(2, 3), 4'hf, tag);
    push_beat_break();
    newcomer = add(65, quad_in_slice(2, 3), 4'hf, tag);
    retire(resident, 0);
    wait_accepted(newcomer);
    wait_cycles(30);
    retire(newcomer, 3);
    settle();
    expect_before(resident, newcomer);

    // back to the first tile while the newcomer holds the slot
    tag = new_tag();
    resident = add(2, quad_in_slice(1, 4), 4'hf, tag);
    newcomer = add(66, quad_in_slice(1, 4), 4'hf, tag);
    again = add(2, quad_in_slice(1, 4), 4'hf, new_tag());
    retire(again, 0);
    retire(newcomer, 1);
    wait_cycles(40);
    retire(resident, 2);
    settle();
    expect_before(resident, newcomer);
    expect_before(newcomer, again);
    $display("scenario C2 done");
  endtask

  // A retire whose quad waits for its slot shares tag, slot and quad address with a resident quad.
  task automatic scenario_r2();
    int owner;
    int resident;
    int waiting;
    bit [11:0] tag;

    tag = new_tag();
    resident = add(5, quad_in_slice(1, 6), 4'hf, tag);
    waiting = add(69, quad_in_slice(1, 6), 4'hf, tag);
    retire(waiting, 0);
    wait_accepted(waiting);
    expect_not_granted(waiting, 80);
    retire(resident, 2);
    wait_granted(waiting, 300);
    expect_before(resident, waiting);
    settle();

    // the resident quad queued behind an owner
    owner = add(5, quad_in_slice(1, 6), 4'hf, new_tag());
    tag = new_tag();
    resident = add(5, quad_in_slice(1, 6), 4'hf, tag);
    waiting = add(69, quad_in_slice(1, 6), 4'hf, tag);
    retire(waiting, 1);
    wait_cycles(50);
    retire(resident, 3);
    expect_not_granted(waiting, 50);
    retire(owner, 0);
    settle();
    expect_before(owner, resident);
    expect_before(resident, waiting);
    $display("scenario R2 done");
  endtask

  // Map-path owner and a queue head on its pixel, both retire orders.
  task automatic scenario_c3();
    int warm;
    int owner;
    int head;
    bit [11:0] owner_tag;
    bit [11:0] head_tag;

    for (int order = 0; order < 2; order++) begin
      next_row();
      warm = add(21, quad_in_slice(3, 0), 4'hf, new_tag());
      owner_tag = new_tag();
      head_tag = new_tag();
      owner = add(21, quad_in_slice(3, 1 + order), 4'hf, owner_tag);
      head = add(21, quad_in_slice(3, 1 + order), 4'hf, head_tag);
      wait_accepted(head);
      retire(warm, 0);
      wait_granted(warm);
      wait_cycles(5);
      if (order == 0) begin
        retire(owner, 1);
        wait_cycles(40);
        retire(head, 2);
      end else begin
        retire(head, 2);
        wait_cycles(40);
        retire(owner, 1);
      end
      wait_granted(head, 200);
      settle();
    end
    $display("scenario C3 done");
  endtask

  // Grant order inside one port while its grant_ready is low.
  task automatic scenario_r6();
    int owner;
    int queued;
    int later;
    int fill [24];

    next_row();
    owner = add(22, quad_in_slice(2, 4), 4'hf, new_tag());
    queued = add(22, quad_in_slice(2, 4), 4'hf, new_tag());
    wait_accepted(queued);
    grant_force[2] = 0;
    retire(owner, 0);
    wait_cycles(20);
    retire(queued, 1);
    wait_cycles(40);
    later = add(22, quad_in_slice(2, 4), 4'hf, new_tag());
    retire(later, 3);
    wait_cycles(80);
    grant_force[2] = -1;
    settle();
    expect_before(owner, queued);
    expect_before(queued, later);

    // a full grant FIFO: layers over eight quads of slice 1, all retired while the port is stopped
    grant_force[1] = 0;
    for (int layer = 0; layer < 3; layer++) begin
      bit [11:0] tag = new_tag();
      for (int index = 0; index < 8; index++)
        fill[layer * 8 + index] = add(23, quad_in_slice(1, index), layer == 1 ? 4'b0101 : 4'hf, tag);
    end
    for (int k = 23; k >= 0; k--)
      retire(fill[k], k % 4);
    wait_cycles(150);
    grant_force[1] = -1;
    settle();
    $display("scenario R6 done");
  endtask

  // Seven quads queued on one pixel, an eighth stalls, and its retire comes first.
  task automatic scenario_queued7();
    int owner;
    int queued [7];
    int stalled;
    int passing;
    int marker;

    owner = add(30, quad_in_slice(1, 7), 4'hf, new_tag());
    for (int k = 0; k < 7; k++)
      queued[k] = add(30, quad_in_slice(1, 7), k % 2 ? 4'b0001 : 4'b0011, new_tag());
    passing = add(30, quad_in_slice(1, 7), 4'b0010, new_tag());
    stalled = add(30, quad_in_slice(1, 7), 4'b0101, new_tag());
    marker = add(31, quad_in_slice(1, 0), 4'hf, new_tag());
    wait_accepted(queued[6]);
    retire(stalled, 0);
    retire(marker, 1);
    expect_not_granted(marker, 100);
    for (int k = 6; k >= 0; k--)
      retire(queued[k], k % 4);
    retire(passing, 2);
    expect_not_granted(marker, 40);
    retire(owner, 2);
    wait_granted(marker, 400);
    expect_before(queued[0], marker);
    settle();
    $display("scenario queued 7 done");
  endtask

  // Configuration packets: queued_limit, the barrier and the slice mask.
  task automatic scenario_config();
    int owner;
    int first;
    int second;
    int marker;

    // queued_limit 1 on slice 3
    set_limits(4'b1000, 1, 0);
    owner = add(40, quad_in_slice(3, 2), 4'hf, new_tag());
    first = add(40, quad_in_slice(3, 2), 4'hf, new_tag());
    second = add(40, quad_in_slice(3, 2), 4'hf, new_tag());
    marker = add(41, quad_in_slice(3, 0), 4'hf, new_tag());
    wait_accepted(first);
    retire(marker, 0);
    retire(second, 1);
    expect_not_granted(marker, 80);
    retire(first, 2);
    expect_not_granted(marker, 40);
    retire(owner, 3);
    wait_granted(marker, 300);
    expect_before(first, marker);
    settle();

    // the packet is a barrier: a quad after a raised limit does not stall
    set_limits(4'b1000, 1, 0);
    owner = add(42, quad_in_slice(3, 3), 4'hf, new_tag());
    first = add(42, quad_in_slice(3, 3), 4'hf, new_tag());
    set_limits(4'b1000, 0, 0);
    second = add(42, quad_in_slice(3, 3), 4'hf, new_tag());
    marker = add(43, quad_in_slice(3, 0), 4'hf, new_tag());
    wait_accepted(marker);
    wait_cycles(20);
    retire(marker, 0);
    wait_granted(marker, 60);
    settle();

    // a packet for other slices leaves slice 3 alone
    set_limits(4'b0111, 1, 0);
    owner = add(44, quad_in_slice(3, 4), 4'hf, new_tag());
    first = add(44, quad_in_slice(3, 4), 4'hf, new_tag());
    second = add(44, quad_in_slice(3, 4), 4'hf, new_tag());
    marker = add(45, quad_in_slice(3, 0), 4'hf, new_tag());
    wait_accepted(marker);
    wait_cycles(20);
    retire(marker, 1);
    wait_granted(marker, 60);
    settle();

    // reserved opcodes and empty lanes inside beats
    push_lane(config_lane(4'd7, 24'h123456));
    owner = add(46, quad_in_slice(0, 1), 4'hf, new_tag());
    push_lane(config_lane(4'd0, 24'hffffff));
    first = add(46, quad_in_slice(0, 1), 4'hf, new_tag());
    push_lane(config_lane(4'd15, 24'hfff1ff));
    marker = add(47, quad_in_slice(0, 0), 4'hf, new_tag());
    wait_accepted(marker);
    wait_cycles(20);
    retire(marker, 2);
    wait_granted(marker, 60);
    settle();

    set_limits(4'hf, 0, 0);
    $display("scenario configuration done");
  endtask

  // A limit lowered below the present count: the queued quads stay, later colliders wait.
  task automatic scenario_lowered();
    int owner;
    int queued [3];
    int waiting;
    int marker;

    owner = add(48, quad_in_slice(2, 6), 4'hf, new_tag());
    for (int k = 0; k < 3; k++)
      queued[k] = add(48, quad_in_slice(2, 6), 4'hf, new_tag());
    set_limits(4'b0100, 2, 0);
    waiting = add(48, quad_in_slice(2, 6), 4'b1001, new_tag());
    marker = add(49, quad_in_slice(2, 0), 4'hf, new_tag());
    retire(waiting, 0);
    retire(marker, 1);
    expect_not_granted(marker, 80);
    retire(owner, 2);
    retire(queued[0], 3);
    expect_not_granted(marker, 60);
    retire(queued[1], 0);
    wait_granted(marker, 300);
    expect_before(queued[1], marker);
    retire(queued[2], 1);
    settle();
    set_limits(4'hf, 0, 0);
    $display("scenario lowered limit done");
  endtask

  // Every queued_limit value on slice 0, where 0 stands for 7. The limit fills without a stall,
  // and one more collider stalls.
  task automatic scenario_queued_limits();
    int owner;
    int queued [7];
    int passing;
    int stalled;
    int marker;
    int limit;

    for (int value = 0; value < 8; value++) begin
      limit = value == 0 ? 7 : value;
      set_limits(4'b0001, value, 0);
      owner = add(176 + 2 * value, quad_in_slice(0, value), 4'hf, new_tag());
      for (int k = 0; k < limit; k++)
        queued[k] = add(176 + 2 * value, quad_in_slice(0, value), k % 2 ? 4'b0011 : 4'b0001, new_tag());
      passing = add(177 + 2 * value, quad_in_slice(0, 15 - value), 4'hf, new_tag());
      retire(passing, value % 4);
      wait_granted(passing, 400);

      stalled = add(176 + 2 * value, quad_in_slice(0, value), 4'b0101, new_tag());
      marker = add(177 + 2 * value, quad_in_slice(0, value), 4'hf, new_tag());
      retire(marker, (value + 1) % 4);
      expect_not_granted(marker, 80);
      retire(owner, (value + 2) % 4);
      expect_not_granted(marker, 40);
      retire(queued[0], (value + 3) % 4);
      wait_granted(marker, 400);
      expect_before(queued[0], marker);
      settle();
    end
    set_limits(4'hf, 0, 0);
    $display("scenario queued limits done");
  endtask

  // hold_limit: a low limit, a limit above the depth, and exactly the depth.
  task automatic scenario_hold_limit();
    int owner [HOLD_DEPTH + 1];
    int collider [HOLD_DEPTH + 1];
    int marker;
    bit [11:0] tag;

    set_limits(4'b0001, 0, 2);
    tag = new_tag();
    for (int k = 0; k < 3; k++)
      owner[k] = add(50, quad_in_slice(0, k), 4'hf, tag);
    tag = new_tag();
    for (int k = 0; k < 3; k++)
      collider[k] = add(50, quad_in_slice(0, k), 4'hf, tag);
    marker = add(51, quad_in_slice(0, 0), 4'hf, new_tag());
    wait_accepted(collider[1]);
    retire(marker, 0);
    retire(collider[2], 1);
    expect_not_granted(marker, 80);
    retire(collider[1], 0);
    expect_not_granted(marker, 40);
    retire(collider[0], 1);
    wait_cycles(20);
    retire(owner[0], 2);
    wait_granted(marker, 300);
    expect_before(collider[0], marker);
    retire(owner[1], 2);
    retire(owner[2], 3);
    settle();

    // above the depth: one queued quad more than the depth stalls
    set_limits(4'b0001, 0, 63);
    tag = new_tag();
    for (int k = 0; k <= HOLD_DEPTH; k++)
      owner[k] = add(52 + k / 16, quad_in_slice(0, k), 4'hf, tag);
    tag = new_tag();
    for (int k = 0; k <= HOLD_DEPTH; k++)
      collider[k] = add(52 + k / 16, quad_in_slice(0, k), 4'hf, tag);
    marker = add(55, quad_in_slice(0, 0), 4'hf, new_tag());
    retire(marker, 0);
    wait_cycles(120);
    if (state_of(marker) == GRANTED)
      fail($sformatf("%0d queued quads in one slice did not stall the raster", HOLD_DEPTH + 1));
    for (int k = 0; k <= HOLD_DEPTH; k++)
      retire(collider[k], k % 4);
    wait_cycles(20);
    for (int k = 0; k <= HOLD_DEPTH; k++)
      retire(owner[k], (k + 1) % 4);
    settle();

    // exactly the depth: every queued quad passes
    set_limits(4'b0001, 0, 0);
    tag = new_tag();
    for (int k = 0; k < HOLD_DEPTH; k++)
      owner[k] = add(56 + k / 16, quad_in_slice(0, k), 4'hf, tag);
    tag = new_tag();
    for (int k = 0; k < HOLD_DEPTH; k++)
      collider[k] = add(56 + k / 16, quad_in_slice(0, k), 4'hf, tag);
    marker = add(56 + HOLD_DEPTH / 16, quad_in_slice(0, 0), 4'hf, new_tag());
    wait_accepted(marker, 500);
    wait_cycles(20);
    retire(marker, 0);
    wait_granted(marker, 100);
    settle();
    $display("scenario hold limit done");
  endtask

  // A queued quad at exactly 4032 tags from the newest accepted one.
  task automatic scenario_c6();
    int owner;
    int queued;
    int newest;
    int again;
    int id;
    bit [11:0] base;

    owner = add(60, quad_in_slice(2, 9), 4'hf, new_tag());
    base = new_tag();
    queued = add(60, quad_in_slice(2, 9), 4'hf, base);
    wait_accepted(queued);
    retire(owner, 0);
    wait_granted(owner);
    for (int k = 1; k < 63; k++) begin
      id = add(61 + k % 2, quad_in_slice(k % 4, k / 4), 4'hf, base + 12'(64 * k));
      retire(id, k % 4);
    end
    newest = add(63, quad_in_slice(0, 15), 4'hf, base + 12'(TAG_WINDOW));
    retire(newest, 1);
    wait_granted(newest, 500);
    wait_cycles(20);
    retire(queued, 2);
    wait_granted(queued, 200);
    again = add(60, quad_in_slice(2, 9), 4'hf, base + 12'(TAG_WINDOW + 1));
    wait_accepted(again);
    wait_cycles(80);
    retire(again, 3, 8);
    wait_granted(again, 100);
    tag_next = base + 12'(TAG_WINDOW + 2);
    settle();
    $display("scenario C6 done");
  endtask

  // Retires one cycle after acceptance, for owners and colliders of one beat.
  task automatic scenario_chase();
    int lane [4];
    bit [11:0] tag;

    for (int round = 0; round < 2; round++) begin
      tag = new_tag();
      lane[0] = add(70 + round, quad_in_slice(0, 3), 4'hf, tag);
      lane[1] = add(70 + round, quad_in_slice(1, 3), 4'hf, tag);
      tag = new_tag();
      if (round == 1)
        push_beat_break();
      lane[2] = add(70 + round, quad_in_slice(0, 3), 4'b0110, tag);
      lane[3] = add(70 + round, quad_in_slice(1, 3), 4'b1000, tag);
      for (int k = 0; k < 4; k++)
        retire(lane[k], 3 - k);
      settle();
    end
    $display("scenario chase done");
  endtask

  // Map rows r and r + 32 cached together or row r alone, a queued quad of the upper row retired before its owner.
  task automatic scenario_map_rows();
    int owner;
    int queued;
    int lower;
    int upper;
    int other;
    bit [11:0] lower_tag;
    bit [11:0] upper_tag;

    // each slice's lookup, both lines
    for (int round = 0; round < 16; round++) begin
      int slice = round / 4;
      tag_next = {6'(4 + 2 * (round % 4)), 6'(9 + round)};
      lower_tag = new_tag();
      owner = add(120, quad_in_slice(slice, round), 4'hf, lower_tag);
      lower = add(121, quad_in_slice((slice + 1) % 4, round), 4'hf, lower_tag);
      tag_next = lower_tag + 12'd2048;
      upper_tag = new_tag();
      upper = add(122, quad_in_slice((slice + 2) % 4, round), 4'hf, upper_tag);
      queued = add(120, quad_in_slice(slice, round), 4'hf, upper_tag);
      wait_accepted(queued);
      wait_cycles(20);

      // upper row fetched first in two rounds of four, lower row first in the others
      if (round % 4 < 2) begin
        retire(upper, 0);
        wait_granted(upper);
        retire(lower, 1);
        wait_granted(lower);
      end else begin
        retire(lower, 1);
        wait_granted(lower);
        retire(upper, 0);
        wait_granted(upper);
      end
      wait_cycles(5);
      retire(queued, 2);
      expect_not_granted(queued, 40);
      retire(owner, 3);
      settle();
      expect_before(owner, queued);

      // row r alone with an unrelated row in the other line, either order
      tag_next = {6'(16 + round), 6'(40 + round)};
      lower_tag = new_tag();
      owner = add(123, quad_in_slice(slice, round), 4'hf, lower_tag);
      lower = add(124, quad_in_slice((slice + 1) % 4, round), 4'hf, lower_tag);
      tag_next = {6'(24 + round), 6'(40 + round)};
      other = add(125, quad_in_slice((slice + 3) % 4, round), 4'hf, new_tag());
      tag_next = lower_tag + 12'd2048;
      queued = add(123, quad_in_slice(slice, round), 4'hf, new_tag());
      wait_accepted(queued);
      wait_cycles(20);
      if (round % 2 == 0) begin
        retire(lower, 1);
        wait_granted(lower);
        retire(other, 0);
        wait_granted(other);
      end else begin
        retire(other, 0);
        wait_granted(other);
        retire(lower, 1);
        wait_granted(lower);
      end
      wait_cycles(5);
      retire(queued, 2);
      expect_not_granted(queued, 40);
      retire(owner, 3);
      settle();
      expect_before(owner, queued);
    end
    $display("scenario map rows done");
  endtask

  // Reserved opcodes one bit away from the limits opcode, in every lane, with tight limits in their payload.
  task automatic scenario_reserved();
    bit [3:0] opcode [3] = '{4'd5, 4'd3, 4'd9};
    int owner;
    int first;
    int second;
    int marker;

    for (int beat = 0; beat < 3; beat++) begin
      push_beat_break();
      for (int lane = 0; lane < 4; lane++)
        push_lane(config_lane(opcode[(beat + lane) % 3], limits_payload(4'hf, 1, 1)));
    end
    push_beat_break();
    owner = add(130, quad_in_slice(2, 5), 4'hf, new_tag());
    first = add(130, quad_in_slice(2, 5), 4'hf, new_tag());
    second = add(130, quad_in_slice(2, 5), 4'hf, new_tag());
    marker = add(131, quad_in_slice(2, 0), 4'hf, new_tag());
    wait_accepted(marker, 300);
    wait_cycles(20);
    retire(marker, 0);
    wait_granted(marker, 400);
    retire(second, 1);
    retire(first, 2);
    retire(owner, 3);
    settle();
    $display("scenario reserved opcodes done");
  endtask

  // Hold entries and reservations come back: four rounds of sixteen parked quads in every slice.
  task automatic scenario_hold_reuse();
    int owner [4][16];
    int queued [4][16];
    bit [11:0] tag;

    for (int round = 0; round < 4; round++) begin
      tag = new_tag();
      for (int k = 0; k < 16; k++)
        for (int slice = 0; slice < 4; slice++)
          owner[slice][k] = add(140 + round, quad_in_slice(slice, k), 4'hf, tag);
      tag = new_tag();
      for (int k = 0; k < 16; k++)
        for (int slice = 0; slice < 4; slice++)
          queued[slice][k] = add(140 + round, quad_in_slice(slice, k), 4'hf, tag);
      for (int slice = 0; slice < 4; slice++)
        for (int k = 0; k < 16; k++)
          retire(queued[slice][k], (slice + k) % 4);

      // every queued quad reserved and parked before its owner retires
      for (int slice = 0; slice < 4; slice++)
        wait_accepted(queued[slice][15], 500);
      wait_cycles(60);
      for (int slice = 0; slice < 4; slice++)
        for (int k = 0; k < 16; k++)
          if (state_of(queued[slice][k]) == GRANTED)
            fail($sformatf("%s granted before its owner retired", name_of(queued[slice][k])));
      for (int slice = 0; slice < 4; slice++)
        for (int k = 0; k < 16; k++)
          retire(owner[slice][k], (slice + k + 1) % 4);
      settle();
    end
    $display("scenario hold reuse done");
  endtask

  // A map bit set around the cycle in which another retire's lookup fetches the same row.
  task automatic scenario_fill_merge();
    int first;
    int second;
    int owner;
    int other;
    int queued;
    bit [5:0] row;
    bit [11:0] tag;

    for (int offset = -2; offset <= 14; offset++) begin
      row = 6'(3 * (offset + 2) + 2);
      tag_next = {row - 6'd2, 6'd1};
      first = add(150, quad_in_slice(1, 1), 4'hf, new_tag());
      tag_next = {row - 6'd1, 6'd1};
      second = add(151, quad_in_slice(1, 2), 4'hf, new_tag());
      tag_next = {row, 6'd39};
      tag = new_tag();
      owner = add(152, quad_in_slice(0, 3), 4'hf, tag);
      other = add(153, quad_in_slice(3, 3), 4'hf, tag);
      wait_accepted(other);
      wait_cycles(30);

      // two other rows in the cache
      retire(first, 0);
      wait_granted(first);
      retire(second, 1);
      wait_granted(second);
      wait_cycles(10);

      if (offset < 0) begin
        retire(other, 2);
        wait_cycles(-offset);
        queued = add(152, quad_in_slice(0, 3), 4'hf, new_tag());
      end else begin
        queued = add(152, quad_in_slice(0, 3), 4'hf, new_tag());
        wait_accepted(queued);
        wait_cycles(offset);
        retire(other, 2);
      end
      wait_cycles(30);
      retire(queued, 3);
      expect_not_granted(queued, 30);
      retire(owner, 1);
      settle();
      expect_before(owner, queued);
    end
    $display("scenario fill merge done");
  endtask

  // R1: a retire is fenced by its own quad, never by a count of quads ahead of it.
  task automatic scenario_r1();
    int first;
    int waiting;
    int owner;
    int queued;
    int stalled;

    // (a) a quad of tile 5 waits for slot 5 held by tile 69
    first = add(69, quad_in_slice(2, 7), 4'hf, new_tag());
    waiting = add(5, quad_in_slice(3, 7), 4'hf, new_tag());
    wait_accepted(waiting);
    wait_cycles(20);
    retire(first, 0);
    wait_granted(first, 200);
    retire(waiting, 1);
    settle();

    // (b) queued_limit 1, a stalled quad behind a queued one whose retire must not wait for it
    set_limits(4'b0010, 1, 0);
    owner = add(160, quad_in_slice(1, 8), 4'hf, new_tag());
    queued = add(160, quad_in_slice(1, 8), 4'hf, new_tag());
    stalled = add(160, quad_in_slice(1, 8), 4'hf, new_tag());
    wait_accepted(queued);
    wait_cycles(20);
    retire(owner, 2);
    wait_granted(owner, 200);
    wait_cycles(20);
    retire(queued, 3);
    wait_granted(queued, 200);
    retire(stalled, 0);
    settle();
    expect_before(queued, stalled);
    set_limits(4'hf, 0, 0);
    $display("scenario R1 done");
  endtask

  // C3 variants: the check after a pop, and the check on a late park.
  task automatic scenario_checks();
    int owner;
    int first;
    int second;

    // queued_limit 2, both queued quads parked before the owner retires
    set_limits(4'b0100, 2, 0);
    owner = add(161, quad_in_slice(2, 9), 4'hf, new_tag());
    first = add(161, quad_in_slice(2, 9), 4'hf, new_tag());
    second = add(161, quad_in_slice(2, 9), 4'hf, new_tag());
    wait_accepted(second);
    retire(second, 0);
    wait_cycles(20);
    retire(first, 1);
    wait_cycles(20);
    retire(owner, 2);
    wait_granted(second, 300);
    settle();
    expect_before(owner, first);
    expect_before(first, second);
    set_limits(4'hf, 0, 0);

    // the head's check misses before it parks
    owner = add(162, quad_in_slice(3, 9), 4'hf, new_tag());
    first = add(162, quad_in_slice(3, 9), 4'hf, new_tag());
    wait_accepted(first);
    retire(owner, 3);
    wait_granted(owner, 200);
    wait_cycles(30);
    retire(first, 0);
    wait_granted(first, 100);
    settle();
    $display("scenario checks done");
  endtask

  // A colliding quad retired within a few cycles of its raster transfer, its map row cached.
  task automatic scenario_early_report();
    int warm;
    int owner;
    int queued;

    next_row();
    warm = add(163, quad_in_slice(0, 10), 4'hf, new_tag());
    retire(warm, 1);
    wait_granted(warm, 200);
    for (int delay = 0; delay < 6; delay++) begin
      owner = add(164, quad_in_slice(1, 10), 4'hf, new_tag());
      queued = add(164, quad_in_slice(1, 10), 4'hf, new_tag());
      if (delay == 0) begin
        retire(queued, delay % 4);
      end else begin
        wait_accepted(queued);
        wait_cycles(delay - 1);
        retire(queued, delay % 4);
      end
      wait_cycles(30);
      retire(owner, (delay + 1) % 4);
      settle();
      expect_before(owner, queued);
    end
    $display("scenario early report done");
  endtask

  // An owner retired on the slice path, a new quad on its pixel a few cycles later, retired at once.
  task automatic scenario_slice_then_map();
    int owner;
    int later;

    for (int delay = 0; delay < 6; delay++) begin
      next_row();
      owner = add(165, quad_in_slice(2, 11), 4'hf, new_tag());
      wait_accepted(owner);
      wait_cycles(30);
      retire(owner, delay % 4);
      wait_cycles(delay);
      later = add(165, quad_in_slice(2, 11), 4'hf, new_tag());
      retire(later, (delay + 2) % 4);
      settle();
      expect_before(owner, later);
    end
    $display("scenario slice then map done");
  endtask

  // One quad word: retire or map-path clear, release and raster in consecutive cycles.
  task automatic scenario_word_chase();
    int warm;
    int owner;
    int queued;
    int later;

    for (int path = 0; path < 2; path++)
      for (int delay = 0; delay < 4; delay++) begin
        if (path == 0 || delay == 0) begin
          next_row();
          if (path == 1) begin
            warm = add(166, quad_in_slice(3, 0), 4'hf, new_tag());
            retire(warm, 0);
            wait_granted(warm, 200);
          end
        end
        owner = add(167, quad_in_slice(3, 12), 4'hf, new_tag());
        queued = add(167, quad_in_slice(3, 12), 4'b1001, new_tag());
        wait_accepted(queued);
        retire(queued, 1);
        wait_cycles(30);
        retire(owner, 2);
        wait_cycles(delay);
        later = add(167, quad_in_slice(3, 12), {3'b011, delay[0]}, new_tag());
        retire(later, 3);
        settle();
        expect_before(owner, queued);
        if (delay[0])
          expect_before(queued, later);
      end
    $display("scenario word chase done");
  endtask

  // queued_limit 1: a stalled quad with quads of the same word right behind it.
  task automatic scenario_stall_behind();
    int owner;
    int queued;
    int stalled;
    int behind;
    int other;

    set_limits(4'b0001, 1, 0);
    owner = add(168, quad_in_slice(0, 13), 4'hf, new_tag());
    queued = add(168, quad_in_slice(0, 13), 4'hf, new_tag());
    stalled = add(168, quad_in_slice(0, 13), 4'b0111, new_tag());
    behind = add(168, quad_in_slice(0, 13), 4'b0011, new_tag());
    other = add(168, quad_in_slice(0, 14), 4'hf, new_tag());
    wait_accepted(queued);
    retire(other, 0);
    retire(behind, 1);
    retire(stalled, 2);
    retire(queued, 3);
    wait_cycles(40);
    retire(owner, 0);
    settle();
    expect_before(owner, queued);
    expect_before(queued, stalled);
    expect_before(stalled, behind);
    set_limits(4'hf, 0, 0);
    $display("scenario stall behind done");
  endtask

  // A map-path clear and a raster quad on two rows of one bank, a few cycles apart either way.
  task automatic scenario_clear_port();
    int warm;
    int owner;
    int resident;
    int later;

    next_row();
    warm = add(171, quad_in_slice(0, 1), 4'hf, new_tag());
    retire(warm, 0);
    wait_granted(warm, 200);
    for (int delay = -3; delay <= 3; delay++) begin
      owner = add(160, quad_in_slice(0, 15), 4'hf, new_tag());
      wait_accepted(owner);
      wait_cycles(30);
      if (delay >= 0) begin
        retire(owner, 1);
        wait_cycles(delay);
        resident = add(168, quad_in_slice(0, 15), 4'hf, new_tag());
      end else begin
        resident = add(168, quad_in_slice(0, 15), 4'hf, new_tag());
        wait_cycles(-delay);
        retire(owner, 1);
      end
      wait_granted(owner, 200);
      later = add(168, quad_in_slice(0, 15), 4'hf, new_tag());
      wait_accepted(later);
      retire(later, 2);
      wait_cycles(30);
      retire(resident, 3);
      settle();
      expect_before(resident, later);
    end
    $display("scenario clear port done");
  endtask

  // Beats of one quad each, back to back, every quad claiming a drained slot for a new tile.
  // A beat that moves up from behind the head checks its slot on the lookups made for that
  // place, so a lost claim there shows only as a slower stream, and the span is bounded.
  task automatic scenario_claim_stream();
    int id [32];
    bit [11:0] tag;
    longint span;

    for (int round = 0; round < 2; round++) begin
      tag = new_tag();
      for (int k = 0; k < 32; k++) begin
        push_beat_break();
        id[k] = add(640 + 64 * round + k, quad_in_slice(k % 4, k / 4 + 8 * round), 4'hf, tag);
      end
      wait_accepted(id[31], 500);
      span = quad_accept[id[31] & (RING - 1)] - quad_accept[id[0] & (RING - 1)];
      $display("32 claiming beats accepted in %0d edges", span);
      if (span > CLAIM_SPAN)
        fail($sformatf("32 beats that claim slots took %0d edges, bound %0d", span, CLAIM_SPAN));
      for (int k = 0; k < 32; k++)
        retire(id[k], k % 4);
      settle();
    end
    $display("scenario claim stream done");
  endtask

  // Returns in the cycle from which a valid driven next transfers at the given edge. From
  // closed gates that takes one edge more.
  task automatic wait_for_edge(longint target);
    while (cycle < target - 3 || (cycle == target - 3 && raster_ready))
      @(tick);
  endtask

  function automatic void expect_transfer(int id, longint transfer, longint target);
    if (transfer != target)
      fail($sformatf("stimulus: %s transferred at edge %0d, meant %0d", name_of(id), transfer, target));
  endfunction

  // Owners O_E (slice 0) and O_L (slice 1) on tile 5, then E and L colliding with them at
  // A + 65, in one beat or with E alone in its beat. The reset comes first so that no earlier
  // collision report has moved the append pointer. O_L retires 300 edges after O_E. E waits
  // only for O_E, so with L in its beat it must be granted as soon after its retire as alone.
  task automatic order_round(bit one_beat, output int latency);
    int owner_early;
    int owner_late;
    int early;
    int late;
    longint a;
    string beats;

    reset_and_wait_ready();
    owner_early = add(5, 0, 4'hf, 12'd100);
    wait_accepted(owner_early, 100);
    a = quad_accept[owner_early & (RING - 1)];
    wait_for_edge(a + 2);
    owner_late = add(5, 1, 4'hf, 12'd101);
    wait_for_edge(a + 65);
    early = add(5, 0, 4'hf, 12'd102);
    if (!one_beat)
      push_beat_break();
    late = add(5, 1, 4'hf, 12'd103);
    tag_next = 12'd104;

    wait_for_edge(a + 168);
    retire(owner_early, 0);
    wait_for_edge(a + 170);
    retire(early, 2);
    wait_for_edge(a + 468);
    retire(owner_late, 1);
    wait_for_edge(a + 470);
    retire(late, 3);
    wait_granted(late, 200);
    settle();

    expect_transfer(owner_late, quad_accept[owner_late & (RING - 1)], a + 2);
    expect_transfer(early, quad_accept[early & (RING - 1)], a + 65);
    expect_transfer(late, quad_accept[late & (RING - 1)], a + (one_beat ? 65 : 66));
    expect_transfer(owner_early, quad_retire[owner_early & (RING - 1)], a + 168);
    expect_transfer(early, quad_retire[early & (RING - 1)], a + 170);
    expect_transfer(owner_late, quad_retire[owner_late & (RING - 1)], a + 468);
    expect_transfer(late, quad_retire[late & (RING - 1)], a + 470);
    expect_before(owner_early, early);
    expect_before(owner_late, late);
    latency = latency_of(early);
    if (one_beat)
      beats = "one beat";
    else
      beats = "two beats";
    $display("order, E and L in %s: grants of O_E, E, O_L and L at A + %0d, %0d, %0d and %0d", beats,
             quad_grant[owner_early & (RING - 1)] - a, quad_grant[early & (RING - 1)] - a,
             quad_grant[owner_late & (RING - 1)] - a, quad_grant[late & (RING - 1)] - a);
  endtask

  task automatic scenario_order();
    int alone;
    int shared;

    order_round(0, alone);
    order_round(1, shared);
    if (shared > alone)
      fail($sformatf("E granted %0d edges after its retire with L in its beat, %0d with E alone in its beat", shared,
                     alone));
    $display("scenario order done");
  endtask

  // O (slice 0) owns quad 0 of tile 5, and Y collides with it in a later lane of the beat of
  // X, the first quad of slice 2 after the reset, which lies in tile 5 or in tile 6. X does not
  // collide, so it settles on its raster result in the cycle in which Y is reported. O and Y
  // retire right behind Y's raster transfer, so that Y's append can decide its grant.
  task automatic settle_order_round(bit same_tile, int distance, output longint granted);
    int owner;
    int other;
    int young;
    longint a;

    reset_and_wait_ready();
    owner = add(5, 0, 4'hf, 12'd100);
    wait_accepted(owner, 100);
    a = quad_accept[owner & (RING - 1)];
    wait_for_edge(a + 20);
    other = add(same_tile ? 5 : 6, 8, 4'hf, 12'd101);
    young = add(5, 0, 4'hf, 12'd102);
    tag_next = 12'd103;
    wait_for_edge(a + 20 + distance);
    retire(owner, 0);
    retire(young, 1);
    retire(other, 2);
    wait_granted(young, 200);
    settle();

    expect_transfer(young, quad_accept[young & (RING - 1)], a + 20);
    expect_transfer(owner, quad_retire[owner & (RING - 1)], a + 20 + distance);
    granted = quad_grant[young & (RING - 1)] - a;
  endtask

  // Settles of the current cycle are left out of an order record, so X must not delay Y.
  task automatic scenario_settle_order();
    longint apart;
    longint shared;

    for (int distance = 1; distance <= 8; distance++) begin
      settle_order_round(0, distance, apart);
      settle_order_round(1, distance, shared);
      $display("settle order, O retired %0d edges after Y's transfer: Y granted at A + %0d, %0d with X in its tile",
               distance, apart, shared);
      if (shared != apart)
        fail($sformatf("Y granted at A + %0d with X in its tile, at A + %0d with X in another tile", shared, apart));
    end
    $display("scenario settle order done");
  endtask

  // PORT COUPLING
  // Slice 1 stands for K and slice 2 for J. Ten filler grants fill grant port 1 while it is
  // held, so A, the owner of one quad of tile 900, cannot be granted and its seven queued quads
  // keep queued at 7 on its pixels. H, the next quad there, stalls in slice 1 unsettled. C
  // collides with O in tile 900 on slice 2 after H, so its append waits for H, and D collide in
  // tiles 902 to 904 after C and wait behind it in slice 2's report FIFO. P is older than H and
  // N does not collide, so both may be granted on port 2 meanwhile, as may the owners.
  task automatic scenario_port_coupling();
    int filler [10];
    int owner;
    int queued [7];
    int held;
    int other_owner;
    int owners [3];
    int passing;
    int collider;
    int later [3];
    int free_quad;
    int allowed [$];
    int waiting [$];
    int released [$];
    bit caught [int];
    bit [11:0] tag;
    longint hold_first;
    longint rise;
    longint last_allowed;
    longint last_port [4];
    longint grants_before [4];
    longint first_later;
    longint span;
    int granted_allowed;

    grants_before = count_port_grants;
    grant_force[1] = 0;
    hold_first = cycle + 2;

    // raster order
    tag = new_tag();
    for (int k = 0; k < 10; k++)
      filler[k] = add(901, quad_in_slice(1, k), 4'hf, tag);
    tag = new_tag();
    other_owner = add(900, quad_in_slice(2, 5), 4'hf, tag);
    for (int i = 0; i < 3; i++)
      owners[i] = add(902 + i, quad_in_slice(2, 6), 4'hf, tag);
    owner = add(900, quad_in_slice(1, 5), 4'hf, tag);
    for (int k = 0; k < 7; k++)
      queued[k] = add(900, quad_in_slice(1, 5), 4'hf, new_tag());
    passing = add(902, quad_in_slice(2, 6), 4'hf, new_tag());
    held = add(900, quad_in_slice(1, 5), 4'hf, new_tag());
    tag = new_tag();
    collider = add(900, quad_in_slice(2, 5), 4'hf, tag);
    for (int i = 0; i < 3; i++)
      later[i] = add(902 + i, quad_in_slice(2, 6), 4'hf, tag);
    free_quad = add(905, quad_in_slice(2, 7), 4'hf, new_tag());
    wait_accepted(free_quad);

    // fillers first, so that A's grant finds no room on port 1
    for (int k = 0; k < 10; k++)
      retire(filler[k], k % 2);
    for (int k = 0; k < 10; k++)
      while (state_of(filler[k]) != RETIRED)
        @(tick);
    wait_cycles(40);

    retire(owner, 0);
    for (int k = 0; k < 7; k++)
      retire(queued[k], (k + 1) % 2);
    retire(held, 0);
    retire(other_owner, 2);
    retire(passing, 3);
    retire(collider, 2);
    retire(free_quad, 3);
    for (int i = 0; i < 3; i++) begin
      retire(owners[i], 2 + i % 2);
      retire(later[i], 3 - i % 2);
    end
    allowed = '{other_owner, owners[0], owners[1], owners[2], passing, free_quad};
    waiting = '{collider, later[0], later[1], later[2]};
    released = '{owner, queued[0], queued[1], queued[2], queued[3], queued[4], queued[5], queued[6], held};
    for (int k = 0; k < 10; k++)
      released.push_back(filler[k]);
    foreach (waiting[i])
      released.push_back(waiting[i]);

    // held port
    for (int k = 0; k < COUPLING_HOLD; k++) begin
      @(tick);
      foreach (waiting[i])
        if (state_of(waiting[i]) == GRANTED && !caught.exists(i)) begin
          caught[i] = 1;
          fail($sformatf("%s granted on port 2 at edge %0d while grant port 1 was held, behind %s", name_of(waiting[i]),
                         quad_grant[waiting[i] & (RING - 1)], name_of(held)));
        end
    end
    foreach (waiting[i])
      if (state_of(waiting[i]) != RETIRED && !caught.exists(i))
        fail($sformatf("%s is %s at the end of the hold, its retire should have been taken", name_of(waiting[i]),
                       state_of(waiting[i]).name()));
    granted_allowed = 0;
    last_allowed = hold_first;
    foreach (allowed[i])
      if (state_of(allowed[i]) == GRANTED) begin
        granted_allowed++;
        if (quad_grant[allowed[i] & (RING - 1)] > last_allowed)
          last_allowed = quad_grant[allowed[i] & (RING - 1)];
      end else begin
        fail($sformatf("%s not granted on port 2 while grant port 1 was held", name_of(allowed[i])));
      end
    if (count_port_grants[2] - grants_before[2] != granted_allowed)
      fail($sformatf("%0d grants on port 2 during the hold, %0d of them allowed",
                     count_port_grants[2] - grants_before[2], granted_allowed));
    if (count_port_grants[1] != grants_before[1])
      fail("grant transferred on port 1 while its grant_ready was low");

    // release
    grant_force[1] = -1;
    rise = cycle + 2;
    $display("port coupling: grant port 1 held for %0d edges, the last %0d with every retire offered; port 2 granted %0d of %0d quads allowed, the last at edge %0d of the hold, and %0d of %0d behind H",
             rise - hold_first, COUPLING_HOLD, granted_allowed, allowed.size(), last_allowed - hold_first,
             count_port_grants[2] - grants_before[2] - granted_allowed, waiting.size());
    foreach (released[i])
      wait_granted(released[i], COUPLING_SPAN + 200);
    last_port = '{-1, -1, -1, -1};
    first_later = -1;
    foreach (waiting[i])
      if (first_later < 0 || quad_grant[waiting[i] & (RING - 1)] < first_later)
        first_later = quad_grant[waiting[i] & (RING - 1)];
    foreach (released[i]) begin
      int s = released[i] & (RING - 1);
      int port = slice_of_position(quad_position[s]);
      if (quad_grant[s] > last_port[port])
        last_port[port] = quad_grant[s];
    end
    span = (last_port[1] > last_port[2] ? last_port[1] : last_port[2]) - rise;
    $display("port coupling: %0d held grants delivered by edge %0d after grant ready rose (bound %0d), %0d on port 1 by edge %0d and %0d on port 2 from edge %0d to %0d",
             released.size(), span, COUPLING_SPAN, count_port_grants[1] - grants_before[1], last_port[1] - rise,
             count_port_grants[2] - grants_before[2] - granted_allowed, first_later - rise, last_port[2] - rise);
    if (span > COUPLING_SPAN)
      fail($sformatf("held grants delivered %0d edges after grant_ready rose, bound %0d", span, COUPLING_SPAN));
    if (count_port_grants[1] - grants_before[1] != released.size() - waiting.size())
      fail($sformatf("%0d grants on port 1 after the hold, %0d quads held", count_port_grants[1] - grants_before[1],
                     released.size() - waiting.size()));
    if (count_port_grants[2] - grants_before[2] != allowed.size() + waiting.size())
      fail($sformatf("%0d grants on port 2 in all, %0d quads", count_port_grants[2] - grants_before[2],
                     allowed.size() + waiting.size()));

    // pixel order
    expect_before(owner, queued[0]);
    for (int k = 0; k < 6; k++)
      expect_before(queued[k], queued[k + 1]);
    expect_before(queued[6], held);
    expect_before(other_owner, collider);
    expect_before(owners[0], passing);
    expect_before(passing, later[0]);
    for (int i = 1; i < 3; i++)
      expect_before(owners[i], later[i]);
    settle();
    $display("scenario port coupling done");
  endtask

  // +scenario=NAME runs one of them alone.
  task automatic test_directed();
    string only = "";
    void'($value$plusargs("scenario=%s", only));
    grant_low_pct = 0;
    if (only == "" || only == "c5") scenario_c5();
    if (only == "" || only == "c1") scenario_c1();
    if (only == "" || only == "r7") scenario_r7();
    if (only == "" || only == "c2") scenario_c2();
    if (only == "" || only == "r2") scenario_r2();
    if (only == "" || only == "c3") scenario_c3();
    if (only == "" || only == "r6") scenario_r6();
    if (only == "" || only == "queued7") scenario_queued7();
    if (only == "" || only == "config") scenario_config();
    if (only == "" || only == "lowered") scenario_lowered();
    if (only == "" || only == "queued_limits") scenario_queued_limits();
    if (only == "" || only == "hold_limit") scenario_hold_limit();
    if (only == "" || only == "c6") scenario_c6();
    if (only == "" || only == "chase") scenario_chase();
    if (only == "" || only == "map_rows") scenario_map_rows();
    if (only == "" || only == "reserved") scenario_reserved();
    if (only == "" || only == "hold_reuse") scenario_hold_reuse();
    if (only == "" || only == "fill_merge") scenario_fill_merge();
    if (only == "" || only == "r1") scenario_r1();
    if (only == "" || only == "checks") scenario_checks();
    if (only == "" || only == "early_report") scenario_early_report();
    if (only == "" || only == "slice_then_map") scenario_slice_then_map();
    if (only == "" || only == "word_chase") scenario_word_chase();
    if (only == "" || only == "stall_behind") scenario_stall_behind();
    if (only == "" || only == "clear_port") scenario_clear_port();
    if (only == "" || only == "claim_stream") scenario_claim_stream();
    if (only == "" || only == "order") scenario_order();
    if (only == "" || only == "settle_order") scenario_settle_order();
    if (only == "" || only == "port_coupling") scenario_port_coupling();
  endtask

  // RANDOM MIX
  task automatic test_random();
    traffic_defaults();
    generate_on = 1;
    for (int phase = 0; phase < 4; phase++) begin
      if (pick(0, 2) == 0) begin
        flush_generator();
        shape = SWEEP;
      end else begin
        int w = 8 * pick(1, 4);
        int h = 8 * pick(1, 4);
        use_window(8 * pick(0, 20), 8 * pick(0, 20), w, h, pick(1, 12), pick(1, 12));
      end
      partial_pct = pick(0, 60);
      hole_pct = pick(0, 20);
      layer_pct = pick(0, 30);
      latency_min = pick(1, 40);
      latency_max = latency_min + pick(0, 300);
      early_pct = pick(0, 30);
      raster_gap_pct = pick(0, 30);
      retire_gap_pct = pick(0, 30);
      grant_low_pct = pick(0, 30);
      stretch_permille = pick(0, 3);
      config_permille = pick(0, 30);
      tag_jump_pct = pick(0, 20);
      outstanding_max = pick(50, 700);
      $display("phase %0d: shape %s window %0d,%0d %0dx%0d prims %0dx%0d latency %0d..%0d", phase, shape.name(),
               window_x, window_y, window_w, window_h, prim_max_w, prim_max_h, latency_min, latency_max);
      wait_cycles(1500);
    end
    set_limits(4'hf, 0, 0);
  endtask

  // CLOCK, MAIN LOOP AND TEST SELECTION
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b) ^ test_name.len();
    for (int k = 0; k < test_name.len(); k++)
      random_state = (random_state ^ test_name[k]) * 32'h01000193;
    if (random_state == 0)
      random_state = 1;
    raster_valid = 0;
    raster_data = '0;
    retire_valid = '0;
    grant_ready = '0;
    grant_force = '{-1, -1, -1, -1};
    for (int port = 0; port < 4; port++) begin
      retire_data[port] = '0;
      retire_id[port] = -1;
      retire_fire[port] = 0;
      stall_valid[port] = 0;
      stall_data[port] = '0;
      stretch_left[port] = 0;
    end
    reset_handles();
    model_reset();
    drop_cycle = 0;
    release_cycle = 8;
    #(period_ns * 0.1);
    rst_n = 0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      forever begin
        @(posedge clk);
        cycle++;
        #(period_ns * 0.25);
        drive();
        #(period_ns * 0.25);
        if (drop_cycle == cycle && !drop_late) begin
          rst_n = 0;
          forget_everything();
        end
        if (release_cycle == cycle) begin
          rst_n = 1;
          reset_release_seen = cycle;
        end
        #(period_ns * 0.25);
        sample();
        ->tick;
        if (drop_cycle == cycle && drop_late) begin
          #(period_ns * 0.15);
          rst_n = 0;
          forget_everything();
        end
      end
      run_test();
    join_none
  end

  task automatic run_test();
    wait_ready(1000);
    $display("test %s seed %0d: ready at cycle %0d", test_name, seed, cycle);
    case (test_name)
      "workload": test_workload();
      "overlap": test_overlap();
      "limits": test_limits();
      "backpressure": test_backpressure();
      "slots": test_slots();
      "reset": test_reset();
      "idle": test_idle();
      "latency": test_latency();
      "directed": test_directed();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    $display("test %s: %0d quads, %0d retires, %0d grants, %0d configuration lanes, %0d cycles", test_name,
             count_raster_quads, count_retires, count_grants, count_configs, cycle);
    $display("worst grant latency %0d, deepest pixel queue %0d, most colliding quads of one slice %0d", latency_worst,
             deepest_pixel, most_collided);
    if (errors == 0 && bench_unfinished == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, %0d quads ungranted", errors, bench_unfinished);
    $finish;
  endtask

endmodule
