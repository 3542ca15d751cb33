// Retire ports, per-slice retire queues, fence probes and map-path grants.
module retire_in (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  swept,

  // RETIRE PORTS
  input  logic [3:0]            retire_valid,
  output logic [3:0]            retire_ready,   // registers, gated at the top
  input  logic [3:0][39:0]      retire_data,

  // FENCE PROBES AND RE-INJECTIONS, ONE PER SLICE
  output logic [3:0]            probe_valid,
  output logic [3:0][39:0]      probe_retire,
  input  logic [3:0]            probe_hit,
  input  logic [3:0]            reinject_valid,
  input  logic [3:0][39:0]      reinject_retire,
  output logic [3:0]            reinject_take,

  // MAP LOOKUP
  output logic [3:0]            lookup_miss,    // starts a row fill
  output logic [3:0][11:0]      lookup_tag,
  input  logic [3:0]            lookup_hit,
  input  logic [3:0]            lookup_bit,

  // SLICE RETIRE INPUTS
  output logic [3:0]            ret_valid,
  output logic [3:0]            ret_clear,
  output logic [3:0][39:0]      ret_data,
  input  logic [3:0]            ret_credit,

  // MAP-PATH GRANTS
  output logic [3:0]            map_grant_valid,
  output logic [3:0][15:0]      map_grant_data,
  input  logic [3:0]            map_grant_pop,

  output logic                  busy
);

  localparam int RET_CREDITS = 8;
  localparam int MAP_SHARE = 2;

  // Port skid buffers and per-port per-slice queues are kept in g_port.
  logic [3:0]   ready_q;
  logic [1:0]   port_count [4];
  logic [1:0]   queue_count [4][4];
  logic         queue_filled [4][4];  // holds a retire next cycle
  logic [37:0]  queue_next_head [4][4];

  // Per-slice choice
  logic [3:0][1:0]  last_port_q;
  logic [3:0][1:0]  port_pick_q;     // the round robin's port for this cycle
  logic [37:0]      pick_head_q [4];  // the head of that port's queue
  logic [3:0]       queued_q;        // some port queue of the slice holds a retire
  logic [3:0][3:0]  ret_credit_q;
  logic [3:0]       credit_q;        // a retire credit is left
  logic [3:0][1:0]  map_count_q;

  // Outputs to slices and to the grant merge
  logic [3:0]       ret_valid_q;
  logic [3:0]       ret_clear_q;
  logic [3:0][37:0] ret_data_q;
  logic [3:0]       map_valid_q;
  logic [3:0][15:0] map_data_q;

  // PORT VIEWS
  logic [39:0]  port_in [4];
  logic [39:0]  reinject_in [4];

  for (genvar s = 0; s < 4; s++) begin : g_view
    assign port_in[s]     = retire_data[s];
    assign reinject_in[s] = reinject_retire[s];
  end

  // Retire without its slice bits, and back
  function automatic logic [37:0] pack_retire(input logic [39:0] retire);
    return {retire[39:16], retire[14:13], retire[11:0]};
  endfunction

  function automatic logic [39:0] unpack_retire(input logic [37:0] entry, input logic [1:0] slice);
    return {entry[37:14], slice[1], entry[13:12], slice[0], entry[11:0]};
  endfunction

  // PORT TO QUEUE
  // A port's head moves into its slice's queue when that queue has room after
  // this cycle's choice.
  logic [3:0]   port_fire;
  logic [39:0]  port_head [4];
  logic [1:0]   port_slice [4];
  logic [3:0]   port_move;
  logic [3:0]   queue_pop [4];     // [port], bit per slice

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_fire[p]  = retire_valid[p] && ready_q[p];
      port_slice[p] = {port_head[p][15], port_head[p][12]};
      port_move[p]  = (port_count[p] != 2'd0)
                      && ((queue_count[p][port_slice[p]] != 2'd2) || queue_pop[p][port_slice[p]]);
    end
  end

  // SLICE CHOICE
  // A re-injection from the fence goes first, then the port queues in round
  // robin. Every choice needs a retire credit of the slice. The round robin,
  // the credit check and the head of the chosen queue are registered a cycle
  // ahead from the next queue state.
  logic [3:0]   choose;
  logic [3:0]   choose_reinject;
  logic [1:0]   choose_port [4];
  logic [39:0]  candidate [4];
  logic [39:0]  chosen [4];
  logic [3:0]   fence_hit;
  logic [3:0]   map_path;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      queue_pop[p] = '0;
    end
    for (int s = 0; s < 4; s++) begin
      choose_reinject[s] = reinject_valid[s];
      choose_port[s]     = port_pick_q[s];
      choose[s]          = credit_q[s] && (choose_reinject[s] || queued_q[s]);

      candidate[s]    = unpack_retire(pick_head_q[s], 2'(s));
      probe_retire[s] = candidate[s];
      chosen[s]       = choose_reinject[s] ? reinject_in[s] : candidate[s];

      if (choose[s] && !choose_reinject[s]) begin
        queue_pop[choose_port[s]][s] = 1'b1;
      end
    end
  end

  logic [1:0]   last_port [4];
  logic [1:0]   next_port [4];
  logic [3:0]   next_queued;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic found;
      last_port[s] = (choose[s] && !choose_reinject[s]) ? choose_port[s] : last_port_q[s];
      next_port[s] = '0;
      found        = 1'b0;
      for (int k = 1; k <= 4; k++) begin
        logic [1:0] p;
        p = last_port[s] + 2'(k);
        if (!found && queue_filled[p][s]) begin
          found        = 1'b1;
          next_port[s] = p;
        end
      end
      next_queued[s] = found;
    end
  end

  // IDENTITY FENCE
  // The retire leaves the stream when its own quad, matched by tag, tile and
  // quad address, has not yet settled, and is parked with it. It comes back
  // as a re-injection once the quad settles.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      probe_valid[s]   = choose[s] && !choose_reinject[s];
      fence_hit[s]     = probe_hit[s] && !choose_reinject[s];
      reinject_take[s] = choose[s] && choose_reinject[s];
    end
  end

  // MAP LOOKUP
  // Only the queue head is looked up. A re-injection always takes the slice
  // path, which grants any retire, so the fence's settle logic stays out of
  // the lookup and the map-path count.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      lookup_tag[s]  = candidate[s][39:28];
      lookup_miss[s] = probe_valid[s] && !probe_hit[s] && !lookup_hit[s];
      map_path[s]    = !choose_reinject[s] && lookup_hit[s] && !lookup_bit[s] && (map_count_q[s] != 2'(MAP_SHARE));
    end
  end

  // PORTS AND QUEUES
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [1:0][39:0] entry_q;
    logic             wr_q;
    logic             rd_q;
    logic [1:0]       count_q;
    logic [1:0]       count_next;

    assign port_head[p]  = entry_q[rd_q];
    assign port_count[p] = count_q;
    assign count_next    = count_q + 2'(port_fire[p]) - 2'(port_move[p]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_q    <= '0;
        wr_q       <= 1'b0;
        rd_q       <= 1'b0;
        count_q    <= '0;
        ready_q[p] <= 1'b0;
      end else begin
        if (port_fire[p]) begin
          entry_q[wr_q] <= port_in[p];
          wr_q          <= !wr_q;
        end
        if (port_move[p]) begin
          rd_q <= !rd_q;
        end
        count_q    <= count_next;
        ready_q[p] <= swept && (count_next != 2'd2);
      end
    end

    for (genvar s = 0; s < 4; s++) begin : g_queue
      logic [1:0][37:0] entry_q;
      logic             wr_q;
      logic             rd_q;
      logic [1:0]       count_q;
      logic             push;
      logic             pull;

      assign queue_count[p][s] = count_q;
      assign queue_filled[p][s] = (count_q + 2'(push) - 2'(pull)) != 2'd0;
      assign queue_next_head[p][s] = (push && (wr_q == (rd_q ^ pull))) ? pack_retire(port_head[p]) : entry_q[rd_q ^ pull];
      assign push = port_move[p] && (port_slice[p] == 2'(s));
      assign pull = queue_pop[p][s];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry_q <= '0;
          wr_q    <= 1'b0;
          rd_q    <= 1'b0;
          count_q <= '0;
        end else begin
          if (push) begin
            entry_q[wr_q] <= pack_retire(port_head[p]);
            wr_q          <= !wr_q;
          end
          if (pull) begin
            rd_q <= !rd_q;
          end
          count_q <= count_q + 2'(push) - 2'(pull);
        end
      end
    end
  end

  assign retire_ready = ready_q;

  // CHOICE STATE AND OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        ret_credit_q[s] <= 4'(RET_CREDITS);
      end
      last_port_q  <= '0;
      port_pick_q  <= '0;
      for (int s = 0; s < 4; s++) begin
        pick_head_q[s] <= '0;
      end
      queued_q     <= '0;
      credit_q     <= '1;
      map_count_q  <= '0;
      ret_data_q   <= '0;
      map_data_q   <= '0;
      ret_valid_q  <= '0;
      ret_clear_q  <= '0;
      map_valid_q  <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        logic       send;
        logic       to_map;
        logic [3:0] credit_next;
        send   = choose[s] && !fence_hit[s];
        to_map = send && map_path[s];

        credit_next = ret_credit_q[s] - 4'(send) + 4'(ret_credit[s]);

        last_port_q[s]  <= last_port[s];
        port_pick_q[s]  <= next_port[s];
        pick_head_q[s]  <= queue_next_head[next_port[s]][s];
        queued_q[s]     <= next_queued[s];
        ret_credit_q[s] <= credit_next;
        credit_q[s]     <= credit_next != 4'd0;
        map_count_q[s]  <= map_count_q[s] + 2'(to_map) - 2'(map_grant_pop[s]);

        ret_valid_q[s] <= send;
        if (send) begin
          ret_clear_q[s] <= to_map;
          ret_data_q[s]  <= pack_retire(chosen[s]);
        end

        // Grant {handle, cov, qy[2:1], qx[2:1]}
        map_valid_q[s] <= to_map;
        if (to_map) begin
          map_data_q[s] <= {chosen[s][7:0], chosen[s][11:8], chosen[s][17:16], chosen[s][14:13]};
        end
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_out
    assign ret_data[s]       = unpack_retire(ret_data_q[s], 2'(s));
    assign map_grant_data[s] = map_data_q[s];
  end

  assign ret_valid       = ret_valid_q;
  assign ret_clear       = ret_clear_q;
  assign map_grant_valid = map_valid_q;

  always_comb begin
    busy = (ret_valid_q != 4'd0) || (map_valid_q != 4'd0);
    for (int p = 0; p < 4; p++) begin
      if (port_count[p] != 2'd0) begin
        busy = 1'b1;
      end
      for (int s = 0; s < 4; s++) begin
        if (queue_count[p][s] != 2'd0) begin
          busy = 1'b1;
        end
      end
    end
  end

endmodule
