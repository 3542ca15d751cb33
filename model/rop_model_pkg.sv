package rop_model_pkg;

  // SIZES
  localparam int QUAD_RING = 1 << 16;  // model ids kept, in raster order
  localparam int PIXELS = 1 << 18;     // {tile, quad, pixel}
  localparam int TAG_WINDOW = 4032;
  localparam int NONE = -1;

  // TIMING
  localparam int GRANT_BOUND = 8;      // edges from a settled, uncontended retire to its grant transfer
  localparam int IDLE_CYCLES = 16;     // idle cycles before the gates close
  localparam int CREDIT_TRIP = 2;      // grant credit from the port register into its slice

  typedef enum byte {
    FREE,
    ACCEPTED,
    RETIRED,
    GRANTED
  } quad_state_t;

  // QUAD TABLE
  int          next_id = 0;
  int          oldest_id = 0;            // oldest ungranted quad
  bit   [11:0] quad_tag [QUAD_RING];
  bit   [9:0]  quad_tile [QUAD_RING];
  bit   [5:0]  quad_position [QUAD_RING];
  bit   [3:0]  quad_cov [QUAD_RING];
  bit   [7:0]  quad_handle [QUAD_RING];
  quad_state_t quad_state [QUAD_RING];
  longint      quad_accept_cycle [QUAD_RING];
  longint      quad_retire_cycle [QUAD_RING];
  bit          quad_first [QUAD_RING];   // no earlier ungranted quad on its pixels when accepted
  int          quad_next [QUAD_RING][4]; // next quad on the same pixel

  // PIXEL QUEUES
  int pixel_head [PIXELS];
  int pixel_tail [PIXELS];

  // LOOKUPS
  int live_key [int];                    // {tag, tile, quad} of ungranted quads
  int handle_owner [4][256];             // retired, ungranted quad by grant port and handle

  // COUNTS
  int     pixel_depth [PIXELS];
  int     collided [4];                  // ungranted quads that found an earlier one on a pixel
  int     deepest_pixel = 0;
  int     most_collided = 0;
  longint accepted_count = 0;
  longint retired_count = 0;
  longint granted_count = 0;
  bit     newest_valid = 0;
  bit [11:0] newest_tag = '0;

  function automatic int slot_of(int id);
    return id & (QUAD_RING - 1);
  endfunction

  function automatic int slice_of_position(bit [5:0] position);
    return {position[3], position[0]};
  endfunction

  function automatic int pixel_of(bit [9:0] tile, bit [5:0] position, int pixel);
    return {tile, position, pixel[1:0]};
  endfunction

  function automatic int key_of(bit [11:0] tag, bit [9:0] tile, bit [5:0] position);
    return {tag, tile, position};
  endfunction

  function automatic string describe(int id);
    int s = slot_of(id);
    string handle = quad_state[s] == ACCEPTED ? "not retired" : $sformatf("handle %02h", quad_handle[s]);
    return $sformatf("quad #%0d (tag %03h tile %0d quad %0d slice %0d cov %b %s)", id, quad_tag[s], quad_tile[s],
                     quad_position[s], slice_of_position(quad_position[s]), quad_cov[s], handle);
  endfunction

  function automatic void model_reset();
    for (int i = 0; i < PIXELS; i++) begin
      pixel_head[i] = NONE;
      pixel_tail[i] = NONE;
      pixel_depth[i] = 0;
    end
    collided = '{0, 0, 0, 0};
    for (int i = 0; i < QUAD_RING; i++)
      quad_state[i] = FREE;
    for (int port = 0; port < 4; port++)
      for (int handle = 0; handle < 256; handle++)
        handle_owner[port][handle] = NONE;
    live_key.delete();
    next_id = 0;
    oldest_id = 0;
    newest_valid = 0;
    newest_tag = '0;
  endfunction

  function automatic void advance_oldest();
    while (oldest_id < next_id && quad_state[slot_of(oldest_id)] == GRANTED)
      oldest_id++;
  endfunction

  // Distance of a tag from the oldest ungranted quad, or -1 with none ungranted.
  function automatic int window_distance(bit [11:0] tag);
    advance_oldest();
    if (oldest_id == next_id)
      return -1;
    return int'(12'(tag - quad_tag[slot_of(oldest_id)]));
  endfunction

  function automatic int outstanding();
    return int'(accepted_count - granted_count);
  endfunction

  function automatic int retired_waiting();
    return int'(retired_count - granted_count);
  endfunction

  // RASTER TRANSFER
  // Returns an empty string, or the rule of the interface that the stimulus broke.
  function automatic string model_raster(bit [31:0] lane, longint cycle, output int id);
    bit [9:0] tile = lane[31:22];
    bit [5:0] position = lane[21:16];
    bit [3:0] cov = lane[15:12];
    bit [11:0] tag = lane[11:0];
    int s;
    int distance;
    int key;
    bit first = 1;

    id = NONE;
    if (cov == 0)
      return "";

    advance_oldest();
    if (next_id - oldest_id >= QUAD_RING)
      return "model ring overflow, too many ungranted quads";
    distance = window_distance(tag);
    if (distance > TAG_WINDOW)
      return $sformatf("tag %03h is %0d past the oldest ungranted tag", tag, distance);
    if (distance >= 0 && newest_valid && distance < int'(12'(newest_tag - quad_tag[slot_of(oldest_id)])))
      return $sformatf("tag %03h is below the newest accepted tag %03h or past the window from the oldest ungranted tag %03h",
                       tag, newest_tag, quad_tag[slot_of(oldest_id)]);
    key = key_of(tag, tile, position);
    if (live_key.exists(key))
      return $sformatf("tag %03h covers tile %0d quad %0d twice", tag, tile, position);

    id = next_id;
    next_id++;
    s = slot_of(id);
    quad_tag[s] = tag;
    quad_tile[s] = tile;
    quad_position[s] = position;
    quad_cov[s] = cov;
    quad_handle[s] = '0;
    quad_state[s] = ACCEPTED;
    quad_accept_cycle[s] = cycle;
    quad_retire_cycle[s] = -1;
    live_key[key] = id;
    newest_valid = 1;
    newest_tag = tag;
    accepted_count++;

    for (int p = 0; p < 4; p++) begin
      int pixel = pixel_of(tile, position, p);
      quad_next[s][p] = NONE;
      if (!cov[p])
        continue;
      if (pixel_tail[pixel] == NONE) begin
        pixel_head[pixel] = id;
      end else begin
        quad_next[slot_of(pixel_tail[pixel])][p] = id;
        first = 0;
      end
      pixel_tail[pixel] = id;
      pixel_depth[pixel]++;
      if (pixel_depth[pixel] > deepest_pixel)
        deepest_pixel = pixel_depth[pixel];
    end
    quad_first[s] = first;
    if (!first) begin
      collided[slice_of_position(position)]++;
      if (collided[slice_of_position(position)] > most_collided)
        most_collided = collided[slice_of_position(position)];
    end
    return "";
  endfunction

  // RETIRE TRANSFER
  function automatic string model_retire(int port, bit [39:0] data, longint cycle, output int id);
    bit [11:0] tag = data[39:28];
    bit [9:0] tile = data[27:18];
    bit [5:0] position = data[17:12];
    bit [3:0] cov = data[11:8];
    bit [7:0] handle = data[7:0];
    int key = key_of(tag, tile, position);
    int slice = slice_of_position(position);
    int s;

    id = NONE;
    if (!live_key.exists(key))
      return $sformatf("retire on port %0d of tag %03h tile %0d quad %0d, which was never accepted",
                       port, tag, tile, position);
    id = live_key[key];
    s = slot_of(id);
    if (quad_state[s] != ACCEPTED)
      return $sformatf("second retire on port %0d of %s", port, describe(id));
    if (cycle <= quad_accept_cycle[s])
      return $sformatf("retire on port %0d of %s in the cycle of its raster transfer", port, describe(id));
    if (cov != quad_cov[s])
      return $sformatf("retire on port %0d with coverage %b for %s", port, cov, describe(id));
    if (handle_owner[slice][handle] != NONE)
      return $sformatf("handle %02h of slice %0d is still held by %s", handle, slice,
                       describe(handle_owner[slice][handle]));

    quad_handle[s] = handle;
    quad_state[s] = RETIRED;
    quad_retire_cycle[s] = cycle;
    handle_owner[slice][handle] = id;
    retired_count++;
    return "";
  endfunction

  // GRANT TRANSFER
  // Returns an empty string for a legal grant, else what the design did wrong.
  function automatic string model_grant(int port, bit [15:0] data, longint cycle, output int id);
    bit [7:0] handle = data[15:8];
    bit [3:0] cov = data[7:4];
    bit [1:0] qy = data[3:2];
    bit [1:0] qx = data[1:0];
    int s;

    id = handle_owner[port][handle];
    if (id == NONE)
      return $sformatf("grant %04h on port %0d: handle %02h belongs to no retired, ungranted quad of slice %0d",
                       data, port, handle, port);
    s = slot_of(id);
    if (quad_state[s] != RETIRED)
      return $sformatf("grant on port %0d of %s, which is not retired", port, describe(id));
    if (cycle <= quad_retire_cycle[s])
      return $sformatf("grant on port %0d of %s no later than its retire", port, describe(id));
    if (cov != quad_cov[s] || qy != quad_position[s][5:4] || qx != quad_position[s][2:1])
      return $sformatf("grant %04h on port %0d has coverage %b qy %0d qx %0d, expected %s", data, port,
                       cov, qy, qx, describe(id));

    for (int p = 0; p < 4; p++) begin
      int pixel = pixel_of(quad_tile[s], quad_position[s], p);
      if (!quad_cov[s][p])
        continue;
      if (pixel_head[pixel] != id) begin
        int earlier = pixel_head[pixel];
        return $sformatf("grant on port %0d of %s passes %s on pixel %0d", port, describe(id), describe(earlier), p);
      end
    end

    for (int p = 0; p < 4; p++) begin
      int pixel = pixel_of(quad_tile[s], quad_position[s], p);
      if (!quad_cov[s][p])
        continue;
      pixel_head[pixel] = quad_next[s][p];
      pixel_depth[pixel]--;
      if (pixel_head[pixel] == NONE)
        pixel_tail[pixel] = NONE;
    end
    quad_state[s] = GRANTED;
    if (!quad_first[s])
      collided[port]--;
    handle_owner[port][handle] = NONE;
    live_key.delete(key_of(quad_tag[s], quad_tile[s], quad_position[s]));
    granted_count++;
    advance_oldest();
    return "";
  endfunction

  // First ungranted quad that is retired and is the oldest on every pixel, or NONE.
  function automatic int grantable();
    for (int id = oldest_id; id < next_id; id++) begin
      int s = slot_of(id);
      bit ready = quad_state[s] == RETIRED;
      for (int p = 0; p < 4 && ready; p++)
        if (quad_cov[s][p] && pixel_head[pixel_of(quad_tile[s], quad_position[s], p)] != id)
          ready = 0;
      if (ready)
        return id;
    end
    return NONE;
  endfunction

  // TIMING BOUNDS
  // Edge at which the gates close after the last grant, offered from edge offered and
  // transferred at edge transferred, when nothing else is in flight and no valid follows.
  function automatic longint gate_close_edge(longint offered, longint transferred);
    longint by_credit = offered + IDLE_CYCLES + CREDIT_TRIP;
    longint by_port = transferred + IDLE_CYCLES;
    return by_credit > by_port ? by_credit : by_port;
  endfunction

  // Earliest edge at which the gates can close after a grant transfer and a port valid.
  function automatic longint gate_close_floor(longint transferred, longint last_valid);
    longint by_port = transferred + IDLE_CYCLES;
    longint by_valid = last_valid + IDLE_CYCLES + 1;
    return by_port > by_valid ? by_port : by_valid;
  endfunction

  // Latest grant transfer, in edges after the retire, of a settled quad that did not
  // collide, when retires_ahead retires of its slice share its retire edge and a head
  // check of its slice may issue with it.
  function automatic int retire_grant_bound(int retires_ahead, bit check_releases);
    return GRANT_BOUND + retires_ahead + int'(check_releases);
  endfunction

  // Oldest retired quad still waiting, or NONE.
  function automatic int oldest_waiting();
    for (int id = oldest_id; id < next_id; id++)
      if (quad_state[slot_of(id)] == RETIRED)
        return id;
    return NONE;
  endfunction

endpackage
